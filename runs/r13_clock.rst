.. ------------------------------------------------------------------
.. r13_clock.rst
.. Runs 18 and 19: a clock structure with margin on the smaller outline
.. ------------------------------------------------------------------

=====================================================
Runs 18 and 19: the clock tree on the smaller outline
=====================================================

1 Starting point
================

Run 15 (outline of the freeze) met every check but utilization, 50.91%
against 52% +- 1. Run 16 took the smallest 1.6:1 outline inside the
locked die-area goal (5,368 sites by 426 rows, die 4,240,470 um2) and met
utilization at 51.23%, but the own clock-tree check failed at the slow
corner with ``clk`` insertion 3.294 ns and skew 0.681 ns
(``r10_outline.rst``). This record is the third attempt at utilization:
a clock structure that holds margin of its own on that outline.

2 Diagnosis
===========

The clock paths of runs 16 and 17 were read on their ECO databases with
the flow's extracted slow parasitics (OpenSTA, propagated clocks). Run
17's latest register, ``u_search.g_word[13].stored_q[13]``, at 2.852 ns:

::

    port to the search unit's gate, four sg13g2_buf_16   0.743
    search gate sg13g2_slgcp_1, 373 ps output slew      +0.410   1.153
    search clock root buffer, input slew 373 ps          +0.260   1.413
    three delay buffers of the tree builder              +0.330   1.743
    two buffer levels to the word gate                   +0.328   2.071
    word gate                                            +0.252   2.323
    two buffer levels, 8 leaf buffers over 530 um        +0.519   2.842
    register                                                      2.852

Four causes stand out.

- The search unit's register files are laid out by bit: bit k of every
  valley word, column and region register sits beside the logic of bit k.
  Measured on run 16's placement, the 32 registers of one valley word
  span 730 to 890 um by 230 to 300 um, and the 311 of one column 1,010
  to 1,620 um. The tree below each word gate is a root buffer driving
  eight leaf buffers across that span, one star net; in run 16 its far
  branch took 0.312 ns at 596 ps of slew (word 24), 0.49 ns of the
  difference to run 17.
- The kit's only clock gate, ``sg13g2_slgcp_1``, drove the two root
  buffers of its branch up to 125 um away.
- The tree builder's H-tree reached the search gate from a leaf buffer
  240 um east and 280 um north of it.
- Every other branch was held to the search branch by delay chains of up
  to 19 buffers, so the whole tree sat at the depth of the deepest branch.

3 Changes
=========

All in the clock-tree scripts (``flow/pre_cts.tcl``,
``flow/post_cts.tcl``, ``flow/clock_balance.tcl``; specification,
section 7):

1. A gate that clocks only registers, whose registers spread over more
   than 250 um, is cloned, one copy for each group of registers that lie
   together (groups halved along the longer side while they span more
   than 250 um and hold at least 16 registers). Each copy takes the same
   clock, enable and test enable. In runs 18 and 19, 63 gates got 215
   more copies. Sign-off's equivalence check proves clock gates as
   enables and passed.
2. After the tree is built, a gate that drives only buffers moves to
   their centre.
3. The gate at the top of the deepest branch takes its clock from the
   buffer above its leaf buffer, while that buffer drives fewer than
   eight loads and the deepest register gains at least 20 ps. Depth is
   counted with the tree builder's delay chains taken out. In runs 18 and
   19 the search gate moved up three times and the lanes' gate twice.
4. Delay chains are trimmed to the deepest register counted without the
   chains above it. Counting only the branches without a chain, as
   before, left a lane branch whose chains were all removed 0.54 ns above
   that figure in a trial.
5. (Run 19 only.) The bounds that keep a chain's earliest register and
   SRAM clock pin near the deepest register are 0.35 and 0.40 ns instead
   of 0.50 and 0.55 ns, since run 18 read the deepest branch 0.16 ns later
   with extracted wires than the tree stage's estimate and its skew came
   to 0.597 ns.

4 Trials at the tree stage
==========================

Each trial ran ``make cts`` on run 16's placement (same RTL, outline and
placement) and was measured with the own clock-tree script at the slow
corner, clock wires estimated on Metal4 as the flow's repair estimates
them. On runs 16 and 17 that estimate read 3.154 and 2.842 ns, against
3.294 and 2.852 ns extracted on the routed database.

==================================================================  ==================  ==========
trial                                                               clk insertion (ns)  skew (ns)
==================================================================  ==================  ==========
run 16 as built                                                     3.154               0.508
gate move (change 2) alone                                          3.308 (\*)          0.501 (\*)
clones (change 1) alone                                             2.771               0.537
clones and gate move                                                2.690               0.558
clones, gate move, natural trim (change 4)                          2.690               0.558
the above and promotion counting chainless branches only, old trim  2.664               0.992
changes 1 to 4 (run 18's scripts)                                   2.292               0.453
changes 1 to 5 (run 19's scripts)                                   2.290               0.387
==================================================================  ==================  ==========

(\*) The gate-move trial was measured with the default clock-wire
estimate, which read run 16 at 3.295 ns; it gained nothing on its own.

5 Run 18
========

``make signoff`` from a clean clone of commit 57294af (changes 1 to 4,
smaller outline), 8 threads, empty home folder; 133 minutes beside run
19's first stages.

::

    SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS clock tree slow: clk insertion 2.416 ns skew 0.597 ns, ring_clk insertion 0.501 ns skew 0.021 ns, macro lead 0.088 ns; wires extracted (slow_1p08V_125C.spef)
    PASS clock tree typ: clk insertion 1.589 ns skew 0.410 ns, ring_clk insertion 0.327 ns skew 0.019 ns, macro lead 0.056 ns; wires extracted (typ_1p20V_25C.spef)
    PASS clock tree fast: clk insertion 1.113 ns skew 0.299 ns, ring_clk insertion 0.229 ns skew 0.018 ns, macro lead 0.037 ns; wires extracted (fast_1p32V_m40C.spef)
    PASS utilization: 51.51%, target 52.0 +- 1.0, 6_final.odb
    PASS power ratios: standard cells 41.508 mW at full load, ingest_only 41.1%, search_only 70.8%, idle 12.0%
    PASS current density: worst Metal5 0.8772 mA/um at 1.25 times load, 62.7% of 70% of the LEF limit

Every own check passed, and so did scan chains, scan shift, both
four-state runs and the read-back of the views. Sign-off: setup +0.085 ns
(slow), hold +0.048 ns (fast), clock-pin slew 124.5 ps, static drop
0.88%, 44,680 placed cells, 772,601 um2. The latest register moved to the
lanes (``g_lane[1].u_lane.collision_odd[24]``, 2.416 ns); its path still
holds four delay buffers (0.63 ns) that the trim kept, because the store
macro's clock pin, at 1.819 ns, was already at the bound below the
deepest register. The skew of 0.597 ns left 3 ps of the limit, so run 19
narrowed the bounds (change 5).

6 Run 19
========

``make signoff`` from a clean clone of commit 43db474 (changes 1 to 5),
8 threads, empty home folder; 139 minutes, with run 18's sign-off and a
CI run beside it. Then ``signoff run signoff/srp.toml --release --out
build/signoff-release`` on the same build and checkout, with the figures
that ``make signoff`` had just recorded in ``runs/signoff.csv``; it ran
beside the last own checks, which read ``build/signoff/srp``, and took 19
minutes. Release 1.1 holds those flow inputs and that figure file
unchanged; it differs from 43db474 in documents and records only.

::

    SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS scan chains: 8 chains, 5594 flops
    PASS scan shift: 8 chains, 1039 cycles at 40 ns
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS clock tree slow: clk insertion 2.410 ns skew 0.538 ns, ring_clk insertion 0.502 ns skew 0.021 ns, macro lead 0.089 ns; wires extracted (slow_1p08V_125C.spef)
    PASS clock tree typ: clk insertion 1.570 ns skew 0.355 ns, ring_clk insertion 0.327 ns skew 0.019 ns, macro lead 0.056 ns; wires extracted (typ_1p20V_25C.spef)
    PASS clock tree fast: clk insertion 1.109 ns skew 0.275 ns, ring_clk insertion 0.229 ns skew 0.018 ns, macro lead 0.038 ns; wires extracted (fast_1p32V_m40C.spef)
    PASS utilization: 51.53%, target 52.0 +- 1.0, 6_final.odb
    PASS power ratios: standard cells 41.428 mW at full load, ingest_only 41.0%, search_only 70.9%, idle 12.0%
    PASS current density: worst Metal5 0.8767 mA/um at 1.25 times load, 62.6% of 70% of the LEF limit
    PASS read-views: 12 logs with every section and no message

The release run printed the following.

::

    signoff 1.6d: srp (block, ihp-sg13g2); logs in /var/cache/rel11-build/signoff-release
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  crossings    12 of 12 items passed, 101 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  grid         7 of 7 items passed, 221 s
    PASS  parasitics   3 of 3 items passed, 457 s
    PASS  electrical   28 of 28 items passed, 458 s
    PASS  corners      15 of 15 items passed, 458 s
    PASS  slack        60 of 60 items passed, 458 s
    PASS  macros       11 of 11 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 630 s
    PASS  bench        16 of 16 items passed, 668 s
    PASS  constrained  26 of 26 items passed, 690 s
    PASS  clocks       24 of 24 items passed, 690 s
    PASS  exceptions   3 of 3 items passed, 690 s
    PASS  sdc          30 of 30 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 714 s
    PASS  routing      6 of 6 items passed, 718 s
    PASS  power        4 of 4 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  lvs          11 of 11 items passed, 825 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  drc          3 of 3 items passed, 865 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS srp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off figures of run 19: setup +0.036 ns (slow), hold +0.051 ns
(fast), clock-pin slew 83 ps, static drop 0.88%, 44,735 placed cells,
773,495 um2 of cells, 0 DRC. Skew at the slow corner came to 0.538 ns
against run 18's 0.597 ns, with the insertion nearly unchanged (2.410
against 2.416 ns). Setup slack fell from +0.085 to +0.036 ns at the slow
corner; its path was not read.

7 Outcome
=========

=============================  ===================  ===================  ===================
figure                         run 16 (735c4d2)     run 18 (57294af)     run 19 (43db474)
=============================  ===================  ===================  ===================
utilization                    51.23%               51.51%               51.53%
clk insertion / skew, slow     3.294 / 0.681 ns     2.416 / 0.597 ns     2.410 / 0.538 ns
clk insertion / skew, typ      2.210 / 0.530 ns     1.589 / 0.410 ns     1.570 / 0.355 ns
clk insertion / skew, fast     1.579 / 0.443 ns     1.113 / 0.299 ns     1.109 / 0.275 ns
setup / hold (sign-off, ns)    +0.309 / +0.057      +0.085 / +0.048      +0.036 / +0.051
clock-pin slew at typical      145 ps               124.5 ps             83 ps
ingest / search / idle power   44.3 / 69.3 / 13.7%  41.1 / 70.8 / 12.0%  41.0 / 70.9 / 12.0%
current density (worst)        Metal5 61.9%         Metal5 62.7%         Metal5 62.6%
placed cells                   44,343               44,680               44,735
=============================  ===================  ===================  ===================

Run 19 is release 1.1: sign-off passes with the release bars, and every
own check passes. The clock insertion now has 0.59 ns of margin at the
slow corner; the skew has 62 ps, bounded by the earliest natural branch
(a search column register at 1.872 ns in the flow's extraction), which
the trim cannot delay. Setup slack is small at +0.036 ns.
