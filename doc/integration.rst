.. ------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of the block
.. ------------------------------------------------------------------

===========================================
SRP soft-read placement engine: integration
===========================================

1 Block
=======

``srp`` is delivered as one flat hardened block in IHP SG13G2 for the
controller top level. It takes the cell records of the channel read buffer
on its west edge and gives result words to the read-retry sequencer on its
east edge. The ring node and the offset port are on the east edge, and the
clock, the main reset and the test pins on the south edge. The behaviour at
the ports is given in the interface specification (*SRP soft-read placement
engine: interface*), and the architecture in the specification (*SRP
soft-read placement engine: specification*).

Every figure below names the run that produced it. The figure tables are
generated from that run's views, sign-off reports and own checks, and
``make view-tables VIEW_RUN=N`` writes them again for run N. The tables
of this release come from the ECO's views and checks of run 28
(``make view-tables VIEW_RUN=28 VIEWS=build/flow/views_align
VIEW_SIGNOFF=build/signoff/srp_align VIEW_CHECKS=build/checks/align
VIEW_FLOORPLAN=build/flow/checks/floorplan_align.log``).

2 Views
=======

The Makefile writes the hand-off views listed in the table below into
``build/flow/views``. ``make views`` builds them all. Every view is taken
from one routed database, named by ``VIEW_DB`` (by default the post-route
ECO's ``6_final.odb`` of release 1.3), together with the GDS and SPEF that
the flow wrote beside it. The views of release 1.4 come from the database
of the alignment-loss ECO, ``make views
VIEW_DB=build/flow/results/ihp-sg13g2/srp/align/6_final.odb
VIEWS=build/flow/views_align``, which ``make signoff`` runs. Both releases
have the same pins, abstract and outline. None of the views is committed.

============  ====================================  ================  ===================================================
view          files                                 make target       content
============  ====================================  ================  ===================================================
layout        ``srp.gds``                           ``make gds``      layout with the kit's cells and macros
abstract      ``srp.lef``                           ``make lef``      outline, pins, obstructions
timing model  ``srp_slow.lib``, ``srp_typ.lib``,    ``make liberty``  functional mode, one corner each
              ``srp_fast.lib``
netlist       ``srp.v``, ``srp.pg.v``               ``make netlist``  routed netlist with scan, without and with supplies
parasitics    ``srp_slow.spef``, ``srp_typ.spef``,  ``make spef``     one extraction, capacitance scaled per corner
              ``srp_fast.spef``
constraints   ``srp_func.sdc``, ``srp_shift.sdc``,  ``make sdc``      one SDC per mode
              ``srp_mbist.sdc``
============  ====================================  ================  ===================================================

The timing models are written in one session per corner, because with
several corners loaded the fast model takes the slow clock-to-output times.
They carry no driving cell on the clock port, which the model writer would
otherwise add to every arc. The SPEF is extracted once, and its
``*C_UNIT`` line is 1.12 pF at the slow corner, 1 pF at the typical corner
and 0.88 pF at the fast corner, as in sign-off. Fill cells are left out of
both netlists. ``VDD`` and ``VSS`` appear in the timing models as input
pins without arcs.

Each hand-off SDC is written by ``write_sdc`` from the mode's constraints on
the routed block at the slow corner. It holds every budget as a number and
sources no file. Times are in ns and capacitances in pF, the units of the
kit's Liberty. ``make sdc`` refuses a file with a ``source`` command, a call
of the clock-arrival procedures or a path into the installed tools.

``make read-views`` reads the views back as an integrator would. The LEF
and each timing model are linked around one ``srp`` instance in OpenROAD,
which checks that every LEF pin has a Liberty pin and the reverse and times
the port arcs with the clocks on the instance pins. The netlist is then
timed in OpenSTA with each corner's SPEF and each mode's SDC. The target
fails on any error or warning, on a missing report section and on an
unconstrained endpoint.

3 Pins and layers
=================

The cell stream is on the west edge, the offset port and the ring on the
east edge, and ``clk``, ``rst_n`` and the test pins on the south edge.
Pins on the west and east edges are on Metal3, pins on the south edge on
Metal2, and every pin is 0.2 um wide and 0.72 um deep. ``make lef`` checks
the written LEF for these edges and layers and keeps it only if they hold.

.. include:: tables/pins.inc

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
top level reaches every pin from the edge. Nothing is drawn on TopMetal2,
which stays free for the chip's power straps.

The abstract carries no antenna data. Nets across the block edge can
therefore break the antenna rule in the top's GDS while the router's check
passes. The top level must place an ``sg13g2_antennanp`` beside each input
pin of the block and beside each gate that the block drives, before global
routing.

4 Clocks
========

``clk`` runs at 120 MHz (8.333 ns) and ``ring_clk`` at 25 MHz (40 ns),
asynchronous to each other. The specification's limits for the clock tree inside
the block are an insertion delay of 3.0 ns and a skew of 0.6 ns at every
corner, which matches the decoder and sequencer beside the block.

.. include:: tables/clock.inc

The top level must clock its registers at the cell stream and the offset
port at the block's insertion of ``clk``, which the timing model gives as
the clock tree path of the ``clk`` pin, because the port budgets of
section 5 count from that arrival.

5 Port budgets
==============

The port budgets count from the mean clock arrival at the block's
registers, which the hand-off SDC names as a reference pin for each clock.
Inputs are driven by ``sg13g2_buf_2``, the clocks by ``sg13g2_buf_8``, and
outputs drive 20 fF. ``in_ready``,
``out_data`` and ``out_valid`` come straight from registers. The crossings
between ``clk`` and ``ring_clk`` are bounded to one ``clk`` period without
clock latency and have no hold check.

.. include:: tables/budgets.inc

The read-back of run 28 timed the final netlist of release 1.4 with its
extracted parasitics and the hand-off SDC of each mode. It gave sign-off's
worst slacks: setup +0.431 ns at the slow corner in ``func`` and
``mbist``, and hold +0.037 ns at the fast corner in every mode. Sign-off
picks the reference pins of the port budgets at each corner anew, while
the hand-off SDC keeps those of the slow corner. In release 1.2 (run 26)
that left the read-back's worst hold at the fast corner 0.021 ns below
sign-off's, at an input port. In runs 27 and 28 the two worst hold slacks
are equal; the paths behind them were not compared.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, which also
feeds the macros' ``VDDARRAY!``. Each rail has five taps on TopMetal1,
alternating between the north and south edges, where the chip's TopMetal2
straps must land. The block draws nothing on TopMetal2.

At full load, typical corner, the block drew 102.4 mW in sign-off's power
check of run 28 (release 1.4): 36.0 mW in its standard cells and 66.3 mW
in the macros, an estimate from the SRAM's Liberty model. The own power
check of the same run gave 3.70 mW for the standard cells at idle with
the clocks running, and 14.31 mW and 25.36 mW with only ingest or only
search running.

.. include:: tables/taps.inc

The specification's limit for the static drop inside the block is 2% of the
supply at 1.25 times full load, which is 1.6% at full load, the figure that
sign-off judges. The top level's own share of the drop must be budgeted on
top of it.

.. include:: tables/drop.inc

7 Reset
=======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asserted asynchronously, at any time, and the block
releases each through its own synchronizers. Power-up follows these steps.

1. Start ``clk`` and ``ring_clk`` and keep them running.
2. Hold ``rst_n`` and ``ring_rst_n`` low for at least 160 ns each.
3. Release both, in either order. Keep ``ring_capture``, ``ring_shift`` and
   ``ring_update`` low for the first two ``ring_clk`` edges after
   ``ring_rst_n`` rises.
4. Write the setup word through the ring (section 8), or leave the defaults.
   A word with ``bist_run`` set is dropped if its update comes too soon
   after ``rst_n`` rises (interface specification, section 9.3).
5. Wait for ``in_ready``. The next accepted beat must be the first beat of
   a slice.

After ``rst_n`` is released the block clears its eight lanes (480 cycles)
and asks the ring for a setup transfer. ``in_ready`` rises when both are
done, at most 520 cycles of ``clk`` after the later release, which is
4.33 us, unless a BIST request lands before that. Section 9 then applies. A
ring reset alone leaves the ``clk`` domain running and gives the engine the
default setup from the next slice whose search starts after the transfer.

.. include:: tables/bench.inc

8 Ring
======

The block is one 32-bit node of the controller's register ring, on
``ring_clk``. ``ring_in`` and ``ring_out`` are chained with the other nodes,
and ``ring_shift``, ``ring_capture`` and ``ring_update`` are shared by all
nodes. The node is shifted least significant bit first, and ``ring_out`` is
bit 0 of the node register.

One access reads the status word and writes the setup word in the same
pass.

1. Assert ``ring_capture`` for one cycle to load the status word.
2. Assert ``ring_shift`` for 32 cycles. The status word leaves on
   ``ring_out`` while the setup word enters on ``ring_in``, bit 0 first.
3. Assert ``ring_update`` for one cycle to copy the node into the setup
   register.

The setup word holds the acceptance threshold in bits 15:0 (default 0x0400),
``bist_run`` in bit 16 and ``pick_limit`` in bits 18:17 (default 0, four
picks a valley; 1 to 3 limit each valley to that many accepted picks).
Release 1.1 has no ``pick_limit`` and ignores bits 18:17; releases 1.2 and
1.3 keep the same setup word. Bits 31:19 are reserved and must be written as
zero. The fields of both words, how soon a written word reaches the ``clk``
domain and how soon the status word follows the ``clk`` domain are given in
the interface specification, sections 6.2 and 6.3.

Release 1.4 gives bit 15 of the status word a meaning. ``align_lost`` is
set when the block accepts a beat whose ``first`` bit is set inside an
open slice (beat counts 1 to 4,095), and only ``rst_n`` clears it. The
marked beat is still counted as an ordinary beat of that slice, so the
slice's result words are those of the beats as delivered, and the
sequencer should treat the slice, and the read behind it, as suspect. A
ring reset alone does not clear the flag. Releases 1.1 to 1.3 read bit 15
as zero, so a sequencer that compares the whole status word with a fixed
value (for example 0x0000000b after BIST, section 9) must mask bit 15 or
act on it.

9 Memory BIST
=============

Memory BIST runs March C- on all ten macros through their BIST ports. It is
requested through the ring and needs no test pin.

1. Write a setup word with ``bist_run`` set and the threshold in use.
2. The source completes the open slice, if one is open. The block then
   holds ``in_ready`` low until every result word has been accepted, so
   ``out_ready`` must be given.
3. Read the status word until ``bist_done`` is set and ``bist_busy`` is
   clear. The test itself takes at most 8,000 cycles of ``clk``.
4. Read the result. The lanes are cleared again, ``in_ready`` rises, and
   the next beat must be the first beat of a slice.

``bist_run`` acts once and is cleared by the ring node, so a second test
needs a new write with the bit set. The memory contents are lost.

A reset can drop a request whose transfer has not landed (interface
specification, section 9.3). The sequencer sees this as ``bist_busy`` clear
in a status word captured at least 24 cycles of ``ring_clk`` after the
update, and after ``ring_rst_n`` rises if that is later (12 cycles for the
transfer and 12 for the status word), and then writes the request again. A
request that was taken keeps ``bist_busy`` set for much longer than that,
because the March C- test alone makes ten accesses to each of the 512 words
of a macro, more than 5,000 cycles of ``clk``.

The result bits of the status word are listed in the table below.

=======  =============  ===========================================================
bits     field          meaning
=======  =============  ===========================================================
2        ``bist_busy``  BIST requested and not finished
3        ``bist_done``  a BIST has finished since ``rst_n``
4        ``bist_fail``  the last BIST found a fault
12:5     ``fail_map``   bit 5 + m: lane macro m failed (``g_lane[m]``, m = 0 to 7)
14:13    ``fail_map``   bit 13 + s: store macro s failed (``g_store[s]``, s = 0 and 1)
=======  =============  ===========================================================

After a passing test on an idle block the status word reads 0x0000000b
(``setup_valid``, ``running`` and ``bist_done``), as in the bench figures
of section 7. Memory BIST passed on all
ten macros in the final netlists of run 28 (releases 1.3 and 1.4) in
sign-off's gate-level simulation.

10 Scan
=======

Scan test uses eight chains from ``scan_in[k]`` to ``scan_out[k]``, all on
the south edge. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``ring_clk`` flops, so no chain changes clock and no lockup latch is
needed. Both clocks shift at 25 MHz (40 ns).

.. include:: tables/scan.inc

``test_mode`` is static. It is held high for the whole test, where it
bypasses the reset synchronizers, and low in functional operation.
``scan_en`` high selects shift and also opens every clock gate through its
test enable, and ``scan_en`` low selects capture. One load takes as many
cycles as the longest chain. The ``shift`` mode times both clocks at 40 ns
with ``scan_en`` free, so capture cycles at the shift clock are timed as
well. The own scan check of run 28 shifted 256 bits through every chain of
the routed netlist of release 1.4 at 40 ns without an error (1,040
cycles). Release 1.4 adds two flops to chain 4 and one to chain 7
(specification, section 6.5).

11 Spare cells
==============

The block carries 40 spare groups for a fix in metal only (specification,
section 6.4). Each group holds three ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, two ``sg13g2_o21ai_1``, one
``sg13g2_a21oi_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_4`` and one
``sg13g2_sdfrbpq_1``, named ``spare_G_nand2_0`` and so on for group G.
Every input is tied low through the group's four ``sg13g2_tielo`` cells
(``spare_G_tie_0`` to ``_3``, nets ``spare_G_low_0`` to ``_3``), so the
flop is held in reset with its clock low, and every output is open. A fix
disconnects the inputs that it uses from the tie nets and routes them and
the outputs in metal. The cells are fixed and marked do not touch, and the
flop is on no scan chain, so a fix that uses it as a register adds it to
the shift test of the fix.

Release 1.4 uses ten of the 680 spare cells, in groups 6, 18 and 20 (the
flops of all three, four gates of group 6 and three of group 18), for the
alignment-loss flag (specification, section 6.5). The other 37 groups are
complete and unused, and groups 6, 18 and 20 keep their unused gates and
their buffer. The used cells are listed in ``spares_used.txt`` beside the
ECO's database.

.. include:: tables/spares.inc
