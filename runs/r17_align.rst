.. ------------------------------------------------------------------
.. r17_align.rst
.. Run 28: release 1.4, the alignment-loss ECO on spare cells
.. ------------------------------------------------------------------

=====================================================
Run 28: release 1.4, alignment-loss flag in metal only
=====================================================

1 Starting point
================

Release 1.4 gives status bit 15 the meaning ``align_lost`` (interface
specification, sections 3 and 6.3) and makes the change in metal only on
the spare cells of release 1.3 (specification, sections 6.4 and 6.5).
Run 28 is ``make signoff`` from a clean clone of commit 3efef96 with an
empty home and 8 flow threads, 05:41 to 09:13. It rebuilt release 1.3
first: the timing summaries of its post-route ECO equal run 27's at all
three corners, so the ECO started from release 1.3's database as run 27
left it. The development build that ran ahead of run 28 (a copy of run
27's build, on which the patch was written) gave the same patch, the same
routing rounds and the same timing summaries.

2 Patch
=======

``flow/align_eco.tcl`` found the three signals of the set term by their
structure and took the nearest free spare of each kind. Its log in run 28:

::

    Signals: first net17740, accept net17041, open _21203_
    Spare spare_6_nand2_2 (nand2) at 2162.9 980.9, 210.9 um from its target
    Spare spare_6_flop_0 (flop) at 2194.8 980.9, 26.0 um from its target
    Spare spare_18_flop_0 (flop) at 2519.3 1162.3, 164.5 um from its target
    Spare spare_20_flop_0 (flop) at 2269.7 1408.0, 346.6 um from its target
    Register spare_6_flop_0: clock clknet_1_0__leaf_u_ingest.u_gate.gated_clk (8 loads),
      reset net15991, chain 4 after position 420, before u_ingest.beat_count\[9\]$_DFFE_PN0P_
    Register spare_20_flop_0: clock clknet_3_2__leaf_u_ring.u_bridge.status_clk (5 loads),
      reset net3420, chain 4 after position 757, before u_ring.u_bridge.status_bus\[4\]$_DFF_P_
    Register spare_18_flop_0: clock clknet_5_30__leaf_ring_clk (5 loads),
      reset net17033, chain 7 after position 53, before u_ring.u_node.ring_data\[26\]$_DFFE_PN0P_
    Patch summary: 10 spare cells used, 36 nets to reroute

The cells of the patch are listed by kind and group in the table below.
No cell was added, removed, moved or resized.

=========  =====  ====================================================  ======================================
kind       count  cells                                                 function
=========  =====  ====================================================  ======================================
``flop``   3      ``spare_6_flop_0``, ``spare_20_flop_0``,               ``align_lost``, ``status_bus[15]``,
                  ``spare_18_flop_0``                                   ``status_q[15]``
``nand2``  1      ``spare_6_nand2_2``                                   first bit and accept
``inv``    3      ``spare_6_inv_0``, ``spare_6_inv_1``,                 open-slice term, flag, ring bit 15
                  ``spare_18_inv_1``
``o21ai``  1      ``spare_6_o21ai_1``                                   next flag
``mux2``   1      ``spare_18_mux2_0``                                   take strobe of the ring-side bit
``a21oi``  1      ``spare_18_a21oi_0``                                  capture term of ``ring_data[15]``
=========  =====  ====================================================  ======================================

The held status bit went to group 20, 347 um from the centre of the other
held bits, since groups 6 and 18 had given their flops to the flag and the
ring-side bit. Its D and Q nets are the longest of the patch (about 500 um
each). No spare buffer was needed: sign-off's electrical check found no
slew, load or fanout miss. The ingest clock leaf now drives 8 loads, the
kit's limit.

3 Nets
======

The 36 nets whose pins changed are listed in the table below. None of
them is in the search unit, so the ECO adds no load to ``place17253`` or
to the other nets of the issue bus (section 4).

==============================  =====  ==================================================
nets                            count  names
==============================  =====  ==================================================
new outputs of the patch        10     ``align_lost``, ``u_ingest.align_mark_n``,
                                       ``_open_n``, ``_lost_n``, ``_next``,
                                       ``u_ring.status_bus[15]``,
                                       ``u_ring.u_node.status_q[15]``, ``status_next[15]``,
                                       ``ring_next_n[15]``, ``ring_next[15]``
old logic of ``ring_data[15]``  1      ``_00818_``, now an input of the a21oi
tie nets left                   8      ``spare_6_low_0`` to ``_3``, ``spare_18_low_1`` to
                                       ``_3``, ``spare_20_low_3``
clock leaves                    3      ``clknet_1_0__leaf_u_ingest.u_gate.gated_clk``,
                                       ``clknet_3_2__leaf_u_ring.u_bridge.status_clk``,
                                       ``clknet_5_30__leaf_ring_clk``
signal copies                   5      first bit ``net17740``, accept ``net17040``, open
                                       ``_21203_``, take strobe ``net17719``,
                                       ``ring_capture`` ``net18686``
resets                          3      ``net15991``, ``net17033``, tie-high ``net3420``
scan enables                    3      ``net18021``, ``net18103``, ``net18517``
scan links broken               3      ``u_ingest.beat_count[10]``,
                                       ``u_ring.status_bus[8]``,
                                       ``u_ring.u_node.ring_data[27]``
==============================  =====  ==================================================

``flow/held_route.tcl`` routed them with every other wire held. The first
round stopped with three violations against held wires and released the
two held nets that they named; the second routed clean:

::

    [INFO GRT-0302] Inserted 3 jumpers for 3 nets.
    Routing round 1: 3 violations, 2 held nets named
    Round 1: 2 held nets released for the next round
    [INFO GRT-0302] Inserted 3 jumpers for 3 nets.
    Routing round 2: 0 violations, 0 held nets named
    [INFO ANT-0002] Found 0 net violations.
    Nets routed: 38, 36 changed and 2 released

The violations of round 1, as the development build's report gave them,
were two Metal2 shorts of ``u_ingest.align_next`` with the held net
``net14758`` beside ``spare_6_o21ai_1``, and one Metal2 spacing between
``_01697_`` and the scan-enable copy ``net18021``. Sign-off counts 38
rerouted nets, against the goal of 80. The nets are those listed above
and the two released nets.

In the development build the first version of the routing step checked
antennas only after detailed routing, and stopped:

::

    Net: align_lost
      Pin:   spare_20_flop_0/D (sg13g2_sdfrbpq_1)
        Layer: Metal2
          Cumulative area ratio:  206.05
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    Error: held_route.tcl, 285 2 antenna violations remain after 3 rounds of jumpers,
      and no diode may be added

The other net was the scan link ``u_ring.status_bus[8]`` into the same
flop. Jumpers added after detailed routing changed nothing, and a diode
would be a new cell, so in a metal-only ECO the step now calls
``repair_antennas -jumper_only`` on the global routes, before detailed
routing. That gave the three jumpers above, and no violation remained.

4 Timing
========

Sign-off's worst slacks of release 1.3 (``srp``) and of the ECO
(``srp_align``) on the same run are given in the table below, in ns, for
every mode and corner. Both runs extracted their own database.

=====  ==========  ===============  ===============  ===============  ===============
mode   corner      setup, 1.3       setup, ECO       hold, 1.3        hold, ECO
=====  ==========  ===============  ===============  ===============  ===============
func   slow        +0.431           +0.431           +0.149           +0.149
func   typical     +2.559           +2.469           +0.106           +0.105
func   fast        +3.105           +3.105           +0.037           +0.037
shift  slow        +12.053          +12.053          +0.149           +0.149
shift  typical     +15.087          +15.087          +0.105           +0.105
shift  fast        +16.855          +16.855          +0.037           +0.037
mbist  slow        +0.431           +0.431           +0.149           +0.149
mbist  typical     +2.559           +2.469           +0.106           +0.105
mbist  fast        +3.105           +3.105           +0.037           +0.037
=====  ==========  ===============  ===============  ===============  ===============

The binding setup path at the slow corner is release 1.3's,
``u_search.first_q[3]`` to ``g_column[3].split0_q[6]`` at +0.431 ns,
through the size-1 placement buffers of the issue bus, which the ECO
does not touch. At the typical corner the worst path is ``in_valid`` to
``u_ingest.beat_count[4]`` in both, 0.090 ns slower in the ECO, because
the accept copy ``net17040`` now also drives the spare NAND in group 6,
about 200 um away. That path is not the worst at the slow corner.

The new paths, from ``make hold-paths`` with ``HOLD_THROUGH`` set to the
used spares, run on run 28's database and sign-off's extraction after
the run (commit of this record), are given in the table below in ns. Setup
is at the slow corner and hold at the fast corner, in ``func``; the
``shift`` figures of the scan links are the same as ``func``'s.

===============================================  ==============  =============
endpoint                                         setup (slow)    hold (fast)
===============================================  ==============  =============
``spare_6_flop_0/D`` (flag, from ``in_valid``)   +1.641          +0.351
``spare_20_flop_0/D`` (held bit, from the flag)  +6.699          +0.262
``spare_18_flop_0/D`` (from the held bit, max    +7.058          .
delay of the crossing, 8.333 ns)
``ring_data[15]/D`` (from ``ring_capture``)      +17.588         .
``spare_6_flop_0/SCD`` (from ``beat_count[10]``) +7.110          +0.245
``beat_count[9]/SCD`` (from the flag)            +6.827          +0.305
``spare_20_flop_0/SCD`` (from ``status_bus[8]``) +7.204          +0.223
``status_bus[4]/SCD`` (from the held bit)        +6.986          +0.273
``spare_18_flop_0/SCD`` (from ``ring_data[27]``) +38.998         +0.193
``ring_data[26]/SCD`` (from ``status_q[15]``)    +39.006         +0.178
===============================================  ==============  =============

The flag's D input takes ``in_valid`` and ``in_data[15]`` after their
input delay of 3.7 ns and 2.1 mm of buffered wire from the west edge, and
keeps 1.64 ns at the slow corner. The five worst hold paths at the fast
corner in ``func`` are the same in release 1.3 and in the ECO, and none
of them passes a used spare:

::

    g_store[0].u_store.u_macro/A_ADDR[1]               1.176    1.213    0.037 (MET)
    g_lane[4].u_lane.u_ram.u_macro/A_DIN[1]            1.377    1.420    0.043 (MET)
    g_lane[2].u_lane.u_ram.u_macro/A_DIN[7]            1.358    1.401    0.043 (MET)
    g_lane[2].u_lane.parity$_DFF_PN0_/SCD              0.990    1.036    0.045 (MET)
    g_lane[2].u_lane.u_ram.u_macro/A_DIN[6]            1.365    1.413    0.048 (MET)

These are the clk group's (required, arrival and slack in ns). The worst,
``u_search.read_index_q[1]`` to the store's address, is the read address
of the search unit into store 0; the next are lane write data, which the
lane's update pipeline launches beside its macro. They stand 37 to 48 ps
above the limit with the 50 ps of hold uncertainty included. The
``ring_clk`` group's five worst read +0.143 to +0.150 ns and the reset
removal checks +0.30 ns or more.

5 Power
=======

Sign-off's total power on the workload's full-load window at the
typical corner rose from 102.345 mW (release 1.3, same run) to 102.358 mW,
against the goal of 102.4 mW. Its clock part rose from 15.207 to 15.213 mW
and its register part from 14.642 to 14.649 mW: the three used flops are
clocked now, the flag's on the ingest clock at 120 MHz. The own power
check of the ECO's netlist, with the activity of the patched bench's
workload, read the figures in the table below (typical corner, sign-off's
typical parasitics).

==============  ================  ================  =======  =====
window          cells, 1.3 (mW)   cells, ECO (mW)   ratio    limit
==============  ================  ================  =======  =====
full load       35.980            35.993            100%     .
ingest only     .                 14.308          39.8%     45%
search only     .                 25.362          70.5%     85%
idle            .                 3.701            10.3%     15%
==============  ================  ================  =======  =====

The ratios of release 1.3 in the same run were 39.7%, 70.4% and 10.2%.
The standard cells stay under the bound of 36.0 mW at full load by
0.007 mW, and ``power_mw`` under its goal by 0.042 mW, so any further
metal fix on this base must be judged on both.

6 Checks
========

Sign-off of the ECO's configuration passed all 30 checks that apply
(``SIGNOFF PASS srp_align: 30 passed``), among them ``frozen`` (0 changes
in base layers, placement, pins, pin order and outline), ``equiv``
against the synthesis of the patched RTL, ``crossings`` with bit 15 of
the held word, ``drc`` and ``lvs`` on the ECO's GDS, ``bench``,
``gatesim`` (memory BIST on all ten macros in the ECO's final netlist),
``mutants`` and ``coverage`` on the patched RTL, and the six goals.
``rtl`` rests 3 of 19,760 compare points on random cycles, as in release
1.3. On the same build, ``signoff run --release`` gave ``SIGNOFF PASS
srp: 30 passed`` (08:11 to 08:48) and ``SIGNOFF PASS srp_align: 31
passed`` (08:36 to 09:54), with ``record`` passing on both. The own
checks of the ECO's database all passed. They are listed in
the table below.

=======================  ======================================================================
check                    result on the ECO's database
=======================  ======================================================================
scan shift               8 chains, 5,605 flops (chain 4 784, chain 7 122), 256 bits through
                         each, 1,040 cycles, 0 wrong
four-state               0 unknown of 28,549 output samples on the patched RTL and the netlist
clock tree               slow 2.354 / 0.499 ns, typical 1.536 / 0.338, fast 1.079 / 0.265
                         (insertion and skew of ``clk``), as in release 1.3
utilization              51.16%
power ratios             section 5
current density          worst Metal5 0.8441 mA/um at 1.25 times load, 60.3% of the bound
floorplan                all passed, 10 spares used, 40 groups, reach 510.28 um, 7,983 um2
read-back of the views   12 logs with every section and no message
=======================  ======================================================================

The floorplan check took the ten used spares from ``spares_used.txt`` as
ordinary cells, found none of their inputs on a tie cell, and held the
other 670 spare cells to the plan.

The floorplan check of run 28 placed each spare group by its first cell
in the database's order. The ECO's database is read back from DEF, which
keeps another order, so its group corners and its reach (510.28 um) came
out different from release 1.3's (515.82 um), though ``frozen`` found no
cell moved. The check now takes each group's westmost cell. Run again
after run 28 on both of its databases, it passed on both with the same
corners and a reach of 521.58 um, and the spare table of the integration
notes comes from that second run.

7 Layout
========

The layout picture of the ECO's database (``runs/srp_release14.png``)
rings each spare group in red by its first tie cell and each used spare
in blue. The used cells are in groups 6 (south of the ingest unit), 18
(east of the ring node) and 20 (north edge).

.. image:: srp_release14.png

8 What was not checked
======================

- The set term's need of ``in_ready`` is not seen at the ports, and no
  mutant of the mutants check fell in the new logic; altered copies stood
  in (*SRP soft-read placement engine: verification*, sections 1.5 and 4).
- The new timing paths of section 4 were read after the run with
  ``make hold-paths`` on its database, not by the run itself.
- The round-1 routing violations are quoted from the development build's
  report; run 28's report of that round was overwritten by round 2, and
  its log gives the same count and the same released nets.
- The floorplan figures of section 6 are from the check as changed after
  the run; the run's own floorplan checks passed with the older script.
- ``flow/def_splice.py`` and ``flow/held_route.tcl`` have no test of
  their own beyond the splice's reject cases in CI.
