.. ------------------------------------------------------------------
.. r02_trial_placement.rst
.. Trial placement at four columns
.. ------------------------------------------------------------------

======================================
Run 2: trial placement at four columns
======================================

1 Result
========

At four columns (commit 0638e44) synthesis gave 39,849 cells, of which 8,566
were ABC buffers, so the design holds 31,273 standard cells and 10 macros
without synthesis buffers. The floorplan added 7,155 tie cells (the kit's
flip-flops all have a reset pin, and a flop without a reset gets a tie-high
cell) and swapped 6,039 flops for scan flops. Global placement ended at
41,438 instances, 3,002 of them buffers. The core is 2,661.1 x 1,610.3 um,
derived from the measured cell area with 15% growth for the clock tree and
repair, and the placed utilization is 49.5% (687,088 um2 of cells and
1,364,641 um2 of macros).

Setup at the slow corner after global placement, with ideal clocks:

::

    tns max 0.00
    wns max 0.00
    worst slack max 0.68
    Startpoint: u_output.count_q[0]$_DFF_PN0_
    Endpoint: u_search.load_q[1]$_DFF_PN0_

The lane read path, from a lane macro through B_DOUT to its read register,
has 0.799 ns of slack, close to the 0.8 ns that the specification derives.

The floorplan check passed (macro rows and orientations, keep-outs, pin
sides, layers, five taps a rail), ``check_power_grid`` passed on VDD and
VSS, every constraint of the three modes matched, and
``signoff run --early`` on ``3_3_place_gp.odb`` passed lock, constrained,
exceptions and sdc in every mode.

2 Diagnosis
===========

The worst path runs from the output queue count through the search's stall
logic into the column load registers: about 20 levels of logic with a
fanout-8 net. It meets with 0.68 ns to spare before the clock tree and scan
stitching, which will take some of that margin.

3 Not checked
=============

Scan chains are not stitched (each scan input loops back from its own
output), no clock tree was built, no hold or fast-corner timing was run, the
shift and mbist modes were timed only for constraint coverage, global
routing and congestion were not run, and neither IR drop nor current density
was analysed. Cell area will change when scan is stitched and the tree and
repair are added, so the outline is fixed only at RTL freeze.
