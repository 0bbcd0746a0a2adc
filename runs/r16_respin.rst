.. ------------------------------------------------------------------
.. r16_respin.rst
.. Run 27: release 1.3, the respin after the pick-limit ECO
.. ------------------------------------------------------------------

==========================================
Run 27: release 1.3 on a new base
==========================================

1 Starting point
================

Release 1.2 (run 26) is the pick-limit ECO on the routed database of
release 1.1. Release 1.3 rebuilds the block from RTL with the pick limit
in ``rtl/``, and changes the flow in four places: the clock buffers are
sized by their load, 40 spare groups are placed before global placement,
the delay-chain trim moves registers that launch the worse paths ahead,
and the post-route repair keeps a net off the fanout repair when only its
antenna diodes take it over the limit (*SRP soft-read placement engine:
specification*, sections 6.4, 7 and 9).

Run 27 is ``make signoff`` from a clean clone of commit 8048832 with an
empty home and 8 flow threads. A development build of the same flow on
the same machine ran to the post-route ECO first. Its slack after global
routing, its timing summaries of the routed and the ECO's databases and
its cell area (757,976 um2) were the same as run 27's; the databases
themselves were not compared. The trials that led to the flow of
commit 8048832 ran on that development build and are given in section 2.

2 Clock buffer sizes
====================

The estimate on run 26's routed database (specification, section 7.1)
took the tree's buffers to 33 ps of slew at the typical corner and read
35.41 mW of standard-cell power at full load, against 41.45 mW. The first
trials in the flow went wrong twice before the sizing held.

- The sizing ran before the chain trim, and the trim moves the loads of
  the buffers it removes onto the buffer above them. Chain buffers sized
  to ``sg13g2_buf_2`` for one buffer input were left driving a clock gate
  and 170 fF of wire, and the slow corner read 4.63 ns of insertion and
  2.34 ns of skew at the tree stage. The sizing now follows the trim.
- The sizing read each buffer's output slew after each swap, but a swap
  leaves the nets on its pins without their placed wire until the next
  estimate (a 0.164 pF net read 0 after its load was swapped). The
  sizing now sums each net's placed wire, read once before any swap, and
  the input pins below it, and takes the smallest size whose load at
  60 ps is not exceeded.
- With the sizing after one trim, the chain of 15 buffers above the
  control registers arrived 0.3 ns late, since a small buffer on a long
  hop is slower than a ``sg13g2_buf_16``; tree-stage skew read 0.968 ns.
  The chains are now trimmed again after the sizing and the moved loads
  sized again, and tree-stage skew read 0.648 ns (release 1.2's tree
  stage read 0.705 ns on the same estimate, and 0.538 ns on sign-off's
  wires).

The tree stage of run 27 printed the following.

::

    Deepest register with its delay buffers taken out: 2.390 ns, earliest register 2.136 ns
    Delay buffers removed: 101
    Clock buffers sized by load: 1917, 86955 um2 before, 58761 um2 after
    Deepest register with its delay buffers taken out: 2.278 ns, earliest register 1.984 ns
    Delay buffers removed: 40
    Clock buffers sized by load: 1877, 57547 um2 before, 58112 um2 after
      sg13g2_buf_2      53
      sg13g2_buf_4      53
      sg13g2_buf_8    1078
      sg13g2_buf_16    693

The tree's cells by kind and size are given in the table below for
release 1.2 (run 26, ECO database) and release 1.3 (run 27, routed
database before the post-route ECO), from the clock report of each.

=======  ==================  ===================  ===================
kind     cell                release 1.2 (cells)  release 1.3 (cells)
=======  ==================  ===================  ===================
tree     ``sg13g2_buf_16``   1,668                631
tree     ``sg13g2_buf_8``    .                    1,045
tree     ``sg13g2_buf_4``    .                    29
tree     ``sg13g2_buf_2``    .                    3
chain    ``sg13g2_buf_16``   161                  30
chain    ``sg13g2_buf_8``    .                    33
chain    ``sg13g2_buf_4``    .                    24
chain    ``sg13g2_buf_2``    .                    50
fanout   ``sg13g2_buf_16``   32                   32
gate     ``sg13g2_slgcp_1``  305                  315
area     buffers (um2)       84,415               58,112
=======  ==================  ===================  ===================

Release 1.3 has 10 more clock gates than release 1.2 from the gate
cloning of the new placement (67 gates cloned into 225 copies). The tree
builder inserted 278 delay buffers, against 161 left in release 1.2, and
the two trims removed 141 of them.

3 Setup margin
==============

The two causes of release 1.2's +0.036 ns (*Run 20: the setup path of
release 1.1*, section 3) were each removed at their source.

- The chain above the search unit's own registers (``delaybuf_47_clk``)
  had nine buffers from the tree builder. The launch side of its
  registers read -1.687 ns of setup slack and the capture side +0.802 ns
  at the tree stage, so the trim's slack rule removed two buffers in the
  first pass and one in the second, down to the bound 0.10 ns above the
  earliest register.

  ::

      Chain delaybuf_47_clk     9 buffers, flops 2.365 to 2.388 ns, launch slack -1.687, capture slack 0.802, removes 2
      Chain delaybuf_47_clk     7 buffers, flops 2.130 to 2.159 ns, launch slack -1.586, capture slack 0.823, removes 1

- The post-route ECO kept 9 nets from ``repair_design`` that only their
  antenna diodes took over eight loads, and inserted no fanout buffer.
  Setup at the slow corner on the flow's extraction was +0.426 ns before
  the ECO and +0.431 ns after it, so the ECO's setup repair (margin
  0.20 ns) had nothing to do.

  ::

      Nets above the fanout limit only by their diodes, kept from repair_design: 9
      corner slow setup   0.431 ns  hold   0.149 ns  slew 0  cap 0
      corner fast setup   3.105 ns  hold   0.037 ns  slew 0  cap 0

The worst paths of ``clk`` in sign-off's setup report (mode ``func``, slow
corner) are listed in the table below with release 1.2's. The issue bus
still binds, from the same one-hot register, but its launch clock now
arrives 0.156 ns after the capture clock (1.913 against 1.757 ns), where
release 1.2 had 0.349 ns, and no fanout buffer sits on the path.

=======  ==============================  =====================================  ==========
release  startpoint                      endpoint                               slack (ns)
=======  ==============================  =====================================  ==========
1.2      ``u_search.first_q[5]``         ``g_column[0].u_column.split1_q[8]``   +0.036
1.2      ``u_search.first_q[5]``         ``g_column[1].u_column.split1_q[8]``   +0.048
1.3      ``u_search.first_q[3]``         ``g_column[3].u_column.split0_q[6]``   +0.431
1.3      ``u_search.first_q[3]``         ``g_column[2].u_column.split0_q[6]``   +0.439
1.3      ``u_array.best_boundary[2]``    ``u_search.load_q[0]``                 +0.513
1.3      ``u_search.first_q[3]``         ``g_column[1].u_column.split0_q[6]``   +0.522
=======  ==============================  =====================================  ==========

The second family of the review (TR-6), from the argmax registers to the
search unit's registers, reads +0.513 ns. The data path of the worst path
still runs through size-1 placement buffers from a size-1 flop driving
114 fF (``place17253`` drives 225 fF at 1.16 ns of slew), which a later
change can take up.

4 Spare cells
=============

The spare script placed 40 groups of 17 cells (13 spare cells and 4 tie
cells), 680 cells and 7,983 um2 in all, before global placement. The
floorplan check on the routed database of the post-route ECO read the
following.

::

    PASS spare groups: 40 groups, at least 30
    PASS spare reach: 515.82 um from the row at (1651.20, 11.34) to its nearest group, at most 550
    PASS spare area: 7983 um2, 1.06% of the other standard cells, 0.5 to 2.0%
    PASS scan coverage: 5602 of 5602 scan flops on chains

The worst reach is in the 45 um rows beside the clock trunk's blockage at
the south edge, where no group fits; elsewhere every row lies within
about 310 um of a group. The layout picture of the routed database, with
each group ringed in red at its first tie cell, is
``runs/srp_release13.png``. Sign-off's ``structure``, ``equiv``, ``rtl``,
``crossings``, ``constrained``, ``clocks``, ``lvs`` and ``drc`` passed
with the spare cells in the layout; ``rtl`` printed no note on them. The
constraint check of CI counts 40 register clock pins tied off, one for
each spare flop, and the own scan and clock-tree checks count the spare
flops apart.

Two faults of the checks were found before the run (TR-1 to TR-4 of the
design review) and one in CI after it: the macro and grid check of CI
removes every standard cell in a scratch session and stopped on the
spare cells' do-not-touch mark (``ODB-0362``). It now lifts the mark
first (commit eaac0d9); the flow's inputs are unchanged by that commit.

5 Power
=======

The own power check of run 27 simulated the routed netlist of the
post-route ECO in the bench's sustained workload and read the four
windows with the kit's typical Liberty and sign-off's typical parasitics;
every pin took its activity from the dump. The standard cells drew
35.980 mW at full load, against the bound of 36.0 mW and 41.45 mW in
release 1.2 (run 26).

::

    window         cells mW  macros mW   ratio   limit
    full_load        35.980     66.283  100.0%
    ingest_only      14.296     66.544   39.7%     45%
    search_only      25.347      0.057   70.4%     85%
    idle              3.687      0.003   10.2%     15%
    PASS power ratios: standard cells 35.980 mW at full load (at most 36.0), ingest_only 39.7%, search_only 70.4%, idle 10.2%

Sign-off's ``power`` check read 102.345 mW in total, of which 66.30 mW in
the macros, against the goal of 102.4 mW; its standard cells therefore
drew 36.04 mW on sign-off's own activity, 0.06 mW above the own check's
figure. Both figures lie within 0.1 mW of their bounds, so the saving of
the tree was just enough; the estimate of section 7.1 of the
specification had put it at 35.4 mW for a tree of 59,000 um2.

The clock-tree buffers drew 14.27 mW at full load against 19.73 mW, by
size as follows (own check's instance powers, full-load window).

==================  ===================  ===================  ===================  ===================
cell                release 1.2 (cells)  release 1.2 (mW)     release 1.3 (cells)  release 1.3 (mW)
==================  ===================  ===================  ===================  ===================
``sg13g2_buf_16``   1,862                19.73                699                  7.37
``sg13g2_buf_8``    .                    .                    1,078                6.53
``sg13g2_buf_4``    .                    .                    53                   0.21
``sg13g2_buf_2``    .                    .                    53                   0.16
==================  ===================  ===================  ===================  ===================

The breakdown by unit and by kind of cell, the windows at the typical and
slow corners and both releases side by side are in *Run 17: power of the
four workloads*, section 6.

6 Sign-off
==========

Run 27 took 157 minutes, 00:06 to 02:43. Its verdict and figures were
the following.

::

    PASS  slack        60 of 60 items passed, 998 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=102.34 period_ns=8.333 setup_slack_ns=0.43091 hold_slack_ns=0.036904 ...
    SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the post-route ECO's database all passed.

::

    PASS scan shift: 8 chains, 1040 cycles at 40 ns
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS clock tree slow: clk insertion 2.354 ns skew 0.499 ns, ring_clk insertion 0.473 ns skew 0.047 ns, macro lead 0.011 ns; wires extracted (slow_1p08V_125C.spef)
    PASS clock tree typ: clk insertion 1.536 ns skew 0.338 ns, ring_clk insertion 0.304 ns skew 0.032 ns, macro lead 0.011 ns; wires extracted (typ_1p20V_25C.spef)
    PASS clock tree fast: clk insertion 1.079 ns skew 0.265 ns, ring_clk insertion 0.210 ns skew 0.024 ns, macro lead 0.010 ns; wires extracted (fast_1p32V_m40C.spef)
    PASS utilization: 51.16%, target 52.0 +- 1.0, 6_final.odb
    PASS power ratios: standard cells 35.980 mW at full load (at most 36.0), ingest_only 39.7%, search_only 70.4%, idle 10.2%
    PASS current density: worst Metal5 0.8441 mA/um at 1.25 times load, 60.3% of 70% of the LEF limit
    own-checks: PASS
    check_floorplan: all passed
    PASS read-views: 12 logs with every section and no message

The figures before and after are given in the table below.

==============================  ====================  ====================
figure                          release 1.2 (run 26)  release 1.3 (run 27)
==============================  ====================  ====================
setup, slow corner              +0.036 ns             +0.431 ns
hold, fast corner               +0.051 ns             +0.037 ns
standard cells, full load       41.45 mW              35.98 mW
sign-off ``power_mw``           107.81 mW             102.345 mW
idle / full load                12.0%                 10.2%
clk insertion and skew, slow    2.410 / 0.538 ns      2.354 / 0.499 ns
clk insertion and skew, fast    1.109 / 0.275 ns      1.079 / 0.265 ns
utilization                     51.55%                51.16%
placed cells                    44,775                45,502
clock-tree buffer area          84,415 um2            58,112 um2
==============================  ====================  ====================

``signoff run signoff/srp.toml --release -j 10`` on run 27's build and
checkout, 02:37 to 03:12, gave the release bars with nothing open, and
``record`` compared the figures with those that run 27 had recorded.

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS srp: 30 passed; not applicable: frozen, rebuilt, levels, faults

7 Not checked
=============

The estimate that chose the slew target (specification, section 7.1) sized
the buffers of release 1.2's database in place, without placement or
routing after it. Three figures lie close to their bounds: standard-cell
power 35.98 mW against 36.0, sign-off's ``power_mw`` 102.345 against
102.4, and utilization 51.16% against 51.0%; a change that moves any of
them by a few tenths of a percent must be judged again on all three.
Sign-off's ``rtl`` check rests 3 of 19,753 compare points
(``u_search.region_mask_q[0][31]``, ``[62]`` and ``[93]``) on 20,000
random cycles, as in release 1.2. The held-wire routing script of the
pick-limit ECO (``flow/held_route.tcl``) was kept but did not run on the
new base, and only the DEF splice's reject cases run in CI. No
metal-only fix was tried on the spare cells. PL-3 of the design review
still has no test. Hold and the fast corner of the worst setup paths were
not read one by one.
