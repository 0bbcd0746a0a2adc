.. ------------------------------------------------------------------
.. r09_grid_eco.rst
.. Runs 12 to 15: sized grid, post-route ECO, clock-pin slew
.. ------------------------------------------------------------------

=========================================================
Runs 12 to 15: sized grid, post-route ECO, clock-pin slew
=========================================================

1 Runs
======

Each run below was ``make signoff`` from a clean clone of the commit
named, on 8 threads, with the sign-off of that commit's pending list.

===  =========  =====================================================  ========================
run  commit     change against the run before                          outcome
===  =========  =====================================================  ========================
12   c0f91f1    grid sized for current density (``runs/r06_grid``),    ``SIGNOFF FAIL``: clocks,
                ring node drops a BIST request cut by ``rst_n``,       stale electrical row;
                bench with BIST faults and the reset sweep             slack open
13   083f999    post-route ECO stage, hold margin 0.10 ns at global    ``SIGNOFF FAIL``: clocks
                route, views from the ECO's database
14   2898279    clock leaf buffers moved to their registers            stopped after the tree
15   defce8f    leaf buffers left in place; the ECO buffers clock      ``SIGNOFF PASS``
                pins above 150 ps at the typical corner
===  =========  =====================================================  ========================

2 Run 12: the sized grid
========================

The grid of ``runs/r06_grid.rst`` routed without overflow, and detailed
routing converged as before, although its first pass left 19,564
violations against 11,821 in run 11 (0 after the fifth pass). The own
current-density check passed for the first time:

::

    Metal1     534459   0.4656   0.700  mA/um   66.5%
    Metal5      59900   0.8659   1.400  mA/um   61.9%
    Metal4      27066   0.8083   1.400  mA/um   57.7%
    TopMetal1   11118   4.6146  10.500  mA/um   43.9%
    PASS current density: worst Metal1 0.4656 mA/um at 1.25 times load,
         66.5% of 70% of the LEF limit

(figures of run 13, whose grid is the same; run 12 gave the same Metal1
figure). Sign-off's static drop fell from 1.28% in run 9 to 0.86% in
run 13.

The straps took Metal5 from signal routing, and two new misses followed.
Setup missed by 0.18 ns at 9 endpoints of the search's region broadcast
(``best_boundary`` to ``region_high_q``), through a ``nor2_1`` and three
``buf_1`` repeaters into 155 fF. Sign-off's clocks check failed at the
typical corner:

::

    fail slew/func/typ_1p20V_25C: 231.95 ps (at most 150),
         u_merge.channel_sum[0][9]$_DFF_P_/CLK; 7 of 5594 pins over

The seven merge registers hang on two leaf nets whose buffer the tree
builder placed 820 um and 890 um from the centre of their loads. The 820 um net was
extracted at 241 fF and 1,154 ohm. The own power run did not build,
because the bench now imports the package of its own macro models; on
run 12's database, built with those models, it gave ingest only 43.5%,
search only 69.4% and idle 13.0% of 39.04 mW.

3 Run 13: the post-route ECO
============================

The ECO stage (``flow/eco.tcl``, ``runs/r06_eco.rst``) ran on the routed
block of run 13 with sign-off's scaled parasitics. It inserted 6 buffers
for fanout, resized 2 cells for setup and inserted 2 hold buffers, and
rerouted 20 nets with 0 violations and 0 antenna violations. The flow's
per-corner report on sign-off's parasitics, before and after:

==========  ===================  ===================
corner      routed (setup/hold)  after the ECO
==========  ===================  ===================
slow        -0.164 / +0.227 ns   +0.105 / +0.227 ns
typical     +2.733 / +0.113 ns   +2.733 / +0.116 ns
fast        +3.171 / +0.027 ns   +3.171 / +0.041 ns
==========  ===================  ===================

Sign-off passed 28 checks, slack (60 of 60 items, worst setup +0.105 ns,
worst hold +0.041 ns) and electrical (28 of 28) among them, and failed
only the clocks check, at the same seven pins as run 12 (232.44 ps). The
run took 89 minutes. The own checks passed except utilization (50.91%)
and the power run, which failed to build as in run 12.

4 Run 14: leaf buffers moved
============================

Moving every leaf buffer that stood more than 100 um from its registers to
their centre (158 leaves) made the nets above those leaves long. The tree
stage's own report, on placement estimates, read 3.33 ns of insertion and
1.03 ns of skew at the slow corner, against 3.21 and 0.83 ns in run 12, so
the run was stopped there and the change reverted.

5 Run 15
========

Run 15 left the leaf buffers where the tree builder put them. The
routed block's typical-corner report listed the same seven clock pins
above 150 ps, and the ECO gave each of the two nets a ``sg13g2_buf_16`` at
the centre of those pins. It also inserted 6 buffers for fanout, resized
2 cells and inserted 2 hold buffers, and rerouted 24 nets. After it no
clock pin stood above 150 ps, and the flow's report on sign-off's
parasitics read setup +0.105 / +2.733 / +3.170 ns and hold +0.226 /
+0.116 / +0.053 ns at the slow, typical and fast corners.

::

    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 97 minutes. Worst clock-pin slew 143 ps at typical, static
drop 0.86%, 44,217 placed cells, 758,205 um2 of cells. The own checks:
scan shift, four-state, clock tree (slow 2.852 / 0.537 ns), power ratios
(ingest only 43.5%, search only 69.5%, idle 13.0% of 39.07 mW), current
density (Metal1 66.5% of the bound) and the views read-back passed;
utilization (50.91%) failed and stays listed. ``signoff run --release``
was not run in this session.
