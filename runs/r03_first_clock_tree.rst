.. ------------------------------------------------------------------
.. r03_first_clock_tree.rst
.. First clock tree and global route
.. ------------------------------------------------------------------

========================================
Run 3: first clock tree and global route
========================================

1 Result
========

The first run past placement stitched the eight scan chains, built the
clock tree with the flow's tree builder, repaired timing at the slow and
fast corners, and reached global route. The scripts were those of commit
640c7cb while they were still being written, so a rerun may differ in
detail. The figures below come from the flow's logs and from the project's
own checks run on ``4_cts.odb``, with wires estimated from placement.

Timing repair after the tree in the second of the two runs (run 4 of the
table), from ``4_1_cts.log``; the first run ended the tree stage at
-1.32 ns and -7.16 ns TNS:

::

    worst slack max -1.72          (before repair)
    [INFO RSZ-0046] Found 1010 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 928 hold buffers.
    worst slack max -0.70          (after repair)
    worst slack min 0.10

Global route had no overflow, and antenna repair cleared every violation:

::

    Total          2285801        354379           15.50%             0 /  0 /  0
    [INFO GRT-0015] Inserted 40 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

Clock insertion and skew over every flop and macro clock pin of ``clk``
(``make -f scripts/own.mk clock-tree``) are given in the table below.

=========  ==============  =========  ===========
corner     insertion (ns)  skew (ns)  limit
=========  ==============  =========  ===========
slow       4.494           0.943      3.0 / 0.6
typical    3.040           0.629      3.0 / 0.6
fast       2.241           0.481      3.0 / 0.6
=========  ==============  =========  ===========

Every macro clock arrived at least 0.171 ns before the clock of its read
register, so that rule held.

Standard-cell power of the four windows of the ``workload`` run on the same
database, propagated clocks, no extracted parasitics
(``make -f scripts/own.mk power-ratios`` with the database set by hand), is
given in the table below.

============  ============  ==============  ========
window        power         of full load    limit
============  ============  ==============  ========
full load     53.6 mW       100%            .
ingest only   .             53.2%           45%
search only   .             58.7%           85%
idle          .             11.7%           15%
============  ============  ==============  ========

The clock network takes 27.0 mW of the 53.6 mW at full load.

The scan shift simulation passed on all eight chains (7 x 846 ``clk``
flops and 117 ``ring_clk`` flops, 256 bits a chain, no error). The
four-state simulation of this netlist found ``scan_out`` unknown after
reset, because most chains end on flops without reset.

2 Diagnosis
===========

The tree misses both clock limits at the slow corner, and the cause is
structural. The search clock passes three clock gates in series (the unit
gate ``u_search_gate``, then the column gate, then the candidate-register
gate), where the specification counts two levels, and the tree builder
gives each gate output its own tree of up to seven buffers. With its
balancing buffers removed, the deepest branch alone arrives at 4.35 ns.
Each ``sg13g2_slgcp_1`` adds 0.40 to 0.66 ns because it drives long wires.
Larger buffer spacing and clusters, balancing by levels, copies of each
gate beside its sinks, gates moved to their sinks and clock wires estimated
on Metal4 all left the insertion above 4.2 ns. The fix needs one gate level
fewer in the search side of the RTL, or a placed trunk with its own
balancing, and the specification's trunk up the channel is not built yet. Moving
each SRAM clock pin up to the first buffer below its gate made nine of ten
macros clock before their read registers, but widened the skew to 1.28 ns.

A second rerun of global route (with repair once after the tree) reached
-0.23 ns and -0.40 ns TNS, with -0.13 ns of hold at the fast corner on
``in_data`` into the ingest register. The worst setup path after the tree
is the enable of the lane clock gate ``u_gate_lanes`` (an eight-input OR
of lane busy bits through a ``nand4_1`` of 1.92 ns). ``scan_en`` drives all
6,039 scan-enable pins unbuffered, because the flow holds it at 0, which
gave 6,114 slew violations at global route. A flow SDC that left
``scan_en`` free broke timing, since its 20 ns budget on ``ring_clk`` meets
the 8.333 ns bound between the clocks, so it was reverted.

The ingest side draws too much: with four columns the search side is small,
so ingest only reaches 53% of full load against 45%. The shared part,
estimated from the three ratios, is about 12%. The next steps are the
designed trunk, gating of the lane clocks when a lane has nothing to do,
and a measurement of the split by unit before any RTL change.

Scan chains must end on flops with a reset, so that ``scan_out`` is known
after reset in functional mode.

3 Not checked
=============

Detailed routing, extraction, the full sign-off run, IR drop and current
density were not run. The power figures rest on the typical SRAM and cell
models and on estimated wires, and are estimates.
