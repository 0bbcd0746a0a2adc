.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour seen from outside
.. ------------------------------------------------------------------

=========================================
SRP soft-read placement engine: interface
=========================================

1 Operation
===========

The engine receives the cell records of one slice of 32,768 cells from the
channel read buffer, counts them into a two-class histogram of 15 valleys by
32 fine bins, and returns up to four soft-read boundaries per valley (fewer
when the setup word sets a pick limit), chosen one at a time by the largest gain in mutual information between the class bit
and the bin region. The results leave on the offset port in valley order.

A slice arrives as 4,096 beats of eight records. The engine accepts a new
slice every 4,576 cycles of ``clk`` at most: 4,096 cycles of ingest and 480
cycles in which ``in_ready`` is low while the histogram is merged. The search
of a slice runs while the next slice is ingested.

Setup, status and memory BIST control are reached through a one-node
register ring on its own clock ``ring_clk``, asynchronous to ``clk``.

2 Ports
=======

All ports are listed in the table below. Inputs are sampled on the rising
edge of their clock.

=================  =====  =====  ============  ===============================================
port               dir    width  clock         function
=================  =====  =====  ============  ===============================================
``clk``            in     1      .             main clock, 120 MHz
``rst_n``          in     1      async         reset of the ``clk`` domain, active low
``in_data``        in     128    ``clk``       eight cell records, record k in bits 16k+15:16k
``in_valid``       in     1      ``clk``       ``in_data`` holds a beat
``in_ready``       out    1      ``clk``       the engine accepts the beat
``out_data``       out    32     ``clk``       result word (section 5)
``out_valid``      out    1      ``clk``       ``out_data`` holds a word
``out_ready``      in     1      ``clk``       the sequencer accepts the word
``ring_clk``       in     1      .             ring clock, 25 MHz
``ring_rst_n``     in     1      async         reset of the ``ring_clk`` domain, active low
``ring_in``        in     1      ``ring_clk``  serial data into the ring node
``ring_out``       out    1      ``ring_clk``  serial data out of the ring node
``ring_shift``     in     1      ``ring_clk``  shift the ring register by one bit
``ring_capture``   in     1      ``ring_clk``  load the status word into the ring register
``ring_update``    in     1      ``ring_clk``  copy the ring register into the setup register
``test_mode``      in     1      static        scan test; bypasses the reset synchronizers
``scan_en``        in     1      ``clk``       scan shift enable
``scan_in``        in     8      ``clk``       scan chain inputs (chain 7 on ``ring_clk``)
``scan_out``       out    8      ``clk``       scan chain outputs (chain 7 on ``ring_clk``)
=================  =====  =====  ============  ===============================================

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. ``in_ready``, ``out_valid`` and ``out_data`` are driven
straight from registers. While ``out_valid`` is high and ``out_ready`` low,
``out_valid`` stays high and ``out_data`` holds its value. The source may
change ``in_data`` and lower ``in_valid`` at any edge. In functional
operation ``test_mode`` and ``scan_en`` are low.

3 Cell records
==============

Each beat carries eight 16-bit records. Record k goes to histogram lane k.
The fields of a record are given in the table below.

=======  ===============  ==========================================================
bits     field            meaning
=======  ===============  ==========================================================
3:0      valley           0 to 14; 15 marks a cell outside every valley, not counted
8:4      bin              fine bin of the multi-read sweep, 0 to 31
9        class            class bit from the decoded data
14:10    .                reserved, ignored
15       first            in record 0 only: first beat of a slice; ignored elsewhere
=======  ===============  ==========================================================

A slice is exactly 4,096 beats. The engine counts the beats of the open
slice. A beat that arrives when the count is 0 is taken as the first beat of
a slice only if its ``first`` bit (``in_data[15]``) is set. A beat that
arrives at count 0 without the bit is accepted and dropped, so the engine
aligns itself to the next marked beat after a reset, and the source is never
stalled by a misaligned slice. The ``first`` bit of beats 1 to 4,095 is
ignored for counting. The source must set the bit on the first beat of
every slice and clear it on the others.

A beat with the ``first`` bit set that is accepted while the count is not 0
(beats 1 to 4,095 of the open slice) is still taken as an ordinary beat of
that slice, and it also sets ``align_lost`` in the status word (section 6.3).
Its records are counted, and no result word, cycle count or other status bit
changes. A beat accepted at count 0 never sets the flag, with or without the
bit, so the realignment after a reset in mid-slice leaves it clear. Only a
beat that is accepted (``in_valid`` and ``in_ready`` high) can set it.
The flag does not see every loss of alignment. A slice that lacks its
marked first beat, or an extra beat after beat 4,095, arrives at count 0
and is dropped as before, and a short slice is flagged only when the next
marked beat arrives inside it, which that slice then takes as its own
beat.

Every record counts, including back-to-back records of one bin in one lane.
A lane count cannot overflow, since a lane takes at most 4,096 records a
slice.

4 Histogram and search
======================

4.1 Cumulative counts
---------------------

For valley v and class c, let h_c(v, i) be the number of records of the
slice with that valley, bin i and class c. The count below boundary k of
valley v, for k = 0 to 32, is

    C_c(k) = h_c(v, 0) + ... + h_c(v, k - 1),   with C_c(0) = 0.

A boundary b (1 to 31) lies between bins b - 1 and b. A region [lo, hi) of
a valley holds bins lo to hi - 1, with 0 <= lo < hi <= 32.

4.2 The function f
------------------

The search uses f(n), a fixed-point form of n log2 n for integers n from 0
to 32,768. For n = 0, f(n) = 0. For n >= 1, let e be the position of the
leading one of n (0 to 15) and let i be the seven bits that follow it:

    i = (n >> (e - 7)) mod 128   when e >= 7 (lower bits are dropped),
    i = (n << (7 - e)) mod 128   when e < 7.

Then

    L(n) = 4096 e + T(i),
    T(i) = floor(4096 log2(1 + i / 128) + 0.5),   i = 0 to 127,
    f(n) = n L(n).

L(n) is log2 n in units of 2^-12. f(n) is below 2^31. T(0) = 0,
T(1) = 46, T(64) = 2396 and T(127) = 4073 may serve as spot checks.

4.3 Gain
--------

For two class counts a and b let

    h(a, b) = f(a + b) - f(a) - f(b),

which is close to (a + b) times the class entropy, in units of 2^-12 bit.
For boundary b in region [lo, hi) of valley v, with counts

    n_c  = C_c(hi) - C_c(lo)     (region)
    l_c  = C_c(b)  - C_c(lo)     (left part [lo, b))
    r_c  = C_c(hi) - C_c(b)      (right part [b, hi))

the gain is

    G(b) = h(n_0, n_1) - h(l_0, l_1) - h(r_0, r_1).

G is a signed integer in units of 2^-12 bit. It is computed without
overflow (35 bits signed suffice) and with no rounding beyond that of f.

4.4 Picks
---------

The search handles valleys 0 to 14 in order. Within a valley it makes up to
four picks. Before the first pick the valley is one region [0, 32). Each pick
scores every boundary from 1 to 31 that no earlier pick of the valley has
chosen, each against the region that contains it, whose bounds are the
nearest chosen boundaries (or 0 and 32). The candidate with the largest G
wins, and of equal gains the lowest boundary wins.

The winner is accepted when

    G >= 256 x threshold

where ``threshold`` is the setup field of section 6.2 (units of 2^-4 bit).
An accepted pick splits its region into [lo, b) and [b, hi). A rejected
pick ends the valley, and so does the accepted pick that reaches the pick
limit. The limit is four picks when ``pick_limit`` (section 6.2) is 0, and
``pick_limit`` picks when it is 1, 2 or 3.

The threshold and ``pick_limit`` are copied together, once, when the search
of a slice starts, and that copy serves all 15 valleys of the slice. The
search of a slice starts 489 cycles after its last beat is accepted, or
later while the search of the slice before is still running or the merge
waits for its store (section 7.3). A setup transfer that lands later applies
from the next slice whose search starts after it. A transfer that lands in
the cycle in which the search of a slice starts applies from the next slice
too.

5 Result words
==============

5.1 Word format
---------------

Each accepted pick gives one word on ``out_data``. A valley that ends on a
rejected pick also gives a terminator word, which carries the flags and no
boundary. The fields are listed in the table below.

=======  ===============  =================================================================
bits     field            meaning
=======  ===============  =================================================================
3:0      valley           0 to 14
5:4      pick             pick number 0 to 3; in a terminator, the number of accepted picks
10:6     boundary         1 to 31; 0 in a terminator
11       last_valley      last word of the valley
12       last_slice       last word of the slice
15:13    .                zero
31:16    gain             min(floor(G / 4096), 65535) for a pick; 0 in a terminator
=======  ===============  =================================================================

5.2 Word order
--------------

For each valley in order 0 to 14, the words of its accepted picks come in
pick order. If the valley reaches the pick limit, the accepted pick that
reaches it carries ``last_valley`` and no terminator follows. Otherwise a
terminator follows the accepted picks and carries ``last_valley``. The last
word of valley 14 carries ``last_slice``. A slice therefore gives between
15 and 15 x L words, where L is the pick limit (4 with ``pick_limit`` = 0),
and every valley ends with exactly one word that has ``last_valley`` set. The boundary 0 in a
terminator is no offset and must not be applied. A valley with no gain of
at least the threshold, such as an empty valley at a threshold above 0,
gives one terminator with ``pick`` = 0. At threshold 0 every pick is
accepted, so an empty valley gives L picks at boundaries 1 to L with gain 0.

The words of one slice all leave before the first word of the next slice.
No word is dropped: a full output queue stops the search (section 7.3).

6 Register ring
===============

6.1 Ring node
-------------

The ring node holds a 32-bit ring register ``ring_data``. Its actions on a
rising edge of ``ring_clk`` are given in the table below, first row first.

=================  ==================================================================
condition          action
=================  ==================================================================
node in reset      ``ring_data`` = 0, all three controls are ignored
``ring_capture``   ``ring_data`` <= status word (section 6.3)
``ring_shift``     ``ring_data`` <= {``ring_in``, ``ring_data[31:1]``}
``ring_update``    setup register <= ``ring_data`` as it was before this edge
=================  ==================================================================

The node is in reset while ``ring_rst_n`` is low and on the first two rising
edges of ``ring_clk`` after it rises, because it leaves reset through a
two-stage reset synchronizer. The third edge is the first that acts on a
control.

``ring_capture`` wins over ``ring_shift`` when both are high. ``ring_update``
acts alongside either of them, and takes the value from before the edge.
``ring_out`` is ``ring_data[0]``, from a register. The node is therefore
written and read least significant bit first: after ``ring_capture``, 32
shifts bring the status word out on ``ring_out`` while the new setup word
goes in, and ``ring_update`` then loads it.

6.2 Setup register
------------------

The setup register is written by ``ring_update``. Its fields are listed in
the table below.

=======  ============  =======  ===========================================================
bits     field         default  meaning
=======  ============  =======  ===========================================================
15:0     threshold     0x0400   acceptance threshold of a pick, units of 2^-4 bit (64 bits)
16       bist_run      0        1 starts memory BIST (section 8)
18:17    pick_limit    0        accepted picks a valley may take: 0 gives 4, 1 to 3 give 1 to 3
31:19    .             0        reserved, written as zero
=======  ============  =======  ===========================================================

The setup register also holds a valid bit, which ``ring_update`` sets and
the ring reset clears. Every update, and the end of every ring reset, starts
a transfer of the setup register into the ``clk`` domain. A transfer with
the valid bit clear gives the engine the default values. An update made while
a transfer is in flight is sent when that transfer has been acknowledged, so
the last value written always lands. A transfer lands in the ``clk`` domain
within 8 cycles of ``ring_clk`` after its update when no other is in
flight, and within 12 when it waits for one.

``pick_limit`` lets the read-retry sequencer ask for fewer soft-read
strobes per valley than four. A word that leaves bits 18:17 at zero keeps
four picks a valley, as in release 1.1. Release 1.1 ignored bits 31:17, so
a sequencer written for it must be checked to write them as zero, since a
word with random or copied upper bits now sets a pick limit.
``pick_limit`` is captured in the ``clk`` domain with the threshold, by the
same synchronized request toggle, and a transfer with the valid bit clear
gives it the default 0.

``bist_run`` acts once. After the transfer that carries it has landed, the
ring node clears the bit and sends one more transfer, and the engine starts
BIST when it sees the bit rise between two transfers.

6.3 Status word
---------------

``ring_capture`` loads the status word, whose fields are listed in the table
below. The word is a snapshot that the ``clk`` domain renews through a
handshake, so a change in the ``clk`` domain appears in it within 12 cycles
of ``ring_clk`` after the change, or after ``ring_rst_n`` rises if that is
later. While ``rst_n`` is low the status word reads 0.

=======  ============  ==============================================================================
bits     field         meaning
=======  ============  ==============================================================================
0        setup_valid   the last setup transfer that landed carried a written word (0: the defaults)
1        running       out of reset, clear pass done and setup landed (0 in steps 3 and 4 of BIST)
2        bist_busy     memory BIST requested and not finished
3        bist_done     a BIST has finished since ``rst_n``
4        bist_fail     the last BIST found a fault
14:5     fail_map      bit 5 + m: macro m failed (m = 0 to 7 lanes, 8 and 9 stores)
15       align_lost    a beat with its ``first`` bit set was accepted at a count other than 0
31:16    slices        slices whose ``last_slice`` word has been accepted, modulo 65,536
=======  ============  ==============================================================================

``align_lost`` is set in the cycle after the marked beat is accepted and is
cleared only by ``rst_n``. A ring reset alone leaves it set, and the first
``ring_capture`` that the node takes after the ring reset reads it again.
Like every other field it reaches the status word through the snapshot
handshake. Release 1.3 and earlier read bit 15 as zero. A sequencer written
for them that compares the whole status word with an expected value must
mask bit 15 or act on it.

7 Timing at the ports
=====================

7.1 Throughput
--------------

With ``in_valid`` high and ``out_ready`` high, ``in_ready`` is low for
exactly 480 cycles after the last beat of each slice and high otherwise, so
slices start every 4,576 cycles. The first beat of a slice may be accepted in
the cycle after ``in_ready`` rises.

7.2 Latency
-----------

With ``out_ready`` high, and the search of the slice before already
finished, the last word of a slice leaves within

    480 + 15 x (40 + 4 x P) cycles,   P = ceil(186 / COLUMNS) + 14,

after its last beat is accepted. COLUMNS is the number of columns of the
search array, which is four in this implementation, so P is 61 and the bound
is 4,740 cycles.

7.3 Backpressure
----------------

While ``out_ready`` is low the output queue fills and the search stops. Two
stores hold the merged counts: the slice in search keeps its store until its
last word is queued. The merge of the slice after next must wait for that
store, so ``in_ready`` stays low after that slice's last beat until the
store is free, and then for the 480 merge cycles. Ingest of the next slice is
never held while its merge target is free. No record and no word is lost.

8 Memory BIST
=============

A BIST request (section 6.2) is served in this order:

1. Beats are still accepted until the open slice, if any, is complete. A
   slice is open when at least one of its beats has been accepted.
2. ``in_ready`` is held low. The merge, search and output of every accepted
   slice complete, and every result word is accepted by the sequencer.
3. The March C- test runs on all ten macros through their BIST ports, with
   solid data backgrounds. Two-port macros are written through port A and
   read through port B.
4. The lanes are cleared (section 9.2), ``bist_done`` is set, and
   ``bist_fail`` and ``fail_map`` give the result.
5. ``in_ready`` rises again, and the next beat must be the first beat of a
   slice.

``bist_busy`` is high from the request to the end of step 4. The test takes
at most 8,000 cycles of ``clk`` from the end of step 2 to the end of step 4.
The memory contents are lost; results already sent are not affected.

9 Resets
========

9.1 Reset lengths
-----------------

Both resets are asserted asynchronously and released through a reset
synchronizer in each domain that uses them. Each domain also sees the other
domain's reset through a synchronizer, and clears its half of every
handshake between the domains while either reset is asserted. The minimum
lengths are given in the table below. They hold with both clocks running.

================  ===========================  ============================================
reset             minimum low time             reason
================  ===========================  ============================================
``rst_n``         160 ns (4 ``ring_clk``)      the ring side must see it and clear its half
``ring_rst_n``    160 ns (4 ``ring_clk``)      the ring synchronizer and the ``clk`` side
================  ===========================  ============================================

9.2 Clear pass
--------------

The lane memories are zeroed only by merge reads. After ``rst_n`` is
released, and after every BIST, the engine writes zero to all 480 words of
all eight lanes before it accepts a beat.

9.3 Outcome of each reset
-------------------------

The outcome of each reset alone and together is given in the table below.

===================  =====================================================================
reset                outcome
===================  =====================================================================
``rst_n`` alone      Every slice in flight is discarded, the output queue is emptied,
                     and ``in_ready`` and ``out_valid`` go low at once. After release the
                     clear pass runs and the ``clk`` side asks the ring for a setup
                     transfer. ``in_ready`` rises when both are done, at most 520 cycles
                     after release, unless a BIST request lands before that. Section 8
                     then applies. The next accepted beat must be marked first.
                     The setup register in the ring keeps its value, so the engine runs
                     on it again. A BIST in progress is abandoned, and a
                     BIST request not yet served is dropped: the ring clears
                     ``bist_run`` even if its transfer was cut by the reset,
                     so no BIST follows the reset. A ``bist_run`` written while
                     ``rst_n`` is low, or by a ``ring_update`` on the first three
                     ``ring_clk`` edges after it rises, is dropped too.
``ring_rst_n``       ``ring_data`` reads 0 and the controls are ignored until the third
alone                rising edge of ``ring_clk`` after the release (section 6.1).
                     The valid bit of the setup register is cleared, and a transfer
                     gives the engine the defaults, which apply from the next slice
                     whose search starts after it lands. Slices in flight and the
                     ports of the ``clk`` domain are not affected. A BIST request
                     whose transfer has not landed may be served or dropped.
                     ``bist_busy`` tells which.
both together        As ``rst_n`` alone, with the defaults, and counted from the later of
                     the two releases.
===================  =====================================================================

After ``rst_n`` is released the engine waits for a setup transfer, which
the ring sends once it is itself out of reset, so the engine never runs on
defaults while the ring holds a written word.

10 Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is given
in the table below.

=====================================================  ============================================
case                                                   outcome
=====================================================  ============================================
records of one bin in one lane, any spacing            every record counts
first records of a slice against the last merge reads  the record counts in the new slice only
merge while the search still holds its store           the merge waits, ``in_ready`` stays low
                                                       (section 7.3)
setup update during a slice                            applies from the next search start after the
                                                       transfer lands (section 4.4)
two updates while a transfer is in flight              the last value written lands
``ring_capture`` and ``ring_shift`` together           capture wins
``ring_update`` with capture or shift                  update takes the value before the edge
BIST request during a slice                            the slice completes first (section 8)
BIST request while ``bist_busy`` is high               ignored, the bit must fall and rise again
``rst_n`` during BIST                                  BIST is abandoned, section 9.3 applies
=====================================================  ============================================
