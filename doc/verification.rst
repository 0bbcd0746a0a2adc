.. ------------------------------------------------------------------
.. verification.rst
.. Testbench runs, coverage, mutants and known misses
.. ------------------------------------------------------------------

============================================
SRP soft-read placement engine: verification
============================================

1 Testbench
===========

The self-checking testbench ``srp_tb`` (``tb/srp_tb.sv``) and the reference
model ``srp_model_pkg`` (``model/srp_model_pkg.sv``) were written from the
interface specification, not from the RTL. The model computes f(n) with its
table from the formula in real arithmetic, the gain, the picks with the tie
rule, and the result words of a slice for a given threshold and pick limit.
Every word on ``out_data`` is compared with the model, and the port rules of
the specification (in_ready timing, latency, word order, reset outcomes,
status fields) are checked on every cycle. Inputs change and outputs are
sampled on the falling edge of ``clk``, so the gated clocks inside the block
never race the bench.

1.1 Runs
--------

The runs are listed in the table below. Each gets ``+period_ns=8.333`` last.

==============================  ================================================================
plusargs                        content
==============================  ================================================================
``+test=workload``              five back-to-back slices at full rate, then search only and idle;
                                prints ``slice_cycles``, ``latency_cycles``, the picks of a
                                slice and the power windows
``+test=bist``                  BIST while idle, a second request during BIST, a request in
                                mid-slice, then a checked slice; the requests change
                                ``pick_limit`` (section 1.4)
``+test=reset_clk +seed=1``     ``rst_n`` alone in mid-ingest (source carries on), during search
``+test=reset_clk +seed=3``     and output, at each ring cycle of a setup transfer, and swept
                                through the transfer of a BIST request (section 1.3); the held
                                word carries a pick limit
``+test=reset_ring +seed=2``    ``ring_rst_n`` alone at each ring cycle of a setup transfer, both
``+test=reset_ring +seed=4``    resets together, ``ring_rst_n`` during the setup request after
                                ``rst_n``, and ``rst_n`` released under ``ring_rst_n``; written
                                pick limits give way to the default 0, then a new write applies
``+test=ring``                  ring shift, capture and update and their meeting cases, status
                                fields, a threshold change during a search, a pick limit in
                                every update case, a limit that lands in mid-search, and a
                                sweep of setup writes across the search start (section 1.4)
``+test=backpressure +seed=1``  random ``in_valid`` and ``out_ready`` with long stalls, so the
``+test=backpressure +seed=2``  store ping-pong holds ``in_ready`` low; pick limit 3 (seed 1)
                                or 2 (seed 2)
``+test=extremes``              whole slice in one bin, valley 15 only, empty valleys, ties, a
                                valley with class 0 only in bin 0, valley 14, thresholds 0 and
                                0xFFFF, each also with a pick limit
``+test=four_picks``            three back-to-back slices in which every valley takes exactly
                                four accepted picks at the default threshold; prints
                                ``four_pick_latency_cycles``; then one such slice at each pick
                                limit, and one at limit 2 with two cuts in half the valleys
``+test=bist_faults``           BIST on faulty macros (section 1.2), a fault-free BIST, then a
                                checked slice
==============================  ================================================================

The power windows are the bench lines ``FIGURE ingest_only_start_ns``,
``full_load_start_ns``, ``search_only_start_ns``, ``idle_start_ns`` and their
``_end_ns`` partners. Ingest only, search only and idle are windows of the
``workload`` run rather than runs of their own. The workload also prints
``picks_per_slice`` (accepted picks) and ``scored_picks_per_slice`` (accepted
picks and the rejected picks that end a valley, one for each result word),
both as means over its first four slices.

The ``four_picks`` run checks in the model that each of its first three
slices gives 60 accepted picks, and fails when a measured latency exceeds the
bound of the interface specification, section 7.2. The figure
``four_pick_latency_cycles`` is taken over those three slices only.

1.2 Macro models and faults
---------------------------

Both SRAM macros are simulated by models of the testbench
(``tb/srp_tb_macros.sv``), which the sign-off configuration names as the
model of each macro. The bench, ``gatesim`` and ``mutants`` checks therefore
use them on the RTL and on both netlists. They behave as the kit's
functional models (BIST multiplexers, bit mask, write-through on a write
with REN high) and add two functions.

- The bench plants faults through the package ``srp_tb_macro_pkg``. Each
  model takes its index m of ``fail_map`` from its instance path
  (``g_lane[k]`` or ``g_store[j]``), which the flat netlists keep inside
  their escaped names.
- Each model checks the datasheet rule that no port is accessed in the
  cycle before or after a change of BIST_EN. The pins are sampled on every
  falling edge of ``clk`` while ``rst_n`` is high, and a breach fails the
  run. The wrapper assertions hold the same rule, but neither the netlists
  nor the mutants check carry assertions.

The faults of the ``bist_faults`` run are listed in the table below. Each
BIST must end with ``bist_done`` and ``bist_fail`` set and with exactly the
macros of the last column in ``fail_map``, read through the ring status.
The macro, the bit and the two words are drawn from the seed.

===================================  ===============  ===============  ===============
fault                                port             faulty macros    ``fail_map``
===================================  ===============  ===============  ===============
write data bit stuck at 0            lane port A      one lane         that lane
read data bit stuck at 1             lane port B      one lane         that lane
writes to one word land in another   lane port A      one lane         that lane
reads of one word return another     lane port B      one lane         that lane
read data bit stuck at 0             store            one store        that store
one address selects another word     store            one store        that store
read data bit b stuck, b = 0 to 31   every port B     all ten          all ten
none                                 .                none             zero
===================================  ===============  ===============  ===============

A compare bit stuck at 0 hides a fault only in its own bit, so each of the
32 bit positions gets a BIST pass of its own, with that bit wrong in all ten
macros at once. Each BIST pass takes about 6,000 cycles, and the run about
2 ms of simulated time.

1.3 Reset through a BIST request
--------------------------------

The ``reset_clk`` runs assert ``rst_n`` at 20 times after the ``ring_clk``
edge that updates a BIST request, from 23 ns to 213 ns in steps of a quarter
``ring_clk`` cycle. The sweep covers the launch of the transfer, its landing
and the return of the acknowledge. The steps stand a fixed time from the
ring edges, so they do not depend on the seed or the phase of ``ring_clk``.
Each step starts with a ring reset and one setup write, so the handshake
toggles are in the same state in every step. The setup register must keep
its word and no BIST may follow the reset (interface specification,
section 9.3). The two steps before the next ``ring_clk`` edge (23 and 33 ns)
first failed on the RTL: the ring had not launched the transfer, and after
the reset it sent the setup word with ``bist_run`` still set, so a BIST
followed. The ring node now drops a BIST request, in its setup register and
in its pending word, while the link is in reset. With that change both
seeds pass every step (``signoff run --only lock,design,bench``, 16 of 16
bench items), and without it both fail at those steps.

1.4 Pick limit
--------------

The bench tracks the threshold and ``pick_limit`` of every setup word that it
writes, and returns to the defaults (0x0400 and 0) after a ring reset. After
``rst_n`` alone the tracked word is kept, since the ring sends its held word
again. A slice is modelled with the setup that is current at its last beat.
The search start is not visible at the ports, so apart from the sweep below
no run changes the setup between the last beat of a slice and its first word,
and the bench fails a run that does. A write made after the first word of a
slice lands during its search, and the slice keeps the limit that it started
with.

The ``ring`` run ends with a sweep of 18 slices, each met by one write of a
new threshold and limit whose transfer lands from 9 cycles before to 8 cycles
after the search start, one cycle apart. Each of these slices must match the
model for the old or the new pair on data where both mixed pairs give other
words, and along the sweep the slices must change from the old pair to the
new one exactly once.

Apart from the model, every word is checked against the word order of the
interface specification, section 5.2, for the limit of its slice: valleys in
order, pick numbers counted from 0, ``last_valley`` on a terminator or on the
pick that reaches the limit, no word after that pick in its valley, and
``last_slice`` only with ``last_valley`` in valley 14.

A four-pick valley has class flips at four bins six apart and takes four
accepted picks at the default threshold, so every limit binds on it. With
two flips the regions are pure after two picks, so a third pick would be
rejected. The checked slices of the ``bist``, ``reset_clk`` and
``reset_ring`` runs have a four-pick valley in every third valley and random
valleys elsewhere, and the bench fails such a slice if fewer than five of its
valleys end on the limit. The cases are listed in the table below.

=================  ==========================================================================
run                pick-limit case
=================  ==========================================================================
``four_picks``     four-pick slices at limits 3, 2, 1 and a written 0 (45, 30, 15 and 60
                   accepted picks, no terminator), then limit 2 with two flips in the even
                   valleys, so valley 14 ends on a pick with ``last_slice``
``extremes``       threshold 0 with limit 3 on valley 15 only (three picks of no gain in
                   every valley), and threshold 0xFFFF with limit 1 on two split valleys
``ring``           a limit in the capture-with-shift, update-with-shift and
                   update-with-capture writes, two updates in flight (0xFFFE at limit 2,
                   then 0x7FFF at limit 1, which ends a split valley on its only pick), and
                   limit 1 written 166 cycles after the first word of a slice at limit 3,
                   which keeps 3 while the next slice takes 1, then the sweep across the
                   search start, with three pairs written in turn so that no slice can
                   fall back to the pair before the old one
``bist``           an idle BIST request that changes the limit, a request in mid-slice that
                   changes it again (the open slice and the slice after BIST use the new
                   limit), and a limit written after BIST
``reset_clk``      the held limit after ``rst_n`` in mid-ingest, and after the sweep of
                   section 1.3, whose BIST requests each change the limit
``reset_ring``     limit 3 before the ring resets, then the default 0 on every later slice,
                   a written limit replaced by the default, and a new write that applies
``backpressure``   limit 3 at threshold 0 (seed 1) and limit 2 (seed 2) under the stalls
=================  ==========================================================================

1.5 Alignment loss
------------------

The bench of release 1.4 is the frozen bench with ``eco/tb.patch``
applied (``make eco-source``), and the model needs no change, since the
bench computes the expected status word itself. The bench sets its
expected ``align_lost`` when it sees a beat with the ``first`` bit accepted
at a count other than 0, clears it when ``rst_n`` falls, and compares bit
15 in every status read with the same allowance of 13 ``ring_clk`` cycles
that it gives the slice counter. Every run therefore expects 0 unless it
marks a beat inside a slice, the sustained workload included.

The alignment cases run at the end of both ``reset_clk`` runs, because
sign-off takes at most 12 bench runs and the list has 12, and they can be
run alone as ``+test=align``. The source offers beats with ``in_valid``
high 85% of the time. Each marked beat carries four records of class 0 and
four of class 1 in valley 13, which is empty otherwise, and the threshold
is 1, so a marked beat that is not counted changes the words of its slice.
The cases are listed in the table below, in the order in which they run.

+------------------------------------------------------------+----------------------------------------------------+
| case                                                       | expected                                           |
+============================================================+====================================================+
| BIST requested in mid-slice, the next slice's marked first | flag 0 through the drain and the BIST              |
| beat offered while ``in_ready`` is low                     |                                                    |
+------------------------------------------------------------+----------------------------------------------------+
| marked beat at count 1                                     | flag 1, BIST status bits unchanged                 |
+------------------------------------------------------------+----------------------------------------------------+
| ``ring_rst_n`` alone                                       | the first capture after it and a later read give 1 |
+------------------------------------------------------------+----------------------------------------------------+
| idle BIST with the flag set                                | flag stays 1                                       |
+------------------------------------------------------------+----------------------------------------------------+
| ``rst_n``                                                  | flag 0, and a capture while ``rst_n`` is low reads |
|                                                            | the whole word as 0                                |
+------------------------------------------------------------+----------------------------------------------------+
| beat 4,095 marked, then the next slice's first beat        | flag 1 from beat 4,095; the next beat opens a      |
| marked or not                                              | slice (marked) or is dropped (unmarked)            |
+------------------------------------------------------------+----------------------------------------------------+
| marked beat at a random count                              | flag 1, words of the slice as the model gives      |
+------------------------------------------------------------+----------------------------------------------------+
| ``rst_n`` in mid-slice, source going on                    | flag stays 0 through the realignment               |
+------------------------------------------------------------+----------------------------------------------------+
| 14 captures, 1 to 14 ``ring_clk`` cycles after a fresh     | 0 or 1 within the allowance, 1 after it            |
| marked beat                                                |                                                    |
+------------------------------------------------------------+----------------------------------------------------+
| final ordinary slice                                       | words as the model gives                           |
+------------------------------------------------------------+----------------------------------------------------+

The alignment cases were seen to fail on altered copies of the patched RTL,
built with Verilator, which are listed in the table below. One alteration
is not seen at the ports, and it is listed in section 4.

================================================  ===============================================
alteration                                        runs that fail
================================================  ===============================================
flag also set at count 0                          ``workload`` and the alignment cases
flag not held                                     alignment cases, at the beat at count 1
``ring_rst_n`` clears the flag                    alignment cases, after the ring reset
records of the marked beat dropped                alignment cases, words of valley 13
accept term stuck at 1                            alignment cases
``in_data[15]`` stuck at 1 in the set term        ``workload`` and the alignment cases
flag without reset                                alignment cases, after ``rst_n``
``in_valid`` in place of the accept term          none
================================================  ===============================================

2 Results
=========

The figures below were measured with the commands

::

    signoff run signoff/srp.toml --only design,bench,mutants -j 2
    signoff run signoff/srp.toml --only coverage,gatesim,macros -j 2

on the RTL of the freeze (commit 84bb287), with the bench of release 1.1,
which had no pick-limit cases.
The CI run of commit ae9facb (changed lane and ring node) gave the same
mutant and coverage figures, and the ``gatesim`` figures of the final runs
are given in the run records. The ``gatesim`` check ran all 12
runs on the synthesized and the final netlist of the same RTL, each from
three random starts and from all ones, and the ``macros`` check found the
pins of both models equal to the LEF. The figures are given in the table
below.

==================================  ===============  ================
figure                              measured         limit
==================================  ===============  ================
bench runs passing                  12 of 12         every run
bench run time, all runs            4.0 s            at most 40 s
``gatesim`` items passing           24 of 24         every item
``slice_cycles``                    4,576            at most 4,576
``latency_cycles``                  2,638            at most 4,740
``four_pick_latency_cycles``        4,422            at most 4,740
``picks_per_slice``                 12.75            .
``scored_picks_per_slice``          27.5             .
mutants caught, all modules         30 of 30         at least 26
mutants caught, control logic       16 of 20         at least 14
line coverage                       99.7%            at least 90%
branch coverage                     98.6%            at least 90%
==================================  ===============  ================

Mutants 21 and 27 are caught by ``bist_faults`` (a compare bit stuck, and the
data background stuck at 0). Mutant 22 (BIST write strobe inverted at the
last operation) writes once in the cycle after BIST_EN rises, and the first
March element overwrites that word, so only the pin rule of the models sees
it, in the ``bist`` run. Mutant 17 is caught by ``reset_clk +seed=1``. Run
alone against mutant 17, the sweep of section 1.3 (then 18 steps from 43 ns)
fails at the eight steps from 43 ns to 113 ns with each of the seeds 1, 3, 5, 7, 9 and 11, whose
``ring_clk`` phases span 2.7 ns to 33.9 ns.

2.1 Search latency
------------------

The search figure of the specification at four columns, 15 x (34 + 4 x 61)
= 4,170 cycles, counts four picks of 31 candidates in each of the 15 valleys.
A rejected pick scores every candidate like an accepted one, and a valley
that ends below four accepted picks spends one rejected pick on its
terminator. The workload slices take 12.75 accepted and 27.5 scored picks,
fewer than two a valley, against 60 in the specification's case.

The workload latency of 2,638 cycles is therefore 480 merge cycles and 2,158
search cycles. The ``four_picks`` run scores 60 picks and gives 4,422
cycles, of which 3,942 are search, 263 a valley. Its picks have 31, 30, 29
and 28 candidates, which at ceil(1.5 n) + 14 cycles take 61, 59, 58 and 56
cycles (234 a valley), so about 29 cycles a valley remain for the load and
the steps between picks. With 29 cycles a valley, the slowest workload slice
leaves 1,723 cycles for its 28 scored picks, about 61.5 a pick, because most
of them are first picks of 31 candidates. The four-pick latency stays 318
cycles inside the bound of 4,740.

2.2 Pick limit
--------------

The pick limit is checked by the bench of section 1.4 with the commands

::

    signoff run signoff/srp.toml --only design,bench -j 4
    signoff run signoff/srp.toml --only mutants,coverage -j 4

The figures in the table below are release 1.2's, measured with the same
four checks on its RTL, model and bench, which are those of this block. Run
26, the sign-off of release 1.2, passed these checks again and recorded the
same ``slice_cycles``, ``latency_cycles`` and ``four_pick_latency_cycles``.
Run 27, the sign-off of release 1.3 with the pick limit in ``rtl/``,
recorded the same three figures and the same four surviving mutants.
The run time is the sum of the simulation wall times in the run logs.

==================================  ===============  ================
figure                              measured         limit
==================================  ===============  ================
bench runs passing                  12 of 12         every run
bench run time, all runs            9.9 s            at most 40 s
``slice_cycles``                    4,576            at most 4,576
``latency_cycles``                  2,638            at most 4,740
``four_pick_latency_cycles``        4,422            at most 4,740
mutants caught, all modules         30 of 30         at least 26
mutants caught, control logic       16 of 20         at least 14
line coverage                       99.7%            at least 90%
branch coverage                     98.6%            at least 90%
==================================  ===============  ================

The surviving mutants are 91, 100, 103 and 108 of section 3. The limited
slices of the ``four_picks`` run take 3,612, 2,757 and 1,887 cycles at limits
3, 2 and 1, and 4,422 at a written 0.

The pick-limit checks were seen to fail on altered copies of the search
controller, which are listed in the table below. Only the first alteration
was run through sign-off. The others were run in a Verilator build of the same
sources at ``-O0``. Every alteration was removed afterwards.

+---------------------------------+-------------------------+-----------------------------------------------+
| alteration                      | runs that fail          | first error                                   |
+=================================+=========================+===============================================+
| limit taken at the search start | 10 of 12, all but       | ``bist`` slice 0 word 1 at limit 2, pick 1    |
| of the slice before             | ``workload`` and        | of valley 0 without ``last_valley``           |
|                                 | ``bist_faults``         |                                               |
+---------------------------------+-------------------------+-----------------------------------------------+
| limit ignored (four picks)      | the same 10             | ``four_picks`` slice 3 word 2 at limit 3,     |
|                                 |                         | pick 2 without ``last_valley``                |
+---------------------------------+-------------------------+-----------------------------------------------+
| live limit instead of the copy  | ``ring``, ``extremes``, | ``ring`` slice 0 word 3, after limit 3 landed |
|                                 | both ``reset_ring``     | in the search of slice 0 at limit 2           |
+---------------------------------+-------------------------+-----------------------------------------------+
| limiting pick without           | 11 of 12, all but       | ``four_picks`` slice 0 word 3, pick 3 of      |
| ``last_valley``                 | ``bist_faults``         | valley 0 without ``last_valley``              |
+---------------------------------+-------------------------+-----------------------------------------------+
| limit copied a cycle after the  | ``ring`` only           | ``ring`` slice 14 word 11, a terminator where |
| threshold                       |                         | 0x0400 at limit 1 gives a pick. The write     |
|                                 |                         | landed on the start edge, so the search ran   |
|                                 |                         | the old 0x0700 with the new limit 1           |
+---------------------------------+-------------------------+-----------------------------------------------+

The checks of the bench on its own cases (valleys that end on the limit,
picks of the limited slices, the landing in mid-search, and no setup change
before an unknown search start) were each seen to fail once on a bench copy
with smaller or fewer cuts or with a write moved late. The checks of the
sweep on itself failed on bench copies with the steps out of order, with
every landing before the search start, and with one threshold in all three
pairs. The landing cycles of the sweep were read from the search start and the
capture strobe in a separate build with a probe.

3 Known misses
==============

The surviving mutants are listed in the table below with the reason that no
port-visible test catches them. They stay listed, and the design was not
changed to remove them.

========  =============================================  ====================================================
mutant    change                                         reason it survives
========  =============================================  ====================================================
100       column operand valid stuck at 1                the extra accumulate steps are overwritten before
                                                         step 0 or land after the result is taken
103       search best-clear flag without reset           it only clears a best that is already empty, and the
                                                         first search clock reloads it
108       valley-15 records made lane operations         they count at lane addresses 480 to 511, which
                                                         nothing reads, and only raise the macro's enables
91        search phase bit 2 stuck at 1 outside ISSUE    the search enters ISSUE only from LOAD or from a
                                                         split, and both reset the phase, so the bad phase
                                                         is never used; the mutants check proved it
                                                         equivalent in one run and left it undecided in
                                                         others
========  =============================================  ====================================================

The numbers are those of the mutants check on the RTL of commit ae9facb
(the changed lane and ring node), where the draw renumbered the survivors
of the freeze (101, 104, 109 and 92 there).

4 Weaknesses
============

The following weaknesses are known and not covered by any run:

- The macros are faulted only in the testbench models, one fault a macro,
  and only the faults of section 1.2 are planted. Coupling faults and faults
  that show only at speed are not modelled.
- Scan is not simulated by the bench, which holds the test pins at 0.
- Reset synchronizers that power up at 0 give no falling edge in a
  simulation that starts with the reset low, so flops behind a stopped
  gated clock would keep their power-up value. The bench therefore pulses
  both resets twice at start-up. Silicon resets asynchronously and does not
  need this.
- A reset asserts at once, and some flops of the ring stay out of a reset
  that clears part of their input cone. The two capture strobes can go
  metastable when ``ring_rst_n`` asserts, and the setup register and the
  ring register of the ring node can be torn when ``rst_n`` asserts at an
  update or a capture. The sites, outcomes and rates are given in the
  specification, section 4.2.1 (Reset assertion at the crossings). Only the
  torn setup register does not recover by itself. Reset-domain crossings
  are not judged by sign-off, and the bench cannot show metastability.
- The bench accepts ``in_ready`` rising up to four cycles after the 480
  merge cycles that follow a held store being freed, because the moment
  that the search releases the store is not visible at the ports.
- The setup sweep of the ``ring`` run steps the landing of a transfer by
  one ``clk`` cycle against the search start through the ratio of the two
  clock periods (40 ns and 8.333 ns) and the 480 merge cycles. If either
  changes, the sweep fails its check that both sides of the start are
  reached, but it does not move itself back onto the start.
- A torn held word that pairs a new threshold with an old pick limit
  (design review, PL-3) needs an asynchronous reset inside a clock edge
  and is not simulated.
- The set term of ``align_lost`` is not seen to need ``in_ready``: a copy
  that sets the flag on ``in_valid`` alone passes every run, because
  ``in_ready`` is low only at count 0 (interface, section 7.1), where no
  beat sets the flag. Sign-off's ``equiv`` check compares the ECO's layout
  with the patched RTL, which has the accept term.
- The mutants check draws 50 mutants from the whole RTL, and in its run on
  the patched RTL no mutant fell in the alignment logic, so the mutants
  figures say nothing about it. The altered copies above stand in.
- The flag sees only a marked beat inside an open slice. A slice that
  lacks its marked beat, or an extra beat after beat 4,095, lands at count
  0 and is dropped without a sign, and a short slice is flagged only when
  the next slice's marked beat falls inside it (interface, section 3).
- Several figures of the interface specification at the edges of the
  resets and of BIST have no check in the bench: the two ``ring_clk`` edges
  after ``ring_rst_n`` rises on which the node ignores its controls
  (section 6.1), the stale status word that a capture on the third to
  sixth edge after ``ring_rst_n`` rises can read (section 6.3), the bound of 12 ``ring_clk``
  cycles on a transfer that waits for another (section 6.2), the BIST
  requests dropped near a reset (section 9.3) and the search start 489
  cycles after the last beat of a slice (section 4.4). They were measured
  in short simulations of the patched RTL driven at the ports, which are
  not part of the repository.
