.. ------------------------------------------------------------------
.. r06_eco.rst
.. Post-route ECO on the routed block of run 9
.. ------------------------------------------------------------------

==============================================
Post-route ECO on the routed block of run 9
==============================================

1 Result
========

``make eco`` repairs the routed block on sign-off's parasitics and writes
its own database (the flow variant ``eco``). It ran on the database of run
9 (commit a284415), with OpenROAD at 2 threads. The stage made
ECO_SUMMARY_PENDING

The figures of sign-off before and after the ECO are given in the table
below. The figures before are those of the full run of run 9, and the
figures after come from ``signoff run signoff/srp.toml --only
timing,electrical`` on the database of the ECO.

SIGNOFF_TABLE_PENDING

The ECO's own report (``flow/report_final.tcl``, the functional mode at
each corner on the scaled SPEF of ``flow/extract.tcl``) gave the figures
in the table below. On the database of run 9 it reproduces sign-off's
slack at every corner to the picosecond.

REPORT_TABLE_PENDING

2 Stage
=======

The ECO starts from ``6_final.odb`` of the base flow, so that the base
variant stays as sign-off judged it. ``flow/extract.tcl`` extracts the
database in a session of its own with the platform's OpenRCX rules and
the technology LEF's cut resistances, and writes one SPEF with a copy per
corner, the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one by the ``*C_UNIT`` line, as sign-off does. ``flow/eco.tcl`` then
loads all three corners with those copies and runs, in this order:

- ``remove_fillers`` and ``global_route -start_incremental``;
- ``repair_design`` with 5% margins, then a ``sg13g2_buf_8`` at each
  driver that still misses a slew or load limit on the extracted wires;
- ``repair_timing`` for setup and then for hold, with 0.05 ns margins, at
  the three corners;
- ``detailed_placement`` with every unchanged cell LOCKED, so that only
  new and resized cells move;
- ``odb::dbWire_destroy`` on each net whose pins were added, removed,
  moved or resized, ``global_route -end_incremental`` and
  ``detailed_route``;
- antenna check and repair, fill and ``global_connect``.

The result is ``6_1_fill.odb`` of the variant ``eco``, from which the
platform's ``do-6_report`` and ``do-gds`` build ``6_final`` and the GDS.
The views, ``signoff`` and the own checks of ``make signoff`` take that
database. ``make routed-timing`` gives the same report for the base
variant.

``repair_design`` buffers by its own Steiner estimate, which put about
112 fF on the net from ``_47783_`` to ``u_merge.channel_sum[1][6]``, a
580 um run that extraction gives 231 fF. It therefore left the two slew
and two load misses that only the extracted wires show, and the stage
buffers those drivers by name from the timer's violator list.

3 Diagnosis of DRT-1010
=======================

The ECO of run 7 extracted the routed block in the session that then
repaired and routed it. OpenRCX rewrites each net's wire as ordered paths
from its pins. On the database of run 9 this rewrote 46,538 of 46,585
signal wires and dropped every one of the router's 77,617 patch shapes
(59,347 on Metal2, 12,906 on Metal3, 4,707 on Metal4 and 657 on Metal5).
Where the router had reached an SRAM pin off the 0.48 um track grid with
a short jog, the rewritten path joins the pin point and the track point in
one diagonal segment. The detailed router reads no such segment and
stops. Detailed routing of the block written after an extraction
reproduced this 20% into the first iteration:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1309.355, 414.04)
                     end=(1309.44, 413.28), layer Metal2 on net net18436
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1610.16, 231)
                     end=(1610.4, 233.1), layer Metal3 on net net993

The 53 errors of that run are listed in the table below by the pin they
start or end on. All lie on the pin edges of the macros' bottom rows.

DRT1010_TABLE_PENDING

Rerouting those nets left the missing patch shapes on every other net,
which is consistent with the 333,996 violations of run 7, although that
figure was not measured again. Read from the unchanged database of run 9,
the router finds 591 spacing violations in its first pass (277 on Metal1,
292 on Metal2, 12 on Metal3, 10 on Metal4) and no DRT-1010.

The fix is to keep extraction out of the session that routes.
``flow/extract.tcl`` never writes the database, and ``flow/eco.tcl``
reads only its SPEF files, so the router sees its own wires and patches
as it wrote them.

4 Not checked
=============

NOT_CHECKED_PENDING
