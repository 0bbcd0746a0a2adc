.. ------------------------------------------------------------------
.. r14_setup_path.rst
.. Run 20: the slow-corner setup path of release 1.1
.. ------------------------------------------------------------------

=====================================
Run 20: the setup path of release 1.1
=====================================

1 Starting point
================

Release 1.1 (run 19) signed off with +0.036 ns of setup slack at the slow
corner, against +0.309 ns in run 16 and +0.085 ns in run 18, and its path
was not read (*Runs 18 and 19: the clock tree on the smaller outline*,
section 6). The flow inputs of runs 18 and 19 differ only in the bounds of
the delay-chain trim (change 5 of that record), 0.50 and 0.55 ns in run 18
and 0.35 and 0.40 ns in run 19 (*SRP soft-read placement engine:
specification*, section 7, step 7).

Run 20 is ``make signoff`` from a clean clone of commit 48ac651, which holds
the flow inputs of release 1.1. It reproduced run 19: sign-off passed with 29
checks (frozen, rebuilt, levels, faults and record not applicable), setup
+0.036 ns (slow), hold +0.051 ns (fast), clock-pin slew 83 ps, 44,735
placed cells and 773,495 um2, and every own check and the read-back of the
views passed with run 19's figures.

::

    PASS clock tree slow: clk insertion 2.410 ns skew 0.538 ns, ring_clk insertion 0.502 ns skew 0.021 ns, macro lead 0.089 ns; wires extracted (slow_1p08V_125C.spef)
    PASS utilization: 51.53%, target 52.0 +- 1.0, 6_final.odb
    PASS power ratios: standard cells 41.428 mW at full load, ingest_only 41.0%, search_only 70.9%, idle 12.0%
    PASS current density: worst Metal5 0.8767 mA/um at 1.25 times load, 62.6% of 70% of the LEF limit
    own-checks: PASS

2 The five worst paths
======================

The five worst paths of ``clk`` in sign-off's setup report (mode ``func``,
slow corner) are listed in the table below. Endpoints are under
``u_search.u_array``. All five cross the search unit's issue bus: the
one-hot boundary register ``u_search.first_q`` selects one of the 32 valley
words into the bus's split word, which the candidate register of every
column (``split0_q``, ``split1_q``) takes. The last column gives the same
paths in the rerun of run 18's flow (section 4).

===  ===================  ================================  =========  ===============
no.  startpoint           endpoint                          slack      run 18's flow
                                                            (ns)       (ns)
===  ===================  ================================  =========  ===============
1    u_search.first_q[5]  g_column[0].u_column.split1_q[8]  +0.036     +0.377
2    u_search.first_q[5]  g_column[1].u_column.split1_q[8]  +0.048     +0.387
3    u_search.first_q[2]  g_column[1].u_column.split0_q[3]  +0.055     +0.397
4    u_search.first_q[2]  g_column[0].u_column.split0_q[3]  +0.063     +0.405
5    u_search.first_q[2]  g_column[3].u_column.split0_q[3]  +0.097     +0.435
===  ===================  ================================  =========  ===============

An earlier reading of the worst path is checked against the report in the
table below.

======================================  ======================  ======================================
figure                                  earlier reading         sign-off's report
======================================  ======================  ======================================
bus                                     region broadcast        split word of the issue bus
slack of the five paths                 +0.036 to +0.097 ns     +0.036 to +0.097 ns
delay buffers after the search gate     seven, 0.77 ns          seven, 0.876 ns
launch clock after capture clock        0.35 ns                 0.349 ns (2.101 against 1.752 ns)
start flop                              sg13g2_sdfrbpq_1        sg13g2_sdfrbpq_1
its load and output slew                139 fF, 0.72 ns         139.4 fF, 0.719 ns
placement and fanout buffers            seven, sizes 1 and 2,   seven (four buf_2, three buf_1),
                                        4.0 ns                  3.996 ns
data path                               6.4 ns                  6.440 ns from Q to D
logic                                   2.4 ns                  2.399 ns in six gates
======================================  ======================  ======================================

The first delay buffer takes 0.207 ns, driven by the gate at 253 ps of
slew, and the other six take 0.109 to 0.117 ns each. The timer gives
back 0.053 ns of the 0.349 ns as reconvergence credit on the common clock
path. The data path counts from the flop's output, which switches 0.862 ns
after its clock pin. The region registers (``u_search.region_high_q``) come
next in run 20, at +0.101 ns.

The excerpt below is the worst path in sign-off's report, with the clock
trees shortened where the dots stand.

::

    Fanout       Cap      Slew     Delay      Time   Description
         2   38.6825    0.2534    0.3634    0.5554 ^ u_search.u_search_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   30.0985    0.0443    0.2071    0.7625 ^ delaybuf_38_clk/X (sg13g2_buf_16)
    ...
         1   27.2688    0.0323    0.1094    1.4311 ^ delaybuf_44_clk/X (sg13g2_buf_16)
    ...
                        0.0371    0.0021    2.1008 ^ u_search.first_q[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         8  139.3820    0.7191    0.8617    2.9625 v u_search.first_q[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         2   97.3241    0.2677    0.5248    3.4873 v place17232/X (sg13g2_buf_2)
         8  187.9743    0.4949    0.5533    4.0406 v fanout20066/X (sg13g2_buf_2)
         6   86.2421    0.4478    0.6423    4.6830 v place17230/X (sg13g2_buf_1)
         5   63.9386    0.3341    0.4803    5.1633 v place17228/X (sg13g2_buf_1)
         2   88.2374    0.5724    0.6081    5.7714 ^ _38635_/Y (sg13g2_inv_1)
         2  194.7700    0.6224    0.7399    6.5114 ^ place17130/X (sg13g2_buf_2)
         1    8.2165    0.1785    0.3655    6.8768 v _38640_/Y (sg13g2_o21ai_1)
         1   19.0141    0.4652    0.3875    7.2643 ^ _38641_/Y (sg13g2_a221oi_1)
         1    4.2267    0.2082    0.3177    7.5820 v _38642_/Y (sg13g2_nand4_1)
         1   21.7952    0.4095    0.4162    7.9982 ^ _38644_/Y (sg13g2_o21ai_1)
         1   89.0667    0.5678    0.6153    8.6135 ^ place15584/X (sg13g2_buf_1)
         1   10.6205    0.2099    0.3036    8.9171 v _38645_/Y (sg13g2_o21ai_1)
         4  133.0505    0.3523    0.4406    9.3577 v place15456/X (sg13g2_buf_2)
                        0.3604    0.0446    9.4022 v u_search.u_array.g_column[0].u_column.split1_q[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    ...
         1   17.6733    0.1274    0.1997    9.7709 ^ u_search.u_array.g_column[0].u_column.u_candidate_gate.u_cell_clone3/GCLK (sg13g2_slgcp_1)
    ...
                        0.0386    0.0045   10.0852 ^ u_search.u_array.g_column[0].u_column.split1_q[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    9.8352   clock uncertainty
                                  0.0529    9.8881   clock reconvergence pessimism
                                 -0.4499    9.4382   library setup time
                                            0.0360   slack (MET)

3 Cause
=======

The search unit's own registers, ``first_q`` among them, are clocked from
the search gate through a chain of seven delay buffers that the tree
builder added to match them to the gated branches below the same gate. The
candidate registers sit on one of those branches, behind the word gates'
clock tree and a copy of the column's candidate gate, and the timer reads
that branch about 0.35 ns shorter. The trim removes only the buffers that
keep a chain's registers after the deepest register, and this chain's
registers were already ahead of it at the tree stage, so the skew bounds
never came into play. Run 20's tree stage printed the following, and the
rerun with run 18's bounds printed the same lines for this chain and for
the one-buffer chains on the capture side (``delaybuf_36_clk``,
``delaybuf_37_clk``, ``delaybuf_12_clk``).

::

    Deepest register with its delay buffers taken out: 2.256 ns
    Chain delaybuf_38_clk     7 buffers, flops 2.182 to 2.212 ns, removes 0

On the routed databases the launch and capture clocks of path 1 differ by
less than 20 ps between the two flows. The 0.35 ns offset is therefore
part of run 18's tree, and the bound of run 19 did not move it.

The slack was lost in the post-route ECO. On the routed database before
it, run 20 read +0.088 ns (path 3) and path 1 had +0.384 ns. The router's antenna repair had left a
diode (``ANTENNA_75``, ``sg13g2_antennanp``) on the output of
``place17232`` beside its eight gate loads. The timer counts a diode as a
load and sign-off does not, so the ECO's ``repair_design`` took the net for
a violation of the fanout limit of 8 and moved the eight loads behind a new
buffer, ``fanout20066``, which costs path 1 and path 2 0.348 ns. The ECO's
timing repair then read path 1 at -0.233 ns on estimated wires, sized two
cells up and stopped at +0.088 ns on that estimate, and the extracted wires
gave +0.036 ns. The same ECO took path 3 from +0.088 to +0.055 ns with the
same cells, through small changes of its extracted loads after the ECO's
routing.

::

    [INFO RSZ-0035] Found 14 fanout violations.
    [INFO RSZ-0038] Inserted 17 buffers in 14 nets.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.233 |     -280.5 |       -2.2 |     18 | u_search.u_array.g_column\[0\].u_column.split1_q\[8\]$_DFF_P_/D
    After the ECO, with estimated wires on the changed nets
    worst slack max 0.088

Run 20's routed database before the ECO holds 14 signal nets with more
than eight loads, and every one of them has eight or fewer without its
diodes. Change 5 thus took the slack only by way of the routes. It changed
the trim of other chains (83 buffers removed against 81), the repair,
placement and routes that follow came out differently, and in run 20 the
route of ``place17232``'s net needed a diode where the rerun of run 18's
flow (section 4) did not. Before the ECO both flows sit at +0.085 and
+0.088 ns, on paths from ``first_q[2]`` in both, although single paths
differ by up to 0.41 ns between the flows (``first_q[2]`` to
``g_column[2].u_column.split1_q[0]``, +0.091 against +0.500 ns after the
ECO). Both figures are set by the late launch and by data paths that spend
about 4 ns in size-1 and size-2 placement buffers.

4 Run 18's flow again
=====================

The flow scripts of commit 57294af (run 18) were run with ``make eco`` in
a clean clone, from run 20's global placement and its stamps, with 3
threads. The placement before the clock tree matched run 20's (same
database checksum). The rerun ended at run 18's sign-off figures, on the flow's own
extraction.

::

    corner slow setup   0.085 ns  hold   0.221 ns  slew 0  cap 0
    corner fast setup   3.199 ns  hold   0.048 ns  slew 0  cap 0

The two flows are compared in the table below. Run 20's figures are from
the same flow scripts and extraction, and its ECO figures agree with
sign-off's to the printed digit on the five paths.

=========================================  =======================  =======================
figure                                     run 18's flow (rerun)    run 20 (as run 19)
=========================================  =======================  =======================
delay buffers removed by the trim          81                       83
setup before the ECO, slow                 +0.085 ns                +0.088 ns
nets above 8 loads, all by diodes          6                        14
ECO fanout repair                          10 buffers in 6 nets     17 buffers in 14 nets
loads on ``place17232``'s output           8                        8 and a diode
path 1, launch and capture clock           2.107 and 1.768 ns       2.101 and 1.752 ns
path 1, slack after the ECO                +0.377 ns                +0.036 ns
setup after the ECO, slow                  +0.085 ns                +0.036 ns
hold after the ECO, fast                   +0.048 ns                +0.051 ns
=========================================  =======================  =======================

The worst path of the rerun runs from ``u_search.u_array.best_boundary[1]``
(clock at 2.138 ns) to ``u_search.region_high_q[0][82]`` (1.814 ns), with
four ``sg13g2_buf_1`` placement buffers taking 3.96 ns. It has the same
form, a launch 0.32 ns after capture and a slow buffer tree, and has
+0.101 ns in run 20.

5 Not checked
=============

Sign-off was not run on the rerun of run 18's flow, whose figures are the
flow's extraction. The rerun used 3 threads against run 18's 8 and started
from run 20's global placement, since run 18's own database was not at
hand. Run 16's paths were not read, so the step from +0.309 to +0.085 ns is
not split among changes 1 to 4. Hold and the typical and fast corners of
these paths were not read. No fix was tried. Two candidates are a fanout
repair in the ECO that counts loads without diodes, as sign-off does, and a
bound in the trim on the offset between the search unit's own registers and
the candidate registers they feed.
