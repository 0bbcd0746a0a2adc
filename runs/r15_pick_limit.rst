.. ------------------------------------------------------------------
.. r15_pick_limit.rst
.. Runs 20 to 26: the pick-limit ECO on release 1.1
.. ------------------------------------------------------------------

================================================
Runs 20 to 26: the pick-limit ECO on release 1.1
================================================

1 Starting point
================

Release 1.2 adds the pick limit of the setup word (interface
specification, section 6.2) as a functional ECO on the routed database of
release 1.1 (specification, section 11). Run 20 is ``make signoff`` from a
clean clone of commit 48ac651, whose flow inputs equal those of release 1.1.
It reproduced run 19 exactly: ``SIGNOFF PASS srp: 29 passed``, every own
check passed with the figures of run 19, and its post-route ECO database
is the start of the pick-limit ECO. Runs 21 to 23 ran ``make limit`` on a
copy of run 20's build, which rebuilds only the stages whose inputs
changed: the synthesis of the patched RTL, the patch and the ECO. Run 24
is ``make signoff`` from a clean clone of commit e4b89cf (section 7), and
run 25 ``make limit`` on a copy of run 24's build with the routing that
holds the wire patches (section 8).

2 Patch
=======

The patched RTL was synthesized with the base flow's settings (38,247
cells). ``flow/eco_patch.py`` simulated the routed netlist of release 1.1
(written from the database) and the patched netlist with the same 4,096
random values on every port, register output and macro output, the new
registers held at their reset value 0 in a second simulation of the
patched netlist. It then looked for routed nets whose function the patch
must change, earliest first. Its log in run 22:

::

    new registers: u_ring.u_bridge.setup_pick_limit[0] u_ring.u_bridge.setup_pick_limit[1] ...
    register inputs and outputs to change: 477
    candidate nets: 1396
    rectify _14071_ as patched _14563_: 477 -> 1 wrong
    patch: 8 registers, 34 gates (1 ties), 1 nets redriven, 1 pins rewired
    PASS every register input, output port and macro input agrees

Net ``_14071_`` of the routed netlist is the old pick-end compare, which
feeds the split decision of 476 register inputs (regions, issue state,
pick and valley counters, result word). Driving it from the new compare
``pick_q == pick_limit_q - 1`` put all of them right, and one more input
(``u_search.pick_q[1]``) took its new logic directly. The copy of each
registers' fan-in cone would have held some 500 gates. The patch is listed
in the table below.

==========================================  =====  ===========================================
item                                        count  detail
==========================================  =====  ===========================================
added flops (``sg13g2_sdfrbpq_1``)          8      as planned in the specification, 11.1
added gates                                 34     11 nand2, 7 o21ai, 3 nor2, 3 inv, 2 nand3,
                                                   2 mux2, and one each of xnor2, nor3,
                                                   nor2_2, nand2b, a21oi and tiehi
fanout buffer (``sg13g2_buf_2``)            1      three loads of ``net15540`` (section 4)
routed gates removed, without loads         3      ``_40363_``, ``_58627_``, ``_58628_``
pins moved to a nearer copy of their net    13     buffered copies, such as reset leaves
nets whose pins changed (own count)         82     routed again (section 6)
==========================================  =====  ===========================================

The script compares every register input, output port and macro input
that both netlists have. The 215 clock-gate copies of release 1.1 are in
the routed netlist only and are not compared by it; each takes the enable
net of the gate it copies, which is compared. Sign-off's ``equiv`` proves
the final netlist against the patched synthesis in full.

3 Placement, clocks and scan
============================

The new cells start at the centre of the cells they connect to and are
legalized with every cell of release 1.1 locked. Each new flop takes the
leaf net of the nearest register of its own clock, below the fanout limit
of eight, and joins the nearest chain of its clock between two flops, so
that no chain end moves. The ECO's log gives the leaves and chain places.

=======================================  ==============================================  =====  =====
flop                                     clock leaf                                      sinks  chain
=======================================  ==============================================  =====  =====
``u_ring.u_bridge.setup_pick_limit``     ``clknet_2_1__leaf_u_ring.u_bridge.setup_clk``  6, 7   5
``u_ring.u_node.held_pick_limit``        ``clknet_5_19__leaf_ring_clk``                  5, 6   7
``u_ring.u_node.pending_data_q[18:17]``  ``clknet_5_18__leaf_ring_clk``                  5, 6   7
``u_search.pick_limit_q``                ``clknet_5_20__leaf_...clk_regs``               7, 8   5
=======================================  ==============================================  =====  =====

Chains 5 and 7 grow by four flops each, to 8 chains and 5,602 flops. In
all, run 22 added 43 cells (8 flops, 34 gates and the fanout buffer).

4 Rounds
========

Three rounds were run.

- Run 21, first round: the ECO routed clean, but sign-off could not read
  the final netlist, since each new flop had the name of its output net:

  ::

      ERROR: Cannot add cell `\u_ring.u_bridge.setup_pick_limit[0]' because a signal with the same name

  The new flops now keep the patched netlist's instance names
  (``...$_DFF_PN0_``).
- Run 21, second round: 27 checks passed. ``frozen`` failed on the three
  removed gates, which its table now lists, and on a fill pattern that
  matched no change. ``electrical`` failed on five pins over the fanout
  limit of eight (nine in ``shift``), ``place15541/X`` with 12 loads and
  ``_49586_/Y`` with 10, where new pins had joined full nets or the scan
  enable leaf of a neighbour. New pins now prefer copies and scan-enable
  leaves below the limit, and a net still over it gives its new pins a
  buffer. ``goals`` failed on ``nets_rerouted``, 593 against 300 (section
  6).
- Run 22: the ECO and sign-off of commit 513b774, on the same start, and
  the own checks of commit 6230a1f, which changes only the four-state
  run's file list.
  Sign-off gave ``SIGNOFF OPEN srp_limit: 29 passed; open: goals``, the
  goal being the rerouted nets of section 6.
- Run 23: the routing of section 6, commit 7d0375a, on the same start.
  Sign-off's ``frozen`` and ``goals`` passed with 112 nets rerouted; its
  full run is given in section 7 with run 24's.

5 Timing
========

Timing before and after the ECO is given in the table below, from the
flow's extraction of each database (worst slack in ns, ``func`` mode).

==========  ===============  ===============  ===============  ===============
corner      setup before     setup after      hold before      hold after
==========  ===============  ===============  ===============  ===============
slow        +0.036           +0.016           +0.226           +0.225
typical     +2.426           +2.426           +0.108           +0.107
fast        +3.217           +3.218           +0.051           +0.051
==========  ===============  ===============  ===============  ===============

"Before" is run 20's post-route ECO database (release 1.1), "after" run
22's and run 23's ECO databases.

==========  ===============  ===============  ===============  ===============
corner      setup run 22     setup run 23     hold run 22      hold run 23
==========  ===============  ===============  ===============  ===============
slow        +0.016           +0.036           +0.225           +0.226
typical     +2.426           +2.426           +0.107           +0.108
fast        +3.218           +3.218           +0.051           +0.051
==========  ===============  ===============  ===============  ===============

The ECO's own repair found no setup or hold violation on estimated wires
(``RSZ-0098``, ``RSZ-0033``) and added nothing.

The worst setup path is the one of release 1.1 (``u_search.first_q[5]`` to
``g_column[0].u_column.split1_q[8]``, ``runs/r14_setup_path.rst``), and
no new cell lies on it. It lost 20 ps in runs 21 and 22 because the net of
``place17228``, one of its fanout buffers, came back from the router
with 5 fF more (0.064 to 0.069 pF, slew 0.334 to 0.357 ns). In run 23
that net keeps its wires, and the slack of release 1.1 (+0.036 ns) stands.
The new compare lies beside it: from ``u_search.pick_q[1]`` through four
new gates to the region registers the worst path through a new cell kept
+0.601 ns of slack at the slow corner in run 22.

6 Rerouted nets
===============

The goal of 300 rerouted nets was set from the plan before the first run.
In runs 21 and 22 the ECO script destroyed the wires of the 82 nets whose
pins changed and ran the detailed router on the database. The router read
1,128 violations back from the unchanged routes around them in its first
pass, and rerouted about 500 neighbouring nets while clearing them by its
fifth pass; sign-off counted 597 rerouted nets in run 22 (593 in run 21):

::

    [INFO DRT-0199]   Number of violations = 1128.
    [INFO DRT-0199]   Number of violations = 1016.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Run 23 holds the other wires. ``flow/limit_eco.tcl`` writes the patched
layout as DEF, with the changed nets' wires taken off, and the list of
those nets. ``flow/limit_route.tcl`` reads the DEF in a session of its own,
turns every other signal net into a special net whose wire shapes become
special boxes of the same size (segments on their layer, vias at their
origin), and routes the rest globally and in detail (20 iterations). Each
held net that a remaining violation names is listed for release, and the
next round, a new session from the same DEF, routes it with the changed
nets. A second global route in one session had lost the pins of the
released nets (``DRT-0218``, guide not connected), hence one session a
round. Run 23's rounds:

::

    Round 1: held nets: 44794 with 585510 shapes; changed nets: 82; released nets: 0
    Routing round 1: 63 violations, 26 held nets named
    Round 2: held nets: 44768 with 584893 shapes; changed nets: 82; released nets: 26
    Routing round 2: 2 violations, 2 held nets named
    Round 3: held nets: 44766 with 584852 shapes; changed nets: 82; released nets: 28
    Routing round 3: 0 violations, 0 held nets named
    [INFO ANT-0002] Found 0 net violations.
    Nets routed: 110, 82 changed and 28 released

The violations of round 1 named 26 held nets beside routed ones; a trial
of the same round stopped at its 11th iteration had them as 45 shorts and
15 spacing violations on Metal2 and one spacing violation on Metal3. Where
they lay was not read further. ``flow/def_splice.py``
takes the routed nets' wiring, the via definitions and the components of
the routing session into the patched DEF, and fails if any component moved
or changed, a via definition was lost, or a net off the list was routed;
``make splice-rejects`` shows it refusing a moved cell and a held net that
was routed again. ``flow/limit_finish.tcl`` reads the spliced DEF, places
the fill and writes the ECO's database. Rounds 1 and 2 took 7 and 3
minutes on 8 threads, round 3 one.

Sign-off counts 112 rerouted nets in run 23, within the goal; its own
count is 110 routed nets. Cells moved and cells resized are 0, and 43
cells were added, within their goals.

7 Sign-off of runs 23 and 24
============================

Run 23 is the full sign-off of the ECO's database made by commit 7d0375a
with the finish script of commit e4b89cf, on a copy of run 20's build
(``signoff run signoff/srp_limit.toml -j 7``, 56 minutes). Its first
sign-off had failed ``grid``: the database read from DEF has no supply
connection rules, and 272,524 supply pins were on no net. Commit e4b89cf
gives the grid script's rules again before the connection and stops the
finish stage on any supply pin without a net; without the rules, that
test found 86 such pins on the spliced DEF before fill.

Run 24 is ``make signoff`` from a clean clone of commit e4b89cf with an
empty home, 11:02 to 13:59 (177 minutes: the flow on 8 threads, then
both sign-offs side by side with ``-j 7`` each, then the own checks). Release 1.1's configuration ends in ``SIGNOFF PASS srp:
30 passed``, setup +0.036 ns, hold +0.051 ns, as run 20. The ECO's ends in::

    SIGNOFF FAIL srp_limit (not signed off): 28 passed; failed: routing, drc;
      not applicable: rebuilt, levels, faults, record
    FAIL  routing  fail rules/Metal_Spacing/Metal2: 14 ...
                   _00842_ and net17935 at 2379.360 1048.108 um, ...
    FAIL  drc      fail rule/M2.b: 13 of '5.17. M2.b: Min. Metal2 space or
                   notch: 0.21 um.' at (2235.84, 1014.51) in srp, ...
    PASS  goals    6 of 6 items passed

Run 23 gave the same 14 and 13 violations; its ``goals`` failed only on
a pending row that its copy still had and that commit 7d0375a removes.
In both runs every other check passed, among them ``frozen`` (43 cells
added, 3 removed, 0 moved, 0 resized), ``equiv``, ``lvs``, ``slack``
(setup +0.036 ns, hold +0.051 ns), ``electrical``, ``gatesim`` and the
goal of at most 300 rerouted nets (112). Every own check of run 24
passed.

Each violation pairs a held net with a routed one. The first lies on a
patch of the held net ``_00842_``, which the patched DEF gives as::

    NEW Metal2 ( 2379360 1048740 ) RECT ( -100 -570 100 0 )

that is, a Metal2 box from y 1048.170 to 1048.740 um, beside which the
router placed ``net17935``. The wire path iterator that
``flow/limit_route.tcl`` used to copy the held wires returns segments and
vias but not these patches, so the routing session did not see them, and
its own check found no violation. Only the first of the 14 was traced to
its patch; the others were not read one by one. The routing script now
reads every ``RECT`` of the DEF's nets from the text, stops if a
``RECT`` does not match its pattern, and holds the patches as special
boxes with the rest of the wire. Its first trial stopped on that count
(72,055 ``RECT`` in the nets, 69,572 read): patches of nets with a wider
rule carry ``TAPER`` before the point, which the pattern now takes. That change was made after run 24;
run 25 (section 8) is its sign-off.

8 Run 25: the patches held
==========================

Run 25 is ``make limit`` with the routing script of commit f6c2f0f on a
copy of run 24's build, then ``signoff run signoff/srp_limit.toml -j 14``
(37 minutes). Its rounds::

    Round 1: 72055 wire patches in the DEF
    Round 1: held nets: 44794 with 657565 shapes (72055 patches); changed nets: 82; released nets: 0
    Routing round 1: 58 violations, 25 held nets named
    Round 2: held nets: 44769 with 656888 shapes (71982 patches); changed nets: 82; released nets: 25
    Routing round 2: 2 violations, 2 held nets named
    Round 3: held nets: 44767 with 656843 shapes (71978 patches); changed nets: 82; released nets: 27
    Routing round 3: 0 violations, 0 held nets named
    [INFO ANT-0002] Found 0 net violations.
    Nets routed: 109, 82 changed and 27 released
    def_splice: 109 nets spliced, 44767 kept, 0 vias and 0 components added

Its sign-off::

    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed      (0 violations, 0 shorts, 0 opens)
    PASS  drc          3 of 3 items passed      (862 rules of the kit's deck)
    PASS  goals        6 of 6 items passed      (cells_added 43, cells_moved 0,
                                                 nets_rerouted 111)
    SIGNOFF PASS srp_limit: 31 passed; not applicable: rebuilt, levels, faults

Setup slack is +0.036 ns and hold slack +0.051 ns (sign-off's slack);
the flow's own extraction gives setup +0.036, +2.426 and +3.218 ns and
hold +0.226, +0.108 and +0.051 ns at the slow, typical and fast corners,
as in run 23. The picture of the block in ``srp_limit.png`` is run 25's.
The project's own checks on run 25's database (``make own-checks`` with
its results and sign-off folder, after the sign-off) all passed::

    PASS scan chains: 8 chains, 5602 flops
    PASS scan shift: 8 chains, 1043 cycles at 40 ns
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS clock tree slow: clk insertion 2.410 ns skew 0.538 ns, ring_clk insertion 0.505 ns skew 0.023 ns, macro lead 0.089 ns; wires extracted (slow_1p08V_125C.spef)
    PASS clock tree typ: clk insertion 1.570 ns skew 0.355 ns, ring_clk insertion 0.328 ns skew 0.020 ns, macro lead 0.056 ns; wires extracted (typ_1p20V_25C.spef)
    PASS clock tree fast: clk insertion 1.109 ns skew 0.275 ns, ring_clk insertion 0.229 ns skew 0.018 ns, macro lead 0.038 ns; wires extracted (fast_1p32V_m40C.spef)
    PASS utilization: 51.55%, target 52.0 +- 1.0, 6_final.odb
    PASS power ratios: standard cells 41.447 mW at full load, ingest_only 41.0%, search_only 70.9%, idle 12.0%
    PASS current density: worst Metal5 0.8767 mA/um at 1.25 times load, 62.6% of 70% of the LEF limit

9 Run 26: the clean-checkout run of release 1.2
===============================================

Run 26 was ``make signoff`` from a clean clone of commit 8fa5620 (the
routing script of commit f6c2f0f; later commits change documents and
records only), with an empty home folder, from 17:09 to 20:14 (185
minutes, 8 threads for the flow). It rebuilt release 1.1's database, the
ECO on it and the hand-off views from the ECO's database, and ran both
sign-off configurations side by side (``-j 7`` each), the ECO's with
``--record``::

    SIGNOFF PASS srp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS srp_limit: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's ``goals`` gave cells_added 43, cells_moved 0 and nets_rerouted
111 (at most 300), its ``routing`` 0 violations and its ``drc`` 3 of 3
items. Setup slack is +0.036 ns (0.035964) and hold slack +0.051 ns in
both configurations. The recorded figures differ from run 24's in one
line of ``runs/signoff.csv``: the ECO's setup slack, 0.035964 against
0.035969 ns. The ECO's final DEF is byte for byte that of run 25, made
from run 24's build, so the picture in ``srp_limit.png`` is run 26's as
well. The own checks on the ECO's database and the read-back of the views
printed::

    PASS lef: 191 signal pins on their edges, 5 taps per rail on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, nothing on TopMetal2 TopVia2, 2596.80 x 1632.96 um
    PASS scan chains: 8 chains, 5602 flops
    PASS scan shift: 8 chains, 1043 cycles at 40 ns
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS clock tree slow: clk insertion 2.410 ns skew 0.538 ns, ring_clk insertion 0.505 ns skew 0.023 ns, macro lead 0.089 ns; wires extracted (slow_1p08V_125C.spef)
    PASS clock tree typ: clk insertion 1.570 ns skew 0.355 ns, ring_clk insertion 0.328 ns skew 0.020 ns, macro lead 0.056 ns; wires extracted (typ_1p20V_25C.spef)
    PASS clock tree fast: clk insertion 1.109 ns skew 0.275 ns, ring_clk insertion 0.229 ns skew 0.018 ns, macro lead 0.038 ns; wires extracted (fast_1p32V_m40C.spef)
    PASS utilization: 51.55%, target 52.0 +- 1.0, 6_final.odb
    PASS power ratios: standard cells 41.447 mW at full load, ingest_only 41.0%, search_only 70.9%, idle 12.0%
    PASS current density: worst Metal5 0.8767 mA/um at 1.25 times load, 62.6% of 70% of the LEF limit
    PASS read-views: 12 logs with every section and no message

The read-back timed the final netlist with the hand-off SDC of each mode
and gave setup +0.036 ns at the slow corner in ``func`` and ``mbist``,
and hold +0.030 ns at the fast corner in every mode, from ``in_data[18]``
to ``u_ingest.beat_data[12]``. Sign-off's worst hold slack is +0.051 ns:
at the fast corner it counts the input budgets from the reference pin
nearest the mean clock arrival of that corner
(``u_search.word_data[9]$_DFFE_PN0P_/CLK``), while the hand-off SDC keeps
the slow corner's (``u_search.region_mask_q[0][75]$_SDFFCE_PN0P_/CLK``).
The same +0.030 ns was read back in runs 20, 24 and 25.

Then, on the same build and checkout, with the figures that ``make
signoff`` had just recorded, ``signoff run signoff/srp.toml --release -j
7 --out build/signoff-release`` and ``signoff run signoff/srp_limit.toml
--release -j 7 --out build/signoff-release-limit`` ran side by side, from
20:14 to 20:40 and to 20:51::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS srp: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 134 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS srp_limit: 31 passed; not applicable: rebuilt, levels, faults

The hand-off views of release 1.2 are those of run 26, and the figure
tables of the integration notes (``doc/tables``) were written from run
26's views, sign-off folder and own checks (``flow/view_tables.py --run
26``). They equal run 22's except the clock insertion at the slow corner
(2.410 against 2.409 ns), the typical skew (0.355 against 0.354 ns), the
fast ``ring_clk`` insertion (0.229 against 0.230 ns) and the reference pin
of the ``clk`` budgets.

10 Not checked
==============

The patch script's comparison rests on random simulation; the proof is
sign-off's ``equiv``. The hand-off views were not written from run 25's
database; run 26's ECO database, from which they were written, has the
same DEF.

Sign-off's ``rtl`` check, which compares the RTL with the netlist, notes
in run 26 that it is not a full proof in either configuration: 3 of its
19,729 (release 1.1) and 19,753 (ECO) compare points,
``u_search.region_mask_q[0][31]``, ``[62]`` and ``[93]``, rest on 20,000
random cycles. The same three points were noted in run 17
(``r11_release.rst``). Whether the ECO's new gates lie in their fan-in was
not read. The ECO's final netlist against the patched synthesis is
``equiv``'s comparison, which passed.
