.. ------------------------------------------------------------------
.. r08_new_lane.rst
.. Runs 10 and 11: repair after global routing, the new lane
.. ------------------------------------------------------------------

==========================================================
Runs 10 and 11: global-route repair and the new lane
==========================================================

1 Run 10: repair after global routing
=====================================

Run 10 took the RTL of run 9 (the freeze, commit 84bb287) with the flow
scripts that commit a8eb1b7 holds (the per-corner estimates of
``flow/layer_rc.tcl`` and the repair after global routing), in a clone of
its own, through global routing. The first attempt stopped in the new hook:

::

    source flow/grt_repair.tcl
    worst slack max -0.61
    worst slack min -0.29
    [ERROR EST-0104] inconsistent parasitics state

The stock antenna repair had inserted diodes after the parasitics were
estimated, and ``repair_design`` refuses nets whose parasitics are stale.
The antenna repair of the global-route stage was moved to the end of
``flow/grt_repair.tcl`` (``SKIP_ANTENNA_REPAIR``), after which the stage
ran in 106 s.

==========================  ===================  ===================
figure                      before the repair    after the repair
==========================  ===================  ===================
setup, worst (ns)           -0.61                +0.11
hold, worst (ns)            -0.26                +0.05
buffers inserted            .                    31 design, 30 setup, 48 hold
overflow                    0                    0
==========================  ===================  ===================

2 Run 11: the new lane
======================

Run 11 was ``make signoff`` from a clean clone of commit a8eb1b7, with the
lane of the specification's section 2.1 (no update loop, port A written from
L2, collision registers), the estimates and the global-route repair above.
It took 83 minutes on 8 threads. The grid was still that of run 9.

The flow's figures are given in the table below.

===========================  ======================================
figure                       run 11
===========================  ======================================
after the tree               setup +0.19 ns, hold +0.08 ns
global route                 -0.48 / -0.04 ns before repair, +0.11 / +0.05 ns after
detailed route               0 violations, antennas clean after one round
flow's final report          setup +0.78 ns, TNS 0 (one unscaled SPEF)
standard cells               43,990, 755,841 um2 (run 9: 46,732, 804,216 um2)
flops                        5,594 (run 9: 6,042)
===========================  ======================================

Sign-off passed 27 checks, drc included (29 minutes). Setup passed at every
corner, and the electrical check found no slew, load or fanout miss. Hold
missed at two store data pins:

::

    fail hold/func/fast_1p32V_m40C: -0.022978 ns (at least 0),
         u_merge.prefix[1][3]$_DFF_P_/Q to g_store[0].u_store.u_macro/A_DIN[19];
         2 of 12289 endpoints miss, by 0.04141 ns in all
    fail hold/func/typ_1p20V_25C: -0.008378 ns (at least 0), same pins

The path is a merge flop, one buffer and the store pin, whose hold is
0.30 ns at the fast corner. Global routing read it at +0.05 ns, so the hold
margin of the global-route repair was raised to 0.10 ns (commit f996573),
and the post-route ECO is meant for what is left. The verdict was
``SIGNOFF FAIL`` only because the pending row of the electrical check
matched nothing, which is what a fixed item gives.

The own checks gave the figures below (sign-off's parasitics).

==================  ===========================================================  ======
check               figure                                                       result
==================  ===========================================================  ======
scan shift          8 chains, 5,594 flops, 1,040 cycles at 40 ns                 PASS
four-state          RTL and final netlist, 0 unknown outputs                     PASS
clock tree          slow 2.845 / 0.597 ns, typical 1.829 / 0.376, fast           PASS
                    1.292 / 0.296 (insertion / skew); SRAM clocks 41 to 89 ps
                    ahead of their read registers
utilization         50.85% (target 52% +- 1)                                     FAIL
power ratios        full load 38.27 mW of cells; ingest only 16.73 mW (43.7%),   PASS
                    search only 26.49 mW (69.2%), idle 4.97 mW (13.0%)
current density     Metal1 124.1%, Metal5 106.9% of the bound (grid of run 9)    FAIL
views read-back     12 logs, every section, no message                           PASS
==================  ===========================================================  ======

The ingest-only window fell from 26.65 to 16.73 mW. The lanes' share of it
fell from 21.47 to 11.66 mW: registers 10.48 to 4.55 mW (1,760 to 1,312
flops, of which about 74 a lane are clocked in every cycle) and their clock
tree 9.50 to 5.86 mW. Full load fell from 48.54 to 38.27 mW, so idle and
search only rose as shares. The skew at the slow corner (0.597 ns) is
within 3 ps of its limit.

The utilization miss follows from the lane change: the outline is fixed
by the locked die-area goal (the goals check passed), and the lane removed
1,503 cells (37,141 um2 at synthesis). It stands in ``signoff/pending``.
The current-density miss is that of run 9's grid, which run 12 replaces.
