.. ------------------------------------------------------------------
.. r01_first_synthesis.rst
.. First full synthesis and the column count
.. ------------------------------------------------------------------

=====================================
Run 1: first synthesis at six columns
=====================================

1 Result
========

The first synthesis of the full RTL (commit 4668eb4, ``COLUMNS`` = 6) with
the flow's area script gave 49,203 cells, 10,363 of them ABC buffers that the
floorplan stage removes. After buffer removal the floorplan added 7,983 tie
cells, and global placement reached 54,144 instances. Synthesis of the array
alone gave about 3,200 cells a column.

The lines below are from ``synth_stat.txt`` and the placement log.

::

    49203 2.07E+06 cells
     8844 6.42E+04   sg13g2_buf_1
     6913 3.39E+05   sg13g2_dfrbpq_1
    [INFO RSZ-0026] Removed 10363 buffers.
    [INFO RSZ-0042] Inserted 6916 tie sg13g2_tiehi instances.
    [INFO GPL-0006] Number of instances:             54144

2 Diagnosis and decision
========================

The specification asks for about 31,000 placed instances, and ``COLUMNS`` may be 4
to 8. Every column removed saves about 3,200 cells, so four columns, the
smallest setting, lands nearest. At four columns a pick takes at most 61
cycles and the search of a slice at most about 3,930 cycles, which still
ends inside the 4,576-cycle slice period. ``COLUMNS`` was set to 4 in the
top level (commit 7fe2541).

The worst placed slack of this run, -12.02 ns, was a recovery path from the
reset synchronizer into 521 lane flops through one unbuffered inverter, seen
before the placer's repair had buffered the net. It says nothing about the
logic and was not pursued.

3 Not checked
=============

No hold, fast-corner or other-mode timing was run.
