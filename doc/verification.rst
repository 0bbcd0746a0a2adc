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
rule, and the result words of a slice. Every word on ``out_data`` is
compared with the model, and the port rules of the specification (in_ready
timing, latency, word order, reset outcomes, status fields) are checked on
every cycle. Inputs change and outputs are sampled on the falling edge of
``clk``, so the gated clocks inside the block never race the bench.

The runs are listed in the table below. Each gets ``+period_ns=8.333`` last.

==============================  ================================================================
plusargs                        content
==============================  ================================================================
``+test=workload``              five back-to-back slices at full rate, then search only and idle;
                                prints ``slice_cycles``, ``latency_cycles`` and the power windows
``+test=bist``                  BIST while idle, a second request during BIST, a request in
                                mid-slice, then a checked slice
``+test=reset_clk +seed=1``     ``rst_n`` alone in mid-ingest (source carries on), during search
``+test=reset_clk +seed=3``     and output, and just after a ``bist_run`` transfer lands
``+test=reset_ring +seed=2``    ``ring_rst_n`` alone at each ring cycle of a setup transfer, both
``+test=reset_ring +seed=4``    resets together, ``ring_rst_n`` during the setup request after
                                ``rst_n``, and ``rst_n`` released under ``ring_rst_n``
``+test=ring``                  ring shift, capture and update and their meeting cases, status
                                fields, a threshold change during a search
``+test=backpressure +seed=1``  random ``in_valid`` and ``out_ready`` with long stalls, so the
``+test=backpressure +seed=2``  store ping-pong holds ``in_ready`` low
``+test=extremes``              whole slice in one bin, valley 15 only, empty valleys, ties, a
                                valley with class 0 only in bin 0, valley 14, thresholds 0 and
                                0xFFFF
==============================  ================================================================

The power windows are the bench lines ``FIGURE ingest_only_start_ns``,
``full_load_start_ns``, ``search_only_start_ns``, ``idle_start_ns`` and their
``_end_ns`` partners. Ingest only, search only and idle are windows of the
``workload`` run rather than runs of their own.

2 Results
=========

The figures of the full sign-off run 8 (commit d14a6e0, with the RTL of
the freeze at commit 84bb287) are given in the table below.

=====================================  ===============  ================
figure                                 measured         limit
=====================================  ===============  ================
bench runs passing                     10 of 10         every run
``gatesim`` items passing              20 of 20         every item
``slice_cycles``                       4,576            at most 4,576
``latency_cycles``                     2,638            at most 4,740
line coverage                          99.7%            at least 90%
branch coverage                        98.6%            at least 90%
mutants caught, all modules            27 of 30         at least 26
mutants caught, control logic          16 of 20         at least 14
=====================================  ===============  ================

Coverage has been part of CI since the RTL freeze. The bench runs on the
synthesized and the final netlist in the ``gatesim`` check, from three
random starts and from all ones, and every run passed there in runs 8
and 9, the memory BIST run included.

3 Known misses
==============

The surviving mutants are listed in the table below with the reason that no
port-visible test catches them. They stay listed, and the design was not
changed to remove them.

========  =============================================  ====================================================
mutant    change                                         reason it survives
========  =============================================  ====================================================
21        one BIST compare bit stuck at 0                only a faulty memory shows it, and the bench cannot
                                                         inject a fault into a macro
22        BIST write strobe inverted at the last op      gives one write of zero at address 0 or 511 on entry
                                                         to BIST, which the first March element overwrites
27        BIST data background stuck at 0                every read of a fault-free memory still matches
101       column operand valid stuck at 1                the extra accumulate steps are overwritten before
                                                         step 0 or land after the result is taken
104       search best-clear flag without reset           it only clears a best that is already empty, and the
                                                         first search clock reloads it
109       valley-15 records counted in lane 1            they land at lane addresses 480 to 511, which
                                                         nothing reads
92        search phase bit 2 stuck at 1 outside ISSUE    the search enters ISSUE only from LOAD or from a
                                                         split, and both reset the phase, so the bad phase
                                                         is never used; the mutants check proved it
                                                         equivalent in one run and left it undecided in
                                                         others
========  =============================================  ====================================================

4 Weaknesses
============

The following weaknesses are known and not covered by any run:

- A failing BIST (``bist_fail`` set, a non-zero ``fail_map``) is never seen,
  because no fault can be injected into a macro from the ports.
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
- The mutant 17 check (ring side keeping its handshake through ``rst_n``)
  depends on the phase of the reset, and fails in only some of its passes.
- The bench accepts ``in_ready`` rising up to four cycles after the 480
  merge cycles that follow a held store being freed, because the moment
  that the search releases the store is not visible at the ports.
