.. ------------------------------------------------------------------
.. r06_eco.rst
.. Post-route ECO on the routed block of run 9
.. ------------------------------------------------------------------

===========================================
Post-route ECO on the routed block of run 9
===========================================

1 Result
========

``make eco`` repairs the routed block on sign-off's parasitics and writes
a database of its own, the flow variant ``eco``. It ran on the database of
run 9 (commit a284415) with OpenROAD on 2 threads and took 42 minutes.
``signoff run signoff/srp.toml --only timing,electrical`` on the result
passed every item of slack and electrical at every corner and in every
mode. Both checks still fail, because the rows ``srp:slack`` and
``srp:electrical`` of ``signoff/pending`` now cover nothing. The other six
checks of the timing group (corners, parasitics, clocks, constrained,
exceptions, sdc) passed:

::

    FAIL  electrical   28 of 29 items passed, 188 s
            fail pending/*: nothing fails under the pending row srp:electrical: remove the row
    FAIL  slack        60 of 61 items passed, 188 s
            fail pending/*: nothing fails under the pending row srp:slack: remove the row
    figures: period_ns=8.333 setup_slack_ns=0.16255 hold_slack_ns=0.03344 timed_endpoints=47667

The figures of sign-off before and after the ECO are given in the table
below. The figures before are those of the full run of run 9. The slack
is that of the functional mode, and the modes ``shift`` and ``mbist`` are
within 0.1 ps of it or better.

=================================  ===========================  ===========================
figure (sign-off)                  run 9                        after the ECO
=================================  ===========================  ===========================
setup, slow corner (ns)            -0.095, 1 of 13,194 missed   +0.163
setup, typical corner (ns)         +2.349                       +2.347
setup, fast corner (ns)            +3.126                       +3.124
hold, slow corner (ns)             -0.019, 1 of 13,169 missed   +0.066
hold, typical corner (ns)          -0.012, 1 of 13,169 missed   +0.064
hold, fast corner (ns)             +0.009                       +0.033
slew, slow corner                  2 pins over, 2.970 ns of     0 pins over, worst
                                   2.507 ns                     0.551 ns of 0.595 ns
load, slow corner                  2 pins over, 319.7 fF of     0 pins over, worst
                                   300 fF                       53.0 fF of 64 fF
=================================  ===========================  ===========================

The stage's own report (``flow/report_final.tcl``) reads the functional
mode at each corner on the scaled SPEF of ``flow/extract.tcl``. On the
database of run 9 it gave sign-off's slack at every corner to the
picosecond (setup -0.095, 2.349 and 3.126 ns, hold -0.019, -0.012 and
+0.009 ns), and its scaled SPEF files equal sign-off's but for the date.

The changes of the ECO are given in the table below.

====================================  ==============================================
step                                  change
====================================  ==============================================
``repair_design``                     5 buffers in 11 nets
buffers on the extracted wires        8 nets (5 near the slew limit, 3 near the
                                      load limit)
``repair_timing -setup``              1 cell resized
``repair_timing -hold``               5 hold buffers
legalization                          19 cells moved, at most 13.7 um
nets rerouted                         38
``detailed_route``                    0 violations by iteration 6, 14 minutes
antenna repair                        1 net, 4 diodes, routed again in 9 minutes
standard cells                        46,732 to 46,754, 804,216 to 804,567 um2
====================================  ==============================================

2 Stage
=======

The ECO starts from ``6_final.odb`` of the base flow, so the base variant
stays as sign-off judged it. ``flow/extract.tcl`` extracts a database in a
session of its own with the platform's OpenRCX rules and the technology
LEF's cut resistances, writes one SPEF, and writes a copy for each corner
whose ``*C_UNIT`` line scales every capacitance by 1.12 at the slow corner
and 0.88 at the fast one, as sign-off does. The cut resistances do not
change OpenRCX's result with these rules, since the flow's own SPEF of
run 9, extracted with the platform's 2 ohm cuts in the database, already
equalled sign-off's. ``flow/eco.tcl`` loads the
three corners with those copies and then runs:

1. ``remove_fillers`` and ``global_route -start_incremental``
2. ``repair_design`` with 5% margins, then a ``sg13g2_buf_8`` beside each
   driver that is still within 5% of a slew or load limit on the
   extracted wires
3. ``repair_timing`` for setup and then for hold, with 0.05 ns margins, at
   the three corners
4. ``detailed_placement`` with every unchanged cell LOCKED, so that only
   new and resized cells move
5. ``odb::dbWire_destroy`` on each net that gained or lost a pin or whose
   cells moved or changed, ``global_route -end_incremental`` and
   ``detailed_route``
6. antenna check and repair (up to three rounds), fill and
   ``global_connect``

The result is ``6_1_fill.odb`` of the variant ``eco``, from which the
platform's ``do-6_report`` and ``do-gds`` build ``6_final`` and the GDS.
The views, ``signoff`` (``[vars] flow``) and the own checks of ``make
signoff`` take that database. ``make routed-timing`` gives the same report
for the base variant.

Step 2 is needed because ``repair_design`` sizes repeaters on its own
Steiner estimate. That estimate put about 112 fF on the 580 um net from
``_47783_`` to ``u_merge.channel_sum[1][6]``, which extraction gives
231 fF, so on its own it left all four slew and load misses in place.

Two effects of reading a routed block back are expected. Removing the
fill leaves the estimator with stale nets, and ``repair_design`` stops
with EST-0104 unless the parasitics are estimated again, so the stage
estimates from placement and reads the SPEF files once more. The router
also reports about 600 spacing violations on its own unchanged routes in
its first iteration (591 on the database of run 9: 277 on Metal1, 292 on
Metal2, 12 on Metal3 and 10 on Metal4) and clears them by iteration 6.
Detailed routing therefore takes about 15 minutes on two threads,
however few nets changed.

3 Diagnosis of DRT-1010
=======================

The ECO of run 7 extracted the routed block in the session that then
repaired and routed it. OpenRCX rewrites each net's wire as ordered paths
from its pins. On the database of run 9 this rewrote 46,538 of 46,585
signal wires and dropped all 77,617 of the router's patch shapes (59,347
on Metal2, 12,906 on Metal3, 4,707 on Metal4 and 657 on Metal5). Where
the router had reached an SRAM pin with a short jog, off the 0.48 um
track pitch or between two tracks, the rewritten path joins the pin point
and the track point in one diagonal segment, which the router does not
read. Detailed routing of the database written after such an extraction
stopped 20% into its first pass:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1309.355, 414.04)
                     end=(1309.44, 413.28), layer Metal2 on net net18436
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1610.16, 231)
                     end=(1610.4, 233.1), layer Metal3 on net net993

The 53 errors of that run are given by macro in the table below. Each
segment starts or ends on an SRAM pin (``A_BIST_BM``, ``B_BIST_DIN``,
``A_BM`` and others), and 43 of the 53 pin points lie off the track
pitch. Lanes 0 and 1 had not been reached when the router stopped, and no
error lay on a port of the block.

==============  ======
macro           errors
==============  ======
``g_lane[2]``   7
``g_lane[3]``   8
``g_lane[4]``   7
``g_lane[5]``   8
``g_lane[6]``   7
``g_lane[7]``   8
``g_store[0]``  4
``g_store[1]``  4
==============  ======

Rerouting those nets left every other net without its patch shapes,
which agrees with the 333,996 violations of run 7. That figure was not
measured again. Read from the unchanged database of run 9, the router
finds no DRT-1010.

The fix is to keep extraction out of the session that routes.
``flow/extract.tcl`` never writes the database, and ``flow/eco.tcl``
reads only its SPEF files, so the router sees its wires and patches as it
wrote them.

4 Not checked
=============

Only the timing group and ``electrical`` of sign-off ran on the database
of the ECO. Its DRC, LVS, routing, antenna, gate-level simulation,
equivalence, power and IR checks, the own checks and the views were not
run on it, so the router's count of 0 violations and ``check_antennas``
are the only layout checks so far. A full ``make signoff`` is the next
step, with the rows ``srp:slack`` and ``srp:electrical`` removed from
``signoff/pending``. The 333,996 violations of run 7 were not reproduced.

An earlier version of the stage, which buffered only the drivers that
missed a limit, also passed slack and electrical on this database, but
left a slew of 2.488 ns against 2.507 ns and a load of 299.4 fF against
300 fF. The 5% threshold of the present version removes both.
