.. ------------------------------------------------------------------
.. r10_outline.rst
.. Run 16: smallest outline inside the die-area goal
.. ------------------------------------------------------------------

=================================================
Run 16: the smallest outline inside the die goal
=================================================

1 Change
========

Run 15 met every sign-off check and every own check except utilization,
which read 50.91% against 52% +- 1 on the outline fixed at the freeze. The
locked die-area goal allows 4,240,000 to 4,283,000 um2. Run 16 took the
smallest 1.6:1 core inside that goal at the same margins, 5,368 sites by
426 rows (core 2,576.64 x 1,610.28 um, die 2,596.80 x 1,632.96 um,
4,240,470 um2). Nothing else changed. It was ``make signoff`` from a clean
clone of commit 735c4d2 (branch ``outline``, not merged), on 8 threads, and
took 77 minutes.

2 Result
========

Sign-off passed as in run 15, and the utilization check passed, but the
own clock-tree check failed at the slow corner:

::

    SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS utilization: 51.23%, target 52.0 +- 1.0, 6_final.odb
    clk       5513 sinks  insertion  3.294 ns at u_search.g_word[24].stored_q[0]$_DFF_P_/CLK
                          earliest   2.613 ns at g_lane[4].u_lane.u_ram.u_macro/A_BIST_CLK
    FAIL clk insertion 3.294 ns over 3.0
    FAIL clk skew 0.681 ns over 0.6

The figures of the two runs are compared in the table below.

============================  ===================  ===================
figure                        run 15 (defce8f)     run 16 (735c4d2)
============================  ===================  ===================
die (um2)                     4,261,285            4,240,470
utilization                   50.91% (fail)        51.23% (pass)
setup / hold (sign-off, ns)   +0.105 / +0.053      +0.309 / +0.057
clk insertion / skew, slow    2.852 / 0.537 ns     3.294 / 0.681 ns (fail)
clk insertion / skew, typ     1.865 / 0.373 ns     2.210 / 0.530 ns
clk insertion / skew, fast    1.303 / 0.272 ns     1.579 / 0.443 ns
clock-pin slew at typical     143 ps               145 ps
static drop                   0.86%                0.86%
power ratios                  43.5 / 69.5 / 13.0%  44.3 / 69.3 / 13.7%
current density (worst)       Metal1 66.5%         Metal5 61.9%
placed cells                  44,217               44,343
============================  ===================  ===================

3 Diagnosis
===========

The clock path to the latest register, read on each run's ECO database
with sign-off's slow parasitics, shows where the 0.49 ns went:

::

    run 15                                                  run 16
    u_search_gate GCLK        0.410  1.153                  0.514  1.222
    word gate clk trunk       ...    2.072 (word 24 CLK)    ...    2.263
    clkbuf_0_..g_word[24]..   0.201  2.510  8 loads 304 fF  0.175  2.653  8 loads 334 fF
    wire to the next buffer   0.087  2.596                  0.312  2.965  slew 596 ps
    leaf buffer               0.202  2.798                  0.309  3.274
    register CLK                     2.807                         3.294

The root buffer of valley word 24's gated clock drove eight loads over
334 fF of extracted wire, and the wire to one of its leaf buffers took
0.312 ns at 596 ps of slew, against 0.087 ns in run 15. That points at the
word's leaf buffers or registers standing further apart in the narrower
core, but their placement was not measured. The search unit's gate
(``sg13g2_slgcp_1``) also drove 82 fF against 58 fF. The tree builder's
result moves by a few tenths of a nanosecond with placement, and run 15's
margin of 0.15 ns at the slow corner did not cover it.

4 Outcome
=========

Run 16 is not merged. Each outline meets one of the two own targets and
misses the other, and the clock insertion limit is the one that the
blocks beside ``srp`` are balanced to, so release 1.0 keeps the outline
of run 15 and lists utilization as open. Meeting both needs the clock
tree of the search's valley register file to hold margin on its own (its
word registers kept together, or a buffer level of its own placed at
their centre), which was not tried.
