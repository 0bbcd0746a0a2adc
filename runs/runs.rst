.. ------------------------------------------------------------------
.. runs.rst
.. Table of flow runs of the srp block
.. ------------------------------------------------------------------

=============
SRP flow runs
=============

1 Runs
======

Each run that decided something is listed in the table below, with its
record. Timing is setup at the slow corner (1.08 V, 125 C) with 250 ps
uncertainty and 5% derates, on ideal clocks and placement wire estimates
until the clock tree is built. A dash means that the stage was not reached
or the figure was not measured in that run.

===  ==========  ==================  ========  =========  ========  ========  =====  ================================  ================================
run  commit      stage reached       WNS (ns)  TNS (ns)   hold      overflow  DRC    area                              record
===  ==========  ==================  ========  =========  ========  ========  =====  ================================  ================================
1    4668eb4     global placement    -12.02    -10550.84  .         .         .      49,203 synthesis cells,           ``r01_first_synthesis.rst``
                 (COLUMNS 6)                                                         54,144 placed instances
2    0638e44     global placement    0.00      0.00       .         .         .      31,273 cells without buffers,     ``r02_trial_placement.rst``
                 (COLUMNS 4)                                                         41,438 placed instances,
                                                                                     687,088 um2 cells, 49.5%
3    640c7cb     global route        -1.32     -7.16      +0.10     0         .      45,604 cells after global route   ``r03_first_clock_tree.rst``
4    640c7cb     global route        -0.23     -0.40      -0.13     0         .      805,632 um2 cells, 52.3%          ``r03_first_clock_tree.rst``
5    before      clock tree          -1.72     -266       +0.10     .         .      .                                 ``r04_two_gate_levels.rst``
     84bb287
6    before      global route        -0.42     -35.45     .         0         .      .                                 ``r04_two_gate_levels.rst``
     e69f7ec
7    e69f7ec     GDS                 +0.18     0.00       -0.019    0         0      46,042 cells, 793,143 um2,        ``r04_two_gate_levels.rst``
                                                                                     52.0%
8    d14a6e0     sign-off            -0.091    -0.105     -0.006    0         0      46,709 cells, 803,991 um2,        ``r05_first_signoff.rst``
                                                                                     52.3%
9    a284415     sign-off            -0.095    -0.095     -0.019    0         0      46,732 cells, 804,216 um2,        ``r05_first_signoff.rst``
                                                                                     52.3%
10   flow of     global route        +0.11     0.00       +0.05     0         .      RTL of 84bb287, repair after      ``r08_new_lane.rst``
     a8eb1b7                                                                         global routing
11   a8eb1b7     sign-off            +0.463    0.00       -0.023    0         0      43,990 cells, 755,841 um2,        ``r08_new_lane.rst``
                                                                                     50.85%
12   c0f91f1     sign-off            -0.182    -0.731     .         0         0      sized grid                        ``r09_grid_eco.rst``
13   083f999     sign-off (ECO)      +0.105    0.00       +0.041    0         0      44,214 cells, 50.91%              ``r09_grid_eco.rst``
14   2898279     clock tree          .         .          .         .         .      stopped, leaf buffers moved       ``r09_grid_eco.rst``
15   defce8f     SIGNOFF PASS        +0.105    0.00       +0.053    0         0      44,217 cells, 758,205 um2,        ``r09_grid_eco.rst``
                                                                                     50.91%
16   735c4d2     SIGNOFF PASS,       +0.309    0.00       +0.057    0         0      44,343 cells, 761,068 um2,        ``r10_outline.rst``
     (outline)   own clock tree                                                      51.23%, smaller core
                 failed
17   b708c23     SIGNOFF PASS,       +0.105    0.00       +0.053    0         0      44,217 cells, 758,205 um2,        ``r11_release.rst``,
     (1.0)       release bars                                                        50.91%, as run 15                 ``r12_power.rst``
                 passed
18   57294af     SIGNOFF PASS,       +0.085    0.00       +0.048    0         0      44,680 cells, 772,601 um2,        ``r13_clock.rst``
                 every own check                                                     51.51%, clones, skew 0.597 ns
                 passed
19   43db474     SIGNOFF PASS,       +0.036    0.00       +0.051    0         0      44,735 cells, 773,495 um2,        ``r13_clock.rst``
     (1.1)       every own check                                                     51.53%, skew 0.538 ns
                 and release bars
                 passed
20   48ac651     SIGNOFF PASS,       +0.036    0.00       +0.051    0         0      44,735 cells, 773,495 um2,        ``r14_setup_path.rst``,
                 every own check                                                     51.53%, as run 19                 ``r12_power.rst``,
                 passed                                                                                                ``r15_pick_limit.rst``
21   bbab8dd     ECO on run 20,      +0.016    0.00       +0.051    0         0      42 cells added, 3 removed         ``r15_pick_limit.rst``
                 sign-off failed
                 frozen, fanout
                 and a goal
22   513b774     ECO on run 20,      +0.016    0.00       +0.051    0         0      44,775 cells, 774,284 um2,        ``r15_pick_limit.rst``
                 SIGNOFF OPEN                                                        51.55%, 43 cells added,
                 (goal of rerouted                                                   597 nets rerouted
                 nets), every own
                 check passed
23   e4b89cf     ECO on run 20,      +0.036    0.00       +0.051    0         13     43 cells added, 3 removed,        ``r15_pick_limit.rst``
                 SIGNOFF FAIL                                                        112 nets rerouted
                 (routing, DRC)
24   e4b89cf     release 1.1         +0.036    0.00       +0.051    0         13     773,495 um2 as run 20; ECO        ``r15_pick_limit.rst``
                 SIGNOFF PASS; ECO                                                   43 cells added, 112 nets
                 SIGNOFF FAIL                                                        rerouted
                 (routing, DRC),
                 every own check
                 passed
25   f6c2f0f     ECO on run 24,      +0.036    0.00       +0.051    0         0      43 cells added, 3 removed,        ``r15_pick_limit.rst``
                 SIGNOFF PASS                                                        111 nets rerouted
                 srp_limit
26   8fa5620     release 1.1 and     +0.036    0.00       +0.051    0         0      44,775 cells, 774,284 um2,        ``r15_pick_limit.rst``
     (1.2)       ECO SIGNOFF PASS,                                                   51.55%, 43 cells added,
                 release bars and                                                    111 nets rerouted
                 every own check
                 passed
27   8048832     release 1.3,        +0.431    0.00       +0.037    0         0      45,502 cells, 757,976 um2,        ``r16_respin.rst``,
     (1.3)       SIGNOFF PASS                                                        51.16%, 40 spare groups,          ``r12_power.rst``
                                                                                     tree sized by load
28   3efef96     release 1.3 and     +0.431    0.00       +0.037    0         0      45,502 cells, 757,976 um2,        ``r17_align.rst``
     (1.4)       the alignment-loss                                                  51.16%, 10 spare cells used,
                 ECO, both SIGNOFF                                                   0 cells added, 38 nets
                 PASS                                                                rerouted
29   1b638b2,    release 1.3 and     +0.431    0.00       +0.037    0         0      as run 28; 0 cells added,         ``r18_antenna.rst``
     293d5d0     the ECO with its                                                    48 nets rerouted, 6 for
                 antenna pass, both                                                  antennas
                 SIGNOFF PASS;
                 antenna checks
                 fail on release
                 1.3 only
===  ==========  ==================  ========  =========  ========  ========  =====  ================================  ================================

Run 3 and run 5 timing is after repair at the clock tree stage, with
propagated clocks and wires estimated from placement. Runs 5 and 6 were made
from scripts between two commits, as named. Run 7 timing is the flow's own
final report on its single extraction, and its DRC count is the router's.
Sign-off read -0.031 ns of setup and -0.007 ns of hold on the same database
(``r04_two_gate_levels.rst``). Runs 8 and 9 are ``make signoff`` from a
clean checkout, and their figures are sign-off's, with DRC from the kit's
deck. Run 20 is ``make signoff`` from a clean checkout of commit 48ac651,
whose flow inputs are those of release 1.1. Runs 21 and 22 are ``make
limit`` on a copy of run 20's build, and their figures are the ECO
sign-off's, except run 21's, which are the flow's own extraction. Run 23
is the ECO of commit 7d0375a with the finish script of commit e4b89cf on
a copy of run 20's build, run 24 ``make signoff`` from a clean checkout
of commit e4b89cf, run 25 ``make limit`` with the routing script of
commit f6c2f0f on a copy of run 24's build, run 26 ``make signoff`` from
a clean checkout of commit 8fa5620 with ``signoff run --release`` on
both configurations; their DRC count is the kit deck's on the ECO's
database, and their timing the ECO sign-off's. Run 27 is ``make signoff``
from a clean checkout of commit 8048832, the new base of release 1.3 with
the pick limit in its RTL; its figures are sign-off's on the post-route
ECO's database. Run 28 is ``make signoff`` from a clean checkout of
commit 3efef96, which rebuilt release 1.3 and made the alignment-loss ECO
on its post-route ECO's database, with ``signoff run --release`` on both
configurations; its figures are sign-off's on the alignment-loss ECO's
database, whose DRC count is the kit deck's. Run 29 is ``make signoff`` from a clean clone of
commit 1b638b2, brought to 1b72d8c before it reached the ECO, which
stopped on an antenna violation; the same build then went on from the
ECO on commit 293d5d0 (``make align``, the ECO's views and ``make
signoff-judge``). Its figures are sign-off's on the ECO's database.
