.. ------------------------------------------------------------------
.. r11_release.rst
.. Run 17: clean-checkout run of release 1.0
.. ------------------------------------------------------------------

========================================
Run 17: the clean-checkout run of 1.0
========================================

1 Run
=====

Release 1.0 is commit b708c23. Its flow inputs (RTL, constraints, flow
scripts, sign-off configuration and own checks) are those of commit
defce8f, which run 15 built. Run 17 was ``make signoff`` from a clean
clone of b708c23 on 8 threads, with an empty home folder, followed by
``signoff run signoff/srp.toml --release`` on the same build. ``make
signoff`` took 107 minutes and the release run 15.

2 Result
========

Sign-off's verdict in ``make signoff`` (``signoff run -j 8 --record``)
was the following.

::

    SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks printed the lines below.

::

    PASS scan chains: 8 chains, 5594 flops
    PASS scan shift: 8 chains, 1040 cycles at 40 ns
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS xprop: 28549 output samples, 0 unknown, 42 words
    PASS clock tree slow: clk insertion 2.852 ns skew 0.537 ns, ring_clk insertion 0.482 ns skew 0.017 ns, macro lead 0.089 ns; wires extracted (slow_1p08V_125C.spef)
    PASS clock tree typ: clk insertion 1.865 ns skew 0.373 ns, ring_clk insertion 0.312 ns skew 0.016 ns, macro lead 0.056 ns; wires extracted (typ_1p20V_25C.spef)
    PASS clock tree fast: clk insertion 1.303 ns skew 0.272 ns, ring_clk insertion 0.218 ns skew 0.016 ns, macro lead 0.036 ns; wires extracted (fast_1p32V_m40C.spef)
    FAIL utilization: 50.91%, target 52.0 +- 1.0, 6_final.odb
    PASS power ratios: standard cells 39.066 mW at full load, ingest_only 43.5%, search_only 69.5%, idle 13.0%
    PASS current density: worst Metal1 0.4656 mA/um at 1.25 times load, 66.5% of 70% of the LEF limit
    PASS read-views: 12 logs with every section and no message

The release run printed the following.

::

    signoff 1.6d: srp (block, ihp-sg13g2); logs in build/signoff/srp
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
            note: the design has 29998 of the 62000 cells planned
    PASS  structure    7 of 7 items passed, 27 s
            note: constant outputs that are listed: 3
            note: unread inputs that are listed: 47
    PASS  equiv        6 of 6 items passed, 77 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  crossings    12 of 12 items passed, 88 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    3 of 3 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 99 s
    PASS  grid         7 of 7 items passed, 395 s
    PASS  bench        16 of 16 items passed, 423 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   28 of 28 items passed, 429 s
    PASS  corners      15 of 15 items passed, 429 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        60 of 60 items passed, 430 s
    PASS  routing      6 of 6 items passed, 468 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  coverage     3 of 3 items passed, 500 s
            note: 5 points in constant functions, or in code that constants switch off, are not counted
    PASS  clocks       24 of 24 items passed, 551 s
    PASS  constrained  26 of 26 items passed, 551 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  exceptions   3 of 3 items passed, 551 s
    PASS  sdc          30 of 30 items passed, 553 s
    PASS  macros       11 of 11 items passed, 558 s
    PASS  lvs          11 of 11 items passed, 559 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed, 618 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 3 of 19729 compare points rest on 20000 random cycles (u_search.region_mask_q[0][31], u_search.region_mask_q[0][62], u_search.region_mask_q[0][93])
    PASS  drc          3 of 3 items passed, 625 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 656 s
            note: survivor 91 (control): rtl/srp_search.sv:343: u_search.phase_q[2] stuck at 1 in 'end else if (state_q == ISSUE) begin', in the logic of u_search.phase_next (Yosys's $mux, pin A, bit 2 of 3)
            note: survivor 100 (control): rtl/srp_column.sv:177: '|step_q' stuck at 1, in the logic of u_search.u_array.g_column[0].u_column.operand_valid_q
            note: survivor 103 (control): rtl/srp_search.sv:518: u_search.best_clear_q is never reset
            note: survivor 108 (control): rtl/srp_lane.sv:81: 'record[3:0] != OUTSIDE_VALLEY' stuck at 1 in 'record_valid & (record[3:0] != OUTSIDE_VALLEY)', in the logic of g_lane[1].u_lane.op_valid
    PASS  gatesim      24 of 24 items passed, 698 s
    PASS  power        4 of 4 items passed, 818 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 126248 to 144224 ns of the run's 203714
    PASS  ir           2 of 2 items passed, 892 s
            note: static, with ideal supplies: VSS over its 5 pin shapes on TopMetal1; VDD over its 5 pin shapes on TopMetal1
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS srp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited with status 2, because the own utilization check
failed. That miss is the one listed in ``signoff/pending``, and the README
says that the block is not fully signed off.

3 Against run 15
================

Every figure that sign-off records was equal to run 15's, and the
``--record`` of run 17 left ``runs/signoff.csv`` unchanged. The own checks'
figures were equal too, including the power breakdown of every window
(``runs/r12_power.rst``).

==============================  ==================  ==================
figure                          run 15 (defce8f)    run 17 (b708c23)
==============================  ==================  ==================
setup / hold (ns)               +0.105 / +0.053     +0.105 / +0.053
placed cells, cell area         44,217, 758,205     44,217, 758,205
utilization                     50.91%              50.91%
clk insertion / skew, slow      2.852 / 0.537 ns    2.852 / 0.537 ns
power at full load (sign-off)   105.43 mW           105.43 mW
power ratios                    43.5 / 69.5 / 13.0  43.5 / 69.5 / 13.0
current density, Metal1         66.5%               66.5%
==============================  ==================  ==================

``make signoff`` ran beside a CI run of the same commit, so its 107
minutes are ten more than run 15's 97.

4 Not run
=========

The kit's extra DRC rules and the density check were not run by sign-off
(its notes say so for a block of over 10,000 cells). Power was measured at
the typical corner only, and the macro power is an estimate from the SRAM's
typical Liberty (``runs/r12_power.rst``).
