.. ------------------------------------------------------------------
.. r04_two_gate_levels.rst
.. Two gate levels, a trimmed tree and the first routed block
.. ------------------------------------------------------------------

============================================================
Runs 5 to 7: two gate levels, a trimmed tree, first routing
============================================================

1 Result
========

Run 7 is the first run that reached GDS. Detailed routing took 12 minutes
and ended without router violations, setup met at the slow corner and the
clock tree met insertion and skew at the slow corner. It was run from the
scripts of commit e69f7ec, except that the flow SDC still gave ``scan_en``
half a clk period (the last lines of ``constraints/flow.sdc`` came later).
The figures are from the flow's own reports (``6_report.json``,
``5_global_route.rpt``) and from the own clock check run by hand on
``6_final.odb`` with the flow's ``6_final.spef``. They are not sign-off
figures.

The table below gives the figures of the three runs.

==========================  ===============  ===============  ===============
figure                      run 5            run 6            run 7
==========================  ===============  ===============  ===============
setup after the tree (ns)   -1.72            -0.48            -0.16
TNS after the tree (ns)     -266             -43.08           -8.74
hold after the tree (ns)    +0.10            +0.10            +0.10
setup at global route (ns)  .                -0.42            -0.36
global route overflow       .                0                0
setup after routing (ns)    .                .                +0.18, TNS 0
hold after routing (ns)     .                .                -0.019
router violations           .                .                0
antenna violations left     .                .                21
standard cells              .                .                46,042,
                                                              793,143 um2
utilization                 .                .                52.0%
==========================  ===============  ===============  ===============

Clock insertion and skew of ``clk``, with the routed wires of run 7, are
given in the table below.

=======  ==============  =========  =====================================
corner   insertion (ns)  skew (ns)  SRAM clock ahead of its read register
=======  ==============  =========  =====================================
slow     2.889           0.498      by 36 ps at least
fast     1.346           0.237      lane 1 port B 24 ps late
=======  ==============  =========  =====================================

2 Diagnosis and fixes
=====================

Run 5 carried the RTL change that puts each column's candidate-register
gate beside the column gate, so that no clock passes more than two gates,
and a flow SDC that left ``test_mode`` and ``scan_en`` free. The free
``test_mode`` added paths from the port through the reset bypass into the
``ring_clk`` domain (-1.53 ns against the 8.333 ns crossing bound) and
recovery paths that no mode has (-1.67 ns). ``test_mode`` is static, so
the flow SDC holds it at 0. The lane-region gate enable, an OR of the 48
pipeline valid bits of the eight lanes, missed setup by 0.69 ns:

::

    _47937_/Y (sg13g2_nor3_2)      1.299    5.569
    _48075_/Y (sg13g2_nand4_1)     1.958    9.399
    u_gate_lanes.u_cell/GATE                9.512
    slack (VIOLATED)                       -0.694

A count of six cycles in ``srp_control``, loaded by each record beat and
merge read, replaced that OR (commit 84bb287).

Run 6 traced the clock path to the latest sinks. The ingest data gate
stood 450 um from its registers, and the branch below it spent four
levels of buffers on that distance. Buffers every 100 um cost 0.12 ns a
step on the 1 mm runs from the root to the gates. Each gate was therefore
placed at the centre of its loads before the tree, the buffer distance was
raised to 300 um, and clock nets were kept on Metal4 and Metal5. The tree
builder then balanced the branches with 168 delay buffers, but it held the
ingest branch at 3.29 ns with 1.58 ns of delay buffers, while the deepest
branch without any chain reached only 2.90 ns. ``flow/clock_balance.tcl``
now cuts each chain back to that branch, and each SRAM clock pin climbs
its branch only until it is ahead of its read registers.

Run 7 took both into the tree stage (21 delay buffers removed) and reached
GDS. Four faults were left, and each has a fix in the scripts that the
sign-off run of the next record uses:

- 21 nets broke the antenna rule after detailed routing. ``flow/antenna.tcl``
  lifts the fill, repairs and reroutes. On the database of run 7 it took
  10 minutes, two rounds and 23 diodes to reach no violation.
- Lane 1's port B clock arrived 24 ps after its read register at the fast
  corner. The SRAM pins now aim 80 ps ahead at the slow corner.
- Seven clock nets drove 32 loads and one 16, above the kit's fanout limit
  of 8, because with 300 um between buffers the tree builder put no buffer
  at the branch points of small subtrees. ``flow/clock_fanout.tcl`` adds a
  level of buffers to such nets.
- Three signal nets drove 10 to 16 loads after timing repair, and
  ``repair_design`` now runs after it.

Hold after routing missed by 19 ps at the fast corner, with a hold margin
of 0.10 ns at the tree stage.

3 Sign-off of run 7
===================

``signoff run signoff/srp.toml`` on the database of run 7 took 27 minutes
and passed 25 checks, among them ``drc``, ``lvs``, ``ir``, ``grid``,
``routing``, ``equiv``, ``crossings``, ``constrained``, ``sdc`` and
``gatesim`` (every bench run, BIST included, on the synthesized and the
final netlist from three random starts and from all ones). It failed the
checks below.

::

    FAIL  antenna      21 nets break an antenna rule
    FAIL  slack        setup/func/slow_1p08V_125C: -0.030513 ns, g_lane[7].u_lane.l2_address[3]
                       to g_lane[7].u_lane.write_data[31]; 1 of 13194 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.006925 ns, u_merge.prefix[1][7]
                       to g_store[0].u_store.u_macro/A_DIN[23]; 3 of 13169 endpoints miss
    FAIL  clocks       slew/func/typ_1p20V_25C: 155.96 ps (at most 150), u_ingest.beat_data[12]/CLK
    FAIL  electrical   fanout 8 pins over (clock roots at 32), slew 16 pins over by up to 2%,
                       capacitance 3 pins over, at most 409.8 fF against 300 fF
    ERROR record       runs/signoff.csv has no row for srp

Sign-off's setup was 0.21 ns worse than the flow's final report on the
same routed block. A scripted ECO on the routed database of run 7 was
tried: extraction with the flow's rules, ``repair_design``, setup and hold
repair (one setup endpoint and 11 hold endpoints, 9 buffers and 11 hold
buffers), incremental global routing and detailed routing of the changed
nets. The router could not read back its own stubs to the SRAM and block
pins (``DRT-1010``, then a crash). With those nets rerouted as well, the
first pass ended at 333,996 violations, and the attempt was stopped
without a result. The margins moved to the tree stage instead: setup
margin 0.30 ns, hold margin 0.15 ns, and ``repair_design`` with 10% slew
and 30% load margins after timing repair.

4 Not checked
=============

The own checks other than the clock tree were not run on run 7. The clock
figures use the flow's single extraction and not sign-off's parasitics of
each corner.
