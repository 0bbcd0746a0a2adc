.. ------------------------------------------------------------------
.. specification.rst
.. Architecture, floorplan, clocking and budgets
.. ------------------------------------------------------------------

=============================================
SRP soft-read placement engine: specification
=============================================

1 Design
========

The engine sits in a QLC flash controller and serves its four flash channels.
After the first multi-read of a wordline it builds a two-class histogram of
the threshold-voltage sweep, finds where the valleys lie, and picks the next
soft-read strobes by mutual-information gain, up to four a valley or fewer
when the setup word sets a pick limit. The ports, the record and word
formats, the search arithmetic and every outcome seen from outside are given
in the interface specification (*SRP soft-read placement engine: interface*).
This document gives the architecture, the floorplan, the clocking and the
budgets.

The block is one flat hardened block ``srp`` in IHP SG13G2, about 31,000
placed instances plus ten SRAM macros, clocked at 120 MHz (8.333 ns) at the
slow corner (1.08 V, 125 C). Sign-off has one level, ``srp``.

2 Data flow
===========

A slice of 32,768 cells arrives as 4,096 beats of eight records. Ingest takes
4,096 cycles and the merge 480 cycles (one per bin of 15 valleys of 32 bins),
so a new slice starts every 4,576 cycles. The search of slice N reads its
merged store while slice N+1 is ingested. At the four columns of this
implementation it takes at most 4,170 cycles (15 valleys of a 34-cycle
load and four picks of at most 61 cycles), so it always ends inside one slice
period. The bench case with four accepted picks in every valley measures
3,942 search cycles, since later picks have fewer candidates.

The units are listed in data-flow order in the table below.

=====================  =================================  =====================================================
unit                   module                             function
=====================  =================================  =====================================================
ingest                 ``srp_ingest``                     skid buffer, beat count, first-beat alignment
histogram lane x8      ``srp_lane``                       read-modify-write of one record a cycle
merge                  ``srp_merge``                      sum of eight lanes, prefix sums, lane clear
stores x2              ``srp_sram_1p``                    cumulative counts of one slice, ping-pong
control                ``srp_control``                    slice sequencing, clear pass, BIST drain, status
log-table array        ``srp_array``, ``srp_column``      n log n units scoring candidate boundaries
search controller      ``srp_search``                     valley register file, regions, picks, argmax
output                 ``srp_output``                     result queue and offset port
ring node              ``srp_ring``                       register ring, setup and status crossings
memory BIST            ``srp_mbist``                      March C- on all ten macros
wrappers               ``srp_sram_2p``, ``srp_sram_1p``,  macros, clock gates, synchronizers
                       ``srp_clock_gate``, ``srp_sync``,
                       ``srp_reset_sync``
=====================  =================================  =====================================================

2.1 Lane
--------

Each lane word holds the class-0 count in bits 15:0 and the class-1 count in
bits 31:16, at address valley x 32 + bin. Port B reads and port A writes. The
macro has no conflict handling, and its read data arrives 6.56 to 6.65 ns
after the clock at the slow corner (about 6.96 ns with the 5% derate), so the
read data goes straight into a register beside the B_DOUT pins.

The lane pipeline has three stages, each a register. An operation is a
record (one outside every valley is none), or a merge or clear read. One
that is presented in cycle m is in L0 in cycle m + 1, where its address
drives port B, the macro reads on the edge that ends m + 1, L1 captures the
word in the register beside B_DOUT on the edge that ends m + 2, and L2 forms
the new word in m + 3 and writes it through port A on the edge that ends
m + 3. Port A's data setup is negative (-0.9 ns at the slow corner, -0.3 ns
at the fast one) and its hold 1.0 ns at the slow corner (0.4 ns at the fast
one), so the word is driven to A_DIN from the L2 logic without a write
register. A merge read's sum is held in the merge capture register in
m + 4. Records and merge reads take the same path, so they reach the macro
in the order in which they were presented.

The hazards are counted in pipeline slots, not in operations. While
operation k is in L0, the slot in L1 is called k - 1 and the slot in L2
k - 2, and an empty slot matches nothing. The read of k misses the write
of the operation in slot k - 1 and meets the write of the one in slot
k - 2 on its own edge, where the macro gives no defined data. It sees every
older write. The table below gives how L2 forms each half h of the word of
k (h = 0 for bits 15:0, 1 for bits 31:16).

==========================================================  ================================================
case                                                        value of half h in L2
==========================================================  ================================================
slot k - 2 holds no operation of the same address           base = read word, half h
slot k - 2 holds one of the same address                    base = word that it wrote, half h
slot k - 1 holds a merge or clear read of the same address  sum = 0
otherwise                                                   sum = base + (1 if slot k - 1 holds a record of
                                                            the same address and class h, else 0)
record k of class h                                         written half h = sum + 1, other half = sum
merge or clear read k                                       merge data = sum, written word = 0
==========================================================  ================================================

The compares use the stage registers and their valid bits. In the cycle in
which k is in L0 and slot k - 2 in L2, ``l0_address`` is compared with
``l2_address``, and on a match the enable of the collision register of the
cycle's parity is raised in that cycle, so that the register captures the
word that slot k - 2 writes on the edge that ends it. The match flag is
registered and travels with k to L2, where the register of the same parity
gives the base. Two registers are needed because back-to-back updates of
one bin match in every cycle, and each word is held for two cycles. The
collision registers are clocked only on a match, through their own clock
gates, and take their input ahead of any hold buffer on A_DIN. The second
compare, of ``l1_address`` with ``l2_address`` in the cycle in which k is in
L1, gives the registered k - 1 flags (same-address record of class 0, of
class 1, or a clear). The only loop is the collision register through the
base select, the add and the clear select back to that register, on a run
of one bin. It has no compare, so the update of a lane is a select and a
16-bit add of 0 to 2 after the read register, and a lane count stays at or
below 4,096.

The stage valid bits and the parity flop are reset by ``rst_n``. The
match and k - 1 flags are not, since each is formed from the valid bits and
is loaded on every lane clock edge on which an operation moves towards L2.
The stage addresses, the read register and the collision registers are not
reset either, since they are used only under a valid bit or a flag. The lane gate is enabled by an operation in any stage and by
``clock_hold``, which ``srp_control`` raises through reset, the clear pass
and BIST, and the macro clock and the read register stay under that gate.
Only the stage registers, the compare flags and the 32-bit read register are
clocked in every cycle of ingest, about 74 flops a lane. The collision
registers hold a whole word, because the operation in slot k - 2 may have
another class than k, and the half that it did not change must still be
known on the edge on which the macro gives no data.

A merge read is the same pipeline operation as a record, with zero as the
written value, so merge reads see every update and clears use the same port A
slot. Ingest of the next slice can therefore start in the cycle after the
last merge read. Nothing else zeroes a lane, so after ``rst_n`` is released
and after memory BIST the lanes run one clear pass of 480 zero writes with
``in_ready`` low and no store write.

2.2 Merge and stores
--------------------

Each cycle the merge reads bin i of all eight lanes, adds them in a pipelined
tree (four lanes per channel, then the two channels), keeps a running sum
that restarts at bin 0 of each valley, and writes the inclusive cumulative
counts (bins 0 to i of the valley) at address v x 32 + i of the store that
the search is not reading. A cumulative count stays at or below 32,768, so
16 bits suffice. Slice s uses store s mod 2.

2.3 Array and search
--------------------

For valley v the search first loads the 32 store words of the valley into a
valley register file, one read a cycle. A valley needs 33 prefix values: the
count below boundary b (1 to 31) is word b - 1, the count below bin 0 is zero
without a read, and word 31 is the valley total. Each region keeps the counts
at its two bounds and its own entropy term h in registers. The entropy term
of the whole valley is computed during the load, and a winning candidate's
left and right terms become the terms of its two new regions.

Each column computes one f(n) a cycle (leading-one detect, 128-entry log
table, multiply, accumulate), so a candidate takes six cycles in a column,
and candidates issue from the register file at COLUMNS/6 a cycle. A pick
issues up to 31 candidates and ends at most 14 cycles after the last one
issues (n log n pipeline, argmax, threshold compare, region update). A pick
therefore takes at most 45 cycles at six columns and 61 at four, with no
spare stage.

Results leave the columns in boundary order, at most one per issue slot a
cycle, so the argmax is a registered select of the finished column followed
by one running best. A later result replaces the best only when its gain is
strictly larger, which gives the lowest-boundary tie rule. A tree of
per-column bests across the columns would need about 17 cycles of tail and
was not used. The region broadcast is registered and replicated per column.

The gain and entropy sums are kept in 30 and 28 bits. L(n) never decreases,
so h(a, b) is never negative, and an exhaustive check of every a + b up to
32,768 gave h below 2^28. The sums may wrap inside those widths and still end
exact.

``COLUMNS`` (4 to 8) sets the size of the array. Above six columns the
register file issues two candidates in some cycles, so every column does
work. No column is added that does not shorten the search. The first
synthesis gave about 3,200 cells a column and 49,200 cells in all at six
columns (ABC buffers included), far above 31,000 placed instances, so
``COLUMNS`` is 4, the nearest setting.

When the search of a slice starts, it copies the threshold and the pick
limit of the active setup together into ``threshold_q`` and
``pick_limit_q``, which serve all 15 valleys of the slice. A pick is the
last of its valley when it is rejected or when ``pick_q == pick_limit_q -
1``. The compare is two bits wide and wraps, so a limit field of 0 gives a
last pick of 3, four picks a valley. It feeds the split decision and
``last_valley`` of the result word, so a limited valley ends on its last
accepted pick with ``last_valley`` set and gives no terminator. The
registers that carry the limit from the ring to the search are given in
section 4.2.

2.4 Output
----------

Every accepted pick, and the terminator of a valley that ends on the
threshold, is one result word through a queue to the offset port. A full
queue stops the search, and a search that has not released its store stops
the merge of the slice after next, which holds ``in_ready`` low. Nothing is
dropped.

3 Memories
==========

The ten macros and their use are listed in the table below.

=========  ==================================  =================  ==========================================
instances  macro                               size (um)          use
=========  ==================================  =================  ==========================================
8          RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77    lane histograms, port A write, port B read
2          RM_IHPSG13_1P_512x32_c2_bm_bist     416.64 x 191.34    cumulative stores
=========  ==================================  =================  ==========================================

Every port's MEN is high only in a cycle in which that port reads or writes,
and an assertion in each wrapper holds this. A_DLY and B_DLY are tied to 1.
In functional mode every BIST_EN is 0 and the BIST inputs are held, with
BIST_MEN low. The macro datasheet allows no access in the cycle before and
the cycle after a BIST_EN change, so ``srp_mbist`` waits a quiet cycle on
each side of the change once the engine is drained, and the wrapper asserts
the rule. The BIST clock pin of each port is on the same net as its
functional clock pin, so the tree has 18 macro clock nets (36 pins) beside
the flops. All pins lie on the bottom edge of each macro, so each macro is
turned to face its logic.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed in the table below.

============  ==========  ================================================
clock         period      source
============  ==========  ================================================
``clk``       8.333 ns    port ``clk``, south edge
``ring_clk``  40 ns       port ``ring_clk``, east edge, asynchronous
============  ==========  ================================================

Gating is hierarchical, with two levels at most on any path. Each unit has
its own gate, and below it are gates per lane, per column, per valley
register word and per pipeline stage. A column's candidate register is
gated beside the column gate and not below it, since a third gate in series
set the insertion delay of the first tree (4.49 ns). In the same way the
two collision registers and the merge capture register of a lane are gated
beside the lane gate. Every gate is an
``sg13g2_slgcp_1`` behind ``srp_clock_gate`` with its test enable on
``scan_en``. The lane-region gate is enabled by a record beat, a merge read
or the clear pass, and for six cycles after the last of them, which covers
the lane pipeline. Its enable comes from three flops in ``srp_control``.

4.2 Crossings
-------------

The ring carries setup from ``ring_clk`` to ``clk`` as a held bus qualified
by a synchronized request toggle, with a synchronized acknowledge back. The
status goes from ``clk`` to ``ring_clk`` as a periodic held snapshot with the
same handshake. Every crossing is a synchronizer, a reset synchronizer, or
data qualified by one of them.

The held setup bus (threshold, ``pick_limit``, ``bist_run`` and valid) has
no reset, so ``ring_rst_n`` cannot tear a word that ``clk`` is capturing.
Its valid and ``bist_run`` bits have no asynchronous reset either. They are
cleared on every ``ring_clk`` edge while the node is in reset and on the
first edge after it leaves reset, which is the third after ``ring_rst_n``
rises, unless an update arrives on that edge. A transfer with the valid bit
clear gives the defaults. A capture that is already strobed when the ring
reset asserts ends at most four ``clk`` periods (33.3 ns) after the request
toggle, before the next ``ring_clk`` edge at 40 ns, so no change of the held
word meets it. This holds only while four ``clk`` periods are shorter than
one ``ring_clk`` period. A setup-needed flag in the ``clk`` domain is set
only by ``rst_n`` and cleared only by a landed transfer. The ring side sends
a transfer whenever it sees the flag, after every update and after its own
reset, so a ring reset during the request after ``rst_n`` cannot leave the
engine waiting.

The pick limit takes the path of the threshold. Its registers are listed
in the table below, and each is a scan flop on a chain of its own clock
(section 4.4). The ring node's bits have no reset, like the rest of the
held bus, and the engine gets the default 0 through the valid bit: the
bridge loads limit 0 from a word whose valid bit is clear. The bridge's
and the search's bits are reset to 0 by ``rst_n``.

==================================  =====  ========================  ===================================
register                            bits   clock                     loaded
==================================  =====  ========================  ===================================
``u_ring.u_node.pick_limit_q``      2      ``ring_clk``              with ``threshold_q`` (held bus)
``u_ring.u_node.pending_data_q``    18:17  ``ring_clk``              with the pending word
``u_ring.u_bridge.pick_limit_q``    2      setup gate of ``clk``     with the active threshold
``u_search.pick_limit_q``           2      search gate of ``clk``    when the search of a slice starts
==================================  =====  ========================  ===================================

The held bits cross to ``clk`` as part of the held setup bus. The setup
gate captures them into the bridge with the threshold, on the same
synchronized request toggle, so the threshold and the limit of one word
land on the same edge, and the search copies both on one edge when the
search of a slice starts (section 2.3).

4.2.1 Reset assertion at the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every reset asserts at once and is released on its clock. A flop that stays
out of a reset while part of its input cone is cleared by it therefore sees
an asynchronous change when that reset asserts. In the ring this happens at
five places.

- The setup capture strobe ``take_q`` in ``srp_ring_bridge`` is reset by
  ``rst_n`` only. Its input is the exclusive-or of the request synchronizer
  and its delay flop, which are also cleared by ``ring_rst_n`` through
  ``u_ring_reset_clk``. A ring reset that asserts in the ``clk`` cycle in
  which a request toggle is detected, or while both flops hold 1 (a glitch),
  can leave the strobe metastable. The strobe drives the enable latch of the
  setup clock gate and ``setup_landed``.
- The status capture strobe ``status_take_q`` in ``srp_ring_node`` is reset
  by ``rst_n`` only, through ``u_main_reset``, while its synchronizer and
  delay flop are also cleared by ``ring_rst_n`` through ``u_ring_reset``. The
  strobe selects the load of the 32 ``status_q`` flops.
- The setup register, pending register and send flag of the ring node are
  not reset by ``rst_n``, but the transfer state that they depend on is
  (launch and request flops, acknowledge and landed synchronizers,
  ``ready_q``). When ``rst_n`` asserts at the ``ring_clk`` edge of an update
  made during a transfer, or of the load of a pending word, each bit of the
  setup register can take the old or the new word, so a new threshold can
  pair with an old pick limit.
- The ring register is not reset by ``rst_n`` but loads ``status_q``, which
  is. A ``ring_capture`` at the edge where ``rst_n`` asserts can load a mix
  of the last status word and zero.
- The enable of the status clock gate is cleared by either reset, so the
  status hold register can be left torn. It is renewed before the next
  request toggle, and the ring never takes the torn word.

A strobe that resolves to either value is harmless, because the held word
is whole. If the setup strobe is still unresolved when the gate latch
closes, the setup registers can take a word that mixes the active setup and
the held one. The ring reset that caused it is always followed by a new
transfer, which lands within 8 ``ring_clk`` cycles of the release with the
defaults or a newer update. Only a search that starts in between runs on
the mixed threshold and pick limit. A late status strobe mixes two
snapshots in one status word until the next snapshot. A mixed ring register
gives one wrong status read. A torn setup register in the ring node does not
recover by itself. It is sent after ``rst_n`` as a valid word and stays
until the next update.

The mean time between failures of a strobe is

    MTBF = exp(t_r / tau) / (T_w x f_clock x f_reset),

with t_r the settling time, which is the slow-corner setup slack of the
strobe's worst path in sign-off (the period less clock-to-output, setup,
0.25 ns uncertainty, and the clock skew and derate to the next stage). The
kit's Liberty and documents give no metastability data, so the resolution
window T_w and the time constant tau are assumed values for an sg13g2 flop
at the slow corner, chosen on the high side. A reset is expected once per power-up or error
recovery, and one a second is used as a bound. The figures are given in the
table below.

======================================  ================  ================  ===========
figure                                  setup strobe      status strobe     source
======================================  ================  ================  ===========
clock of the strobe                     ``clk``           ``ring_clk``      RTL
f_clock                                 120 MHz           25 MHz            clock table
reset that makes the event              ``ring_rst_n``    ``ring_rst_n``    RTL
f_reset                                 1 /s              1 /s              assumed
T_w                                     100 ps            100 ps            assumed
tau                                     50 ps             50 ps             assumed
clock-to-output of the strobe           0.44 ns           0.42 ns           STA
setup of the next stage                 0.26 ns (gate)    0.37 ns           STA
t_r                                     6.62 ns           37.29 ns          STA
resets in the window, T_w x f_clock     1.2%              0.25%             derived
events, T_w x f_clock x f_reset         0.012 /s          0.0025 /s         derived
MTBF                                    3 x 10^59 s       above 10^300 s    derived
tau for an MTBF of 10 years             0.44 ns           2.7 ns            derived
======================================  ================  ================  ===========

The torn setup register of the ring node needs no metastability. Its odds
are the tear window (taken as 0.5 ns) over the ``ring_clk`` period, about
1.25% of the ``rst_n`` assertions that meet such an update or load. A write
through the ring takes 33 ``ring_clk`` cycles and a transfer at most 8, so
an update meets a transfer only within 8 cycles of a reset release or of
the clear that follows a BIST request. Even without that condition, one
uncoordinated update and one ``rst_n`` a second give a rate below
1.25% x 40 ns x 1 /s x 1 /s, or 5 x 10^-10 /s (an MTBF above 60 years).
The RTL is not changed for these cases, since the strobes' MTBF lies far
beyond any product life and the torn word needs an update that meets both
a transfer and the assertion of ``rst_n``.

4.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through its own reset
synchronizer, and each domain also sees the other's reset through a reset
synchronizer and clears its half of every handshake. With ``test_mode`` high
the synchronizers are bypassed. The minimum lengths and the outcome of each
reset are given in the interface specification, section 9.

4.4 Modes
---------

The timing modes are listed in the table below.

=========  ==========  ============  ===================================================  ================
mode       ``clk``     ``ring_clk``  held                                                 purpose
=========  ==========  ============  ===================================================  ================
``func``   8.333 ns    40 ns         ``test_mode`` = 0, ``scan_en`` = 0                   normal operation
``shift``  40 ns       40 ns         ``test_mode`` = 1, ``scan_en`` free and timed        scan shift
``mbist``  8.333 ns    40 ns         ``test_mode`` = 0, ``scan_en`` = 0, BIST mode = 1    memory BIST
=========  ==========  ============  ===================================================  ================

The BIST mode register in ``srp_mbist`` holds ``in_ready`` low, gates the
functional MEN and drives every BIST_EN, so ``mbist`` is set by case analysis
on that register and not on the macro pins, which carry no arc that depends
on them. In ``shift`` only ``test_mode`` is held, so the ``scan_en`` net to
every SE and TE pin is timed and repaired for hold.

Scan is inserted after synthesis. There are eight chains, ``scan_in[7:0]``
to ``scan_out[7:0]``. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``ring_clk`` flops, so no chain changes clock and no lockup latch is needed.
No chain ends on the first stage of a synchronizer.

5 Port budgets
==============

The budgets of each interface are given in the table below. They count from
the mean clock arrival at the registers.

================  ===========================================  ========  ==============================
interface         ports                                        edge      budget
================  ===========================================  ========  ==============================
clock, reset      ``clk``, ``rst_n``                           south     asynchronous reset
cell stream       ``in_data``, ``in_valid``, ``in_ready``      west      input 3.7 ns, output 3.7 ns
offset port       ``out_data``, ``out_valid``, ``out_ready``   east      output 3.3 ns, input 3.3 ns
ring              ``ring_*``                                   east      20 ns of 40 ns
test              ``test_mode``, ``scan_en``, ``scan_*``       south     20 ns of 40 ns in ``shift``
================  ===========================================  ========  ==============================

Every other port in any mode has 50% of its clock's period. Inputs are driven
by ``sg13g2_buf_2`` (clocks by ``sg13g2_buf_8``) and outputs drive 20 fF.
``in_ready``, ``out_data`` and ``out_valid`` come straight from registers.

6 Floorplan
===========

6.1 Outline
-----------

Utilization is (standard-cell area + macro area) / core area, counted on the
routed database without fill. The macros take 1,364,642 um2. At about
0.67 mm2 of cells the core is 3.9 mm2 at 52%, about 2,500 x 1,560 um at
1.6:1. The outline is fixed at RTL freeze from the cell area measured after
the first full pass.

6.2 Regions
-----------

Data flows west to east. The eight lane macros stand in two columns of four
rows in the western lane region, about 1,650 um wide: two macros of 685.49 um
with their halos, and the ingest strip along the west edge. The rows are
listed from north to south in the table below.

=====  ===========  ==============  ===========  ===========================
row    lanes        orientation     pins face    place
=====  ===========  ==============  ===========  ===========================
N1     0, 1         R0              south        flush with the north edge
N2     2, 3         MX              north        below N1, across channel N
S2     4, 5         R0              south        above S1, across channel S
S1     6, 7         MX              north        flush with the south edge
=====  ===========  ==============  ===========  ===========================

Channel N holds the logic of lanes 0 to 3 and channel S that of lanes 4 to
7. The corridor between N2 and S2 carries the ingest fanout and the merge
tree. Channels are at least 40 um wide plus halos.

The eastern region, about 850 um wide, holds store 0 flush with the north
edge (R0) and store 1 flush with the south edge (MX), with the array and the
search between them and the output queue and ring node along the east edge.
Macros stay on the manufacturing grid in R0 or MX. Macros, pins, grid and
clock trunk are placed by scripts that find objects by query.

6.3 Pins
--------

The cell stream is on the west edge, the offset port and the ring on the east
edge, and the test pins on the south edge. ``clk`` and ``rst_n`` enter on the
south edge in the gap between the lane region and store 1, since a lane macro
covers the middle of that edge.

6.4 Spare cells
---------------

The block carries spare cells so that a later fix can be made in metal
only. A spare group holds the cells listed in the table below, the kinds
that the pick-limit change of release 1.2 used (8 flops and 35 gates, most
of them ``nand2``, ``o21ai``, ``nor2`` and ``inv``), a buffer for a long
net and a scan flop for a new register. Every input is tied low through
``sg13g2_tielo`` cells, at most eight inputs a tie cell, so the flop is
held in reset with its clock low, and every output is left open.

==========================  =====  ==================
cell                        count  name in the group
==========================  =====  ==================
``sg13g2_nand2_1``          3      ``nand2_0`` to ``_2``
``sg13g2_nor2_1``           2      ``nor2_0``, ``nor2_1``
``sg13g2_inv_1``            2      ``inv_0``, ``inv_1``
``sg13g2_o21ai_1``          2      ``o21ai_0``, ``o21ai_1``
``sg13g2_a21oi_1``          1      ``a21oi_0``
``sg13g2_mux2_1``           1      ``mux2_0``
``sg13g2_buf_4``            1      ``buf_0``
``sg13g2_sdfrbpq_1``        1      ``flop_0``
``sg13g2_tielo``            4      ``tie_0`` to ``_3``
==========================  =====  ==================

A group takes about 200 um2 and 53 um of one row. There are 40 groups,
7,983 um2 in all or about 1% of the standard-cell area: the change of
release 1.2 would have used the flop of each of 8 groups and fewer than
half of their gates. Cells are named ``spare_G_NAME`` (group G, 0 to 39),
so ``get_cells spare_*`` finds them. They are placed before global
placement, after the macros, rows and grid, so the placer works around
them. The groups are spread by farthest point: each goes to the free row
spot that lies farthest from the groups placed so far, on every fourth row
and clear of the macro keep-outs and of the placement blockages of the
clock trunk and the channel mouths. Every point of every row then lies
within about 310 um of a group, counted east-west plus north-south, except
the 45 um rows beside the clock trunk's blockage, which are too narrow for
a group and lie up to 522 um from one. The spare cells are placed fixed
and marked do not touch, so placement, repair, resizing and the post-route
ECO leave them as they are. They add about 0.19 points of utilization,
which is counted with them (section 6.1).

The checks see the spare cells as follows. Synthesis does not have them,
so ``equiv`` and ``rtl`` meet cells whose outputs drive nothing; the
spare flop is a register without loads, which neither compare point
reaches. ``structure`` sees tie cells driving inputs and open outputs,
which it does not list as a fault in the functional netlist. The spare
flop is left off the scan chains, and the own scan checks count it apart.
Its clock pin is tied low, so no clock reaches it and no timing check ends
on it. The power of a spare group is its leakage alone. The floorplan
check holds the groups to the plan: at least 30 complete groups, fixed,
do not touch, every input on a tie cell and every output open, none inside
a macro keep-out, every row within 550 um of a group, and the spare area
between 0.5% and 2% of the other standard cells.

6.5 Alignment-loss ECO
----------------------

Release 1.4 adds the ``align_lost`` flag of status bit 15 (interface,
sections 3 and 6.3) in metal only, on the spare cells of release 1.3. In
the RTL the flag is one register in the ingest unit, set by
``accept & in_data[15] & slice_open`` and cleared by ``rst_n``, and the
status word takes it as bit 15 through the existing snapshot registers.
The base layers of release 1.3 are frozen, so the change is written as a
patch of the RTL (``eco/rtl.patch``) and carried out by
``flow/align_eco.tcl`` on the post-route ECO's database. The script finds
each signal by its structure and checks it (the first bit through its
buffers from ``in_data[15]``, the accept term as a NAND of ``in_valid``
and ``in_ready`` with its inverter, the open-slice term as a NAND3 of
NOR4s of the 12 beat-count bits), and takes for each cell the nearest free
spare of its kind.

The patch uses ten spare cells, listed in the table below. Groups are
those that ``flow/align_eco.tcl`` chose on release 1.3's database.

===================================  ===========  ======  ==============================================
function                             kind         group   connection
===================================  ===========  ======  ==============================================
``u_ingest.align_mark_n``            ``nand2``    6       NAND of the first bit and accept
``u_ingest.align_open_n``            ``inv``      6       inverse of the open-slice term
``u_ingest.align_lost_n``            ``inv``      6       inverse of the flag
``u_ingest.align_next``              ``o21ai``    6       next flag, ``!((mark_n | open_n) & lost_n)``
``align_lost``                       ``sdfrbpq``  6       flag register
``u_ring.status_bus[15]``            ``sdfrbpq``  20      held status bit, ``clk`` side of the crossing
``u_ring.u_node.status_next[15]``    ``mux2``     18      load of the ring-side status bit on the take strobe
``u_ring.u_node.status_q[15]``       ``sdfrbpq``  18      ring-side status bit
``u_ring.u_node.ring_next_n[15]``    ``a21oi``    18      ``!(ring_capture & status_q[15] | old logic)``
``u_ring.u_node.ring_next[15]``      ``inv``      18      new D input of ``ring_data[15]``
===================================  ===========  ======  ==============================================

The logic of ``ring_data[15]`` gives 0 while ``ring_capture`` is high,
since bit 15 of the captured word was zero, so an OR of
``ring_capture & status_q[15]`` into it is the capture mux. Each new
register takes the clock, reset and scan connections of its neighbours,
as the table below gives. Every flop joins a chain of its own clock after a
chained neighbour on the same clock leaf, so the link into it sees no
skew, and the link out of it goes to the register that its predecessor
fed before, on the leaf that the old link reached. Chain 4 takes two new
flops and grows to 784 flops, and chain 7 takes one and grows to 122.

=========================  ============================  ===================================  ==========================
register                   clock                         reset                                scan chain
=========================  ============================  ===================================  ==========================
``align_lost``             ``u_ingest.u_gate``, as the   ``clk_rst_n`` tree, as the beat      4, before
                           beat counter                  counter                              ``beat_count[9]``
``status_bus[15]``         ``u_ring.u_bridge.u_status``  tie-high, as the other held bits     4, before
                           ``_gate``                                                          ``status_bus[4]``
``status_q[15]``           ``ring_clk``, ungated         ring-side ``main_rst_n`` tree, as    7, before
                                                         the other status bits                ``ring_data[26]``
=========================  ============================  ===================================  ==========================

The ingest clock gate is enabled by ``in_ready | beat_valid``, so it runs in
every cycle in which a beat can be accepted, and the flag holds its value
in the other cycles. The held status bit loads on the snapshot strobe with
the other 31 bits, and the ring-side bit on the synchronized take strobe,
so bit 15 crosses as the rest of the word does (section 4.2). In
``test_mode`` the reset synchronizers are bypassed, and each new flop is
on the same reset net as its neighbours, so scan sees the same reset on
all of them.

The new logic reads ``in_data[15]`` and ``in_valid``, whose input delay is
3.7 ns. No registered copy of the first bit exists in the RTL, so the set
term takes the port's buffered net at the ingest, where the counting gate
takes it, and adds one NAND and one O21AI before the flop. No cell is
added, removed, moved or resized, and no filler changes. The changed nets
are routed with every other wire held (``flow/held_route.tcl``), with
jumpers to a higher layer where a long new net would break the antenna
rule, since a diode would be a new cell. ``flow/align_eco.tcl`` writes the
used spares to ``spares_used.txt``, and the floorplan, scan, clock-tree
and constraint checks take those as ordinary cells.

6.6 Antennas
------------

The kit's antenna rule limits the cumulative ratio of metal area to the
gate area that it reaches, at 200 for Metal1 to TopMetal2, while each
metal is etched. It counts every metal joined to the gate, inside a macro
too, and a driver's or diode's diffusion protects the gate only from the
metal level that joins it. Two facts make ``check_antennas``, and so
sign-off's antenna check, blind to part of that:

- It sees an SRAM only through its LEF: the gate area of each input pin.
  The macro's own wire from the pin to its gates is left out, though the
  LEFs give its ratio as ``ANTENNAMAXAREACAR``: up to 82.4 of the 200 on
  the lane macros' inputs and up to 70.2 on the stores'.
- A net that climbs from its driver to a higher metal and comes down to a
  gate on a long run of a lower metal leaves the gate's side unprotected
  while that lower metal is etched.

Two own checks apply the rule as the kit states it.
``scripts/own/antenna_ratios.py`` (``antenna-ratios``) takes the routed
wires of every signal net, joins them level by level, counts a diffusion
only at the level that joins it, adds a macro input's own ratio, and fails
at the limit. ``antenna-strict`` runs the kit's antenna deck on the GDS,
macros included, with the stricter driver rule: ``scripts/own.mk`` makes
that deck from the kit's by three substitutions, each checked. On
release 1.3's database the first read 252.5 for store 0's ``A_ADDR[4]``,
236.4 for ``A_ADDR[0]`` and 201.1 for ``A_DIN[15]``, all on Metal3, and
199.2 for a standard-cell net (``fanout19970/A``) that the deck finds at
or over the limit on Metal4. The script reads a macro's wire from its LEF
and not from its layout, and it read lower than the deck by up to about
1.5 on these nets.

Release 1.3's metal is fixed with its base layers, so its layout keeps
these faults (``signoff/pending``). Release 1.4 removes them in metal
only, in a second routing pass of the ECO (``make align``):

1. The patch's nets are routed as in section 6.5.
2. ``antenna_ratios.py`` picks the nets of the result with a gate at 197
   or more: the three store 0 nets above, lane 1's ``BIST_ADDR[7]``
   (198.6) and two standard-cell nets (199.2 and 198.0). The bound lies
   3 below the limit, twice the script's shortfall against the deck. In a
   trial on a development build, nets at 190 to 197 that were routed
   again came out above the limit, so only the nets that need it are
   routed again.
3. These nets are routed with every other wire held, at or below Metal4,
   with jumpers on the global routes at a margin of 50% of the limit,
   which leaves room for a macro's own wire. The detailed router does not
   always keep a jumper: a route that still breaks the rule is routed once
   more at or below Metal3, where every net is joined to its driver by
   Metal3 at the latest, and a second failure stops the ECO.
4. The ECO's database must pass ``antenna-ratios`` at the limit, and its
   GDS ``antenna-strict``.

A next respin that may add cells puts an ``sg13g2_antennanp`` beside each
SRAM input before global routing, so that the macros' own wire needs no
routing rule.

7 Clock tree
============

The trunk runs from ``clk`` north in the channel between the lane region
and the eastern region, where the tree's root buffer is placed, then to the
unit gates. The worst root-to-sink path is about 2.9 mm. The tree is built
in eight steps.

1. The search unit's register files are laid out by bit, so the 32
   registers of one valley word spread over about 800 um and those of one
   column over 1,000 to 1,600 um. A clock gate that clocks only registers,
   and whose registers spread over more than 250 um, is cloned: one copy
   for each group of registers that lie together, each group halved along
   its longer side while it spans more than 250 um and holds at least 16
   registers. Each copy takes the same clock, enable and test enable as
   the gate it copies.
2. Each clock gate is placed at the centre of the registers and gates that
   it clocks, so that no gate spends buffer levels on distance.
3. The tree builder inserts buffers at most 300 um apart, with at most
   eight loads a buffer (the kit's fanout limit). It characterizes one
   cell, ``sg13g2_buf_16``, and builds the whole tree from it. Clock nets
   are routed on Metal4 and Metal5, whose resistance is a quarter of that
   of the lower layers.
4. A gate that drives only the root buffers of its branch moves to their
   centre, so that ``sg13g2_slgcp_1``, the kit's only gate, drives short
   wires and the strong buffer above it drives the longer one.
5. The gate at the top of the deepest branch takes its clock from the
   buffer above its leaf buffer, while that buffer drives fewer than eight
   loads and the deepest register arrives at least 20 ps earlier for it.
   Depth is counted with the tree builder's delay chains taken out.
6. Each SRAM clock pin is moved up its branch until it arrives before the
   earliest register that takes the macro's read data.
7. The tree builder balances gated branches with chains of delay buffers.
   Each chain is cut back until its latest register arrives no later than
   the deepest register counted without the chains above it, while its
   earliest register stays within 0.35 ns of that register, or no earlier
   than the earliest register of the tree where that is earlier, and its
   earliest SRAM clock pin within 0.40 ns. A chain whose registers launch
   paths with less setup slack than the paths they capture is cut further,
   by half the difference, within the same bounds (section 7.2). The rest
   of the 0.6 ns skew limit covers the deepest branch arriving later with
   extracted wires than in the estimate of this stage (0.16 ns in run 18).
8. Each clock buffer takes the smallest of ``sg13g2_buf_2``, ``_4``,
   ``_8`` and ``_16`` whose output slew at the slow corner stays within
   60 ps on its placed load, from the leaves up (section 7.1). The chains
   are then trimmed again as in step 7, and the buffers above the moved
   loads sized again.

Insertion delay is at most 3.0 ns and skew at most 0.6 ns, judged over
every flop and macro clock pin at every corner, the slow one binding,
because the decoder and sequencer beside the block are balanced
to that figure. A macro clock must not arrive after the clock of its read
register.

7.1 Buffer sizes
----------------

Clock power at full load was 20.69 of 41.43 mW of standard-cell power in
release 1.1 (run 20), and the tree of release 1.2 holds 1,861
``sg13g2_buf_16`` (1,668 from the tree builder, 161 in its balancing
chains and 32 from the fanout split) next to 305 clock gates and 5,602
registers. At the typical corner a ``sg13g2_buf_16`` has 16.2 fF of input
capacitance and takes about 17.5 uW of internal power at 120 MHz, against
3.6 fF and 4.4 uW for a ``sg13g2_buf_4`` and 2.5 fF and 2.4 uW for a
``sg13g2_buf_2``. A leaf buffer drives eight register clock pins and a
short wire, 20 to 40 fF, which a ``sg13g2_buf_4`` drives with 60 to 90 ps
of slew at the slow corner. A chain buffer drives only the next one. The
table below gives the cells' figures at the slow corner (1.08 V, 125 C)
into 20 fF and their internal power at the typical corner.

====================  ==========  ==========  ==========  ================
cell                  input (fF)  delay (ns)  slew (ns)   internal (uW)
====================  ==========  ==========  ==========  ================
``sg13g2_buf_2``      2.5         0.164       0.082       2.4
``sg13g2_buf_4``      3.6         0.169       0.059       4.4
``sg13g2_buf_8``      8.2         0.130       0.039       8.8
``sg13g2_buf_16``     16.2        0.124       0.032       17.4
``dlygate4sd1_1``     1.4         0.302       0.141       3.0
``dlygate4sd3_1``     1.4         0.680       0.158       5.1
====================  ==========  ==========  ==========  ================

Each buffer takes the smallest size that keeps its output slew within
60 ps at the slow corner, with 50 ps at its input. The largest load of each
size at that slew is given in the table below, from the slow Liberty. The
load of a buffer is the placed wire of its net and the input pins below it,
so buffers are sized from the leaves up. A leaf with eight register clock
pins (2.75 fF each) and a short wire takes a ``sg13g2_buf_8``, a chain
buffer next to the following one a ``sg13g2_buf_2`` or ``sg13g2_buf_4``,
and the trunk and the long branches keep ``sg13g2_buf_16``.

====================  ====================
cell                  load at 60 ps (fF)
====================  ====================
``sg13g2_buf_2``      13.0
``sg13g2_buf_4``      20.9
``sg13g2_buf_8``      50.2
``sg13g2_buf_16``     99.2
====================  ====================

A small buffer is slower than the strong one it replaces where it drives a
long wire, and the chains were trimmed on the tree builder's buffers, so
the chains are trimmed again after the sizing and the buffers that took
the moved loads are sized again (step 8). Delay cells give a nanosecond
for less energy (about 9 uW/ns for ``dlygate4sd3_1`` against 21 for a
``sg13g2_buf_2`` stage), but the chains hold about 19 ns of delay in all,
so they would save at most 0.3 mW, and their delay grows by 1.53 from the
typical to the slow corner against 1.38 for buffers, which moves the skew
between corners. The chains keep buffers.

The target was chosen from an estimate on the routed database of release
1.2 (run 26), with its extracted wires and the activity of its full-load
and idle windows, in which the tree's buffers were sized in place by their
slew at the typical corner. The slew target sets both the power and the
cell area, and the outline is locked, so the utilization target of
52% +- 1% bounds the saving. The estimate is given in the table below,
with the typical-corner targets of the estimate and the slow-corner slews
they stand for.

==================  ===================  ===================  =====================
slew target,        clock-tree area      standard cells,      utilization,
typical (slow)      (um2)                full load (mW)       with spares (%)
==================  ===================  ===================  =====================
as built            84,415               41.45                51.74
30 ps (45 ps)       63,938               36.56                51.25
33 ps (50 ps)       58,975               35.41                51.13
40 ps (60 ps)       48,143               33.96                50.87
65 ps (100 ps)      27,512               30.05                50.37
==================  ===================  ===================  =====================

In the estimate, idle fell from 4.96 to 4.00 mW at the 33 ps target, 11.3%
of full load. Placed wires read longer than the extracted ones, so the
flow's sizing on placed wires keeps more strong buffers than the estimate
at the same slew, and 60 ps at the slow corner was taken for the flow. A
leaf of ``sg13g2_buf_8`` adds 6 to 12 ps against a ``sg13g2_buf_16``. In
run 27 the tree's buffers took 58,112 um2 (631 ``sg13g2_buf_16``, 1,045
``sg13g2_buf_8``, 29 ``sg13g2_buf_4`` and 3 ``sg13g2_buf_2`` in the tree,
137 buffers in the chains), the standard cells drew 35.98 mW at full
load, idle was 10.2% of it, and utilization was 51.16%.

7.2 Launch offset in the search unit
------------------------------------

The search unit's own registers (the one-hot boundary register
``u_search.first_q`` and the region registers) are clocked by the search
gate, and the tree builder balanced them against the word gates' branch
below the same gate with a chain of seven buffers. The column registers
that take the issue bus sit behind the columns' candidate gates, one gate
below the root, and arrived 0.35 ns earlier in release 1.1 (run 20), so
the issue bus lost 0.35 ns of its period to the late launch. The rule of
step 7 moves a chain's registers earlier while the paths they launch have
less setup slack than those they capture, since each buffer taken out
gives the launch side the time that the capture side loses. The chain
above ``first_q`` is then cut toward the arrival of the column registers,
no earlier than the earliest register of the tree, so the skew does not
grow.

8 Power grid
============

Metal1 carries the row rails. Metal5 straps run east-west over the
standard cells and over the macros, where they cross the Metal4 VDD!,
VDDARRAY! and VSS! pins. TopMetal1 stripes carry the current north and
south to the taps. Nothing is drawn on TopMetal2, which belongs to the
chip's power. Each rail has five taps in total on TopMetal1, alternating
between the north and south edges and spread evenly along them. The taps
are the supply pins of the block and the sources of the drop analysis.

8.1 Structure
-------------

The shapes of the grid are listed in the table below. A pitch is that of
one net, and the two nets alternate at half of it.

==============  ===========  ==========  =============  ==========================================
layer           direction    width (um)  pitch (um)     position
==============  ===========  ==========  =============  ==========================================
Metal1          east-west    0.44        7.56           on the row boundaries
Metal5, cells   east-west    1.2         7.56           midway between two rails, VSS and VDD in turn
Metal5, SRAMs   east-west    8.0         50             centred 8 um (VSS) and 33 um (VDD) above
                                                        the macro's lower edge
TopMetal1       north-south  6.0         75.6           die edge to die edge, VSS first, centred
                                                        30 um east of the core's edge
taps            TopMetal1    6.0 x 10    five a net     on the stripe nearest 10, 30, 50, 70 and
                                                        90% of the width, VDD from the north edge
                                                        and VSS from the south edge, then in turn
==============  ===========  ==========  =============  ==========================================

Every crossing of a rail and a stripe of its net has a via stack from
Metal1 to TopMetal1, with 14 cuts on each of Via1 to Via4 and 6 on
TopVia1. Metal5 meets TopMetal1 at every crossing of one net, and the
SRAM straps meet every macro pin of their net that they cross.

8.2 Limits
----------

The static drop limit is 2% per rail at 1.25 times full-load power. Drop
scales with current, so at the workload's own power the limit is
2% / 1.25 = 1.6%, which sign-off judges. The current density of every supply
segment and via at 1.25 times full load stays under 70% of the DC limit of
the technology LEF. The limits used are listed in the table below.

================  ===============  ===================
layer             DC limit         70% of it
================  ===============  ===================
Metal1            1 mA/um          0.7 mA/um
Metal2 to Metal5  2 mA/um          1.4 mA/um
TopMetal1         15 mA/um         10.5 mA/um
Via1 to Via4      0.4 mA a cut     0.28 mA a cut
TopVia1           1.4 mA a cut     0.98 mA a cut
================  ===============  ===================

8.3 Sizing
----------

The cells draw little from any one rail. At full load they take 48.5 mW
over 212 mm of cell width, and the densest 75.6 um of rail between two
stacks feeds about 170 uA. A rail end beside a stack therefore carries
about 0.11 mA at 1.25 times load from its own cells, 0.24 mA/um or a third
of the limit.

The grid must also spread the supply east-west, because each net enters at
five taps and leaves at 34 stripes. That current divides between the rails
and the Metal5 straps in the ratio of their conductance per unit of height,
width / (sheet resistance x pitch). The rails give 0.44 / (0.135 x 7.56) =
0.43 per ohm and the straps over the cells 1.2 / (0.103 x 7.56) = 1.54 per
ohm, so the rails take about a fifth of it. Straps of 1.2 um every 52.92 um
(0.22 per ohm) left the rails two thirds, and rail ends beside stacks then
exceeded the limit.

A strap over the cells cannot be wider than the gap between the via stacks
of the rails beside it. The TopVia1 pad of a stack is 0.62 um high on
Metal5, centred on its rail, and Metal5 keeps 0.24 um from the other net,
so the limit is 3.78 - 0.62 - 2 x 0.24 = 2.68 um. A strap on a rail of its
own net gets no stack, and the rail no via. Straps of 1.2 um in every gap
cover about a third of Metal5 over the cells. Wider straps in every second
gap left more of Metal5 free in total, yet global routing overflowed on
Metal5 with them and not with these.

A lane macro draws about 9.4 mW at the typical corner during ingest (36 pJ
a read and 42 pJ a write at 120 MHz), about 7.8 mA at 1.2 V, or 9.8 mA at
1.25 times that load. At 0.28 mA a cut it needs at least 35 Via4 cuts a net.
The VDD strap inside the VDD! band alone meets the 40 VDD! pins with about
5,700 cuts, so the cuts do not bind. The width of the SRAM straps is set by
the east-west current beside a tap, where the nearest strap takes about a
quarter of the tap's current. At 1.25 times load that is about 7.6 mA, or
0.95 mA/um in 8 um.

The busiest tap carries about 25 mA at full load. At 1.25 times that load
its 6 um stripe carries 5.2 mA/um, half of the limit.

9 Budgets
=========

9.1 Timing
----------

The lane read binds. Of the 8.333 ns period, 0.25 ns is uncertainty, and the
read data arrives about 6.96 ns after the clock with the derate, which leaves
about 0.8 ns for clock skew, wire and setup of the register beside the pins.
Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
250 ps uncertainty, should be within 5% of the period (0.42 ns) before
routing starts.

Setup slack at the slow corner must be at least +0.15 ns in every mode on
sign-off's extracted wires, and hold slack positive at every corner.
Release 1.2 signed off at +0.036 ns. Its worst paths ran from
``u_search.first_q`` to the columns' candidate registers, launched 0.35 ns
after their capture (section 7.2), and the post-route repair took another
0.35 ns by buffering a net for its antenna diode: the timer counts a diode
as a load and sign-off does not. The post-route repair therefore keeps a
net from the fanout repair when only its diodes take it over the limit of
eight loads.

9.2 Power
---------

Each power workload is the mean over its own window of the sustained
workload run. Full load is the window in which the search of slice N runs
while slice N+1 is ingested. Ingest only, search only and idle are windows of
the same kind with only ingest, only search, or nothing running. The
testbench prints each window's start and end as FIGURE lines.

Standard-cell power is split into a shared part (clock trunk, control, ring),
an ingest side (ingest, lanes, merge) and a search side (store reads, array,
search, output). Idle at most 15%, ingest only at most 45% and search only at
most 85% of full load require the shared part under 15%, the ingest side
between 15% and 45% less the shared part, and the search side between 55%
and 85% less the shared part. Unit clock gates and memory enables carry this.

Standard-cell power at full load, at the typical corner, must be at most
36.0 mW, measured by the own power check on the routed database with the
full-load window of the bench, and sign-off's total ``power_mw`` at most
102.4 mW, of which about 66.4 mW is the macros' estimate. Release 1.2 drew
41.45 mW in its standard cells (run 26): 19.77 mW in clock-tree cells and
nets, 14.58 mW in registers, 3.56 mW in logic, 1.98 mW in repair buffers,
0.88 mW in clock gates and 0.52 mW in hold buffers. By unit, the array took
19.69 mW, the lanes 11.96 mW and the search controller 4.64 mW. The tree is
therefore the first lever (section 7.1). Register clock pins are the
second: 5,602 registers take about 2.6 uW each at full load, and most of
them are already behind unit, lane, column or stage gates. Every saving in
a gated branch raises the idle ratio, since idle power is the ungated
trunk, the ingest skid buffer, control and the ring (4.96 mW, 12.0% of
full load in release 1.2). Sizing the trunk and the ring clock's tree
with the rest keeps idle near 11% of the lower full-load figure.

9.3 Throughput
--------------

The throughput figure is the testbench line ``FIGURE slice_cycles N``, the
mean cycles a slice over at least three back-to-back slices of the sustained
workload, with a limit of 4,576.

10 Risks
========

The main risks are the lane's update path beside each macro, whose port A
hold of about 1.0 ns at the slow corner now falls on logic outputs, the
merge tree that fans in from eight macros, the 14-cycle pick tail, the clock insertion across a
2.5 mm die with two gating levels and 18 macro clock nets, routing at the
mouths of the lane channels, and the split of standard-cell power between
the ingest and search sides.
