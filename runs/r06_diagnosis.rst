.. ------------------------------------------------------------------
.. r06_diagnosis.rst
.. Causes of the misses of run 9
.. ------------------------------------------------------------------

=========================================
Run 9 read again: causes of the misses
=========================================

1 Scope
=======

This record reads the database and sign-off data of run 9 (commit a284415,
``make signoff`` from a clean clone) again, to find the cause of each miss
before the next run. Nothing was rebuilt. Every figure below comes from
OpenROAD or OpenSTA sessions on that run's ``6_final.odb`` and sign-off's
files, at the corner named.

2 Correlation of the flow with sign-off
=======================================

Sign-off read the lane path 0.29 ns slower than the flow's final report
(-0.095 ns against +0.198 ns). The two extract with the same OpenRCX rules.
Three differences were tried one at a time on the same endpoint
(``g_lane[1].u_lane.write_data[30]``, slow corner).

==============================================================  ===========
parasitics and constraints                                      slack (ns)
==============================================================  ===========
flow's extraction, platform via resistance (2 ohm a cut)        +0.198
extraction with the LEF's via resistance (20 ohm a cut)         +0.198
the same with sign-off's effective SDC in place of func.sdc     +0.198
the same SPEF with ``*C_UNIT 1.12 PF``                          -0.0945
sign-off                                                        -0.0945
==============================================================  ===========

Sign-off extracts once and scales every capacitance by 1.12 at the slow
corner and by 0.88 at the fast one (typical 1.0). The flow's final report
reads one unscaled SPEF for every corner, and its estimates after placement
and global routing carried no such factor. The platform's estimate file also
writes 2 ohm a via cut into the database, against the LEF's 20 ohm, which
did not move this path but is corrected too.

Fix: ``flow/layer_rc.tcl`` replaces the platform's file
(``LAYER_PARASITICS_FILE``). It sets the layer and wire figures per corner
with sign-off's capacitance factor and restores the LEF's via resistance.
Repair after the tree and after global routing (``flow/grt_repair.tcl``)
then works against the wires that sign-off sees.

3 The lane path
===============

The worst setup path of run 9, from sign-off's report (slow corner), is
summed by kind in the table below. The data path took 7.64 ns from the
launching clock pin.

==============================================  ======  ===========================
part                                            ns      cells
==============================================  ======  ===========================
clock-to-output of ``write_address[4]``         0.43    ``sg13g2_sdfrbpq_1``
hold buffer and its repeater on that output     1.07    ``dlygate4sd3_1``, ``buf_1``
9-bit address compare                           1.16    six gates
fanout of the match to 32 bits                  1.02    three ``buf_1``/``buf_2``
forward select                                  0.41    ``a21oi``, ``a22oi``
16-bit increment, ripple                        2.66    fifteen gates
last gate into 56 fF of wire                    0.66    ``a21oi_1``
==============================================  ======  ===========================

Logic depth is the main part (the compare, its fanout and the ripple
increment take 4.8 ns). The hold buffer sits on ``write_address``, which
drives port A of the macro, whose address hold is about 1.0 ns; the compare
shares that net, so it pays for the buffer. Placement is not the cause: the
launching and capturing flops are clocked 0.09 ns apart and lie in the same
lane region. The specification's lane now writes port A from L2 and has no
loop (specification, section 2.1), so this path is gone.

4 Power of the ingest-only window
=================================

The breakdown below comes from ``scripts/own/power_breakdown.py`` on the
instance power of run 9's windows (typical corner, routed netlist,
sign-off's typical SPEF, activity from the netlist run of the sustained
workload). Each group column gives mW and cells. Tool-added cells take the
unit of most of their loads.

::

    pb_ingest_only: standard cells 26.65 mW
      unit            mW      clock gate     clock tree    hold buffer          logic    port buffer       register  repair buffer   (mW and cells per group)
      lanes        21.47      0.10    16     9.50   414     0.16   222     0.79  6902     0.00     1    10.48  1760     0.45   967
      ingest        2.58      0.01     2     1.32    41     0.12    85     0.00   110     0.10    80     0.72    93     0.29    50
      ring          0.90      0.00     2     0.65    71     0.00    20     0.00   430     0.00     6     0.20   179     0.04    83
      control       0.85      0.01     1     0.65    28     0.00    22     0.00   138     0.00     1     0.19    36     0.00    14
      shared        0.47      0.00     0     0.09   544     0.29   412     0.00    41     0.00    38     0.00     0     0.08   314
      merge         0.29      0.00     2     0.29    62     0.00    27     0.00  1347     0.00     0     0.00   162     0.00   121
      BIST          0.06      0.00     1     0.00     9     0.00    13     0.04   520     0.00     0     0.01    38     0.01    61
      search        0.01      0.00    34     0.00   473     0.00   486     0.00  4846     0.00     2     0.01  1597     0.00  1039
      array         0.01      0.00     9     0.00   465     0.01   293     0.00 17454     0.00     4     0.00  1957     0.00  1496
      stores        0.00      0.00     2     0.00    26     0.00     0     0.00   210     0.00     0     0.00    66     0.00    30
      output        0.00      0.00     5     0.00    53     0.00    51     0.00   356     0.00     1     0.00   154     0.00    66
      all          26.65      0.13    74    12.51  2186     0.57  1631     0.84 32354     0.11   133    11.62  6042     0.87  4241
    pb_full_load: standard cells 48.54 mW
      unit            mW      clock gate     clock tree    hold buffer          logic    port buffer       register  repair buffer   (mW and cells per group)
      lanes        21.27      0.10    16     9.50   414     0.15   222     0.74  6902     0.00     1    10.35  1760     0.44   967
      array        17.84      0.04     9     6.38   465     0.06   293     2.89 17454     0.00     4     7.64  1957     0.84  1496
      search        3.62      0.08    34     2.18   473     0.01   486     0.06  4846     0.00     2     1.22  1597     0.07  1039
      ingest        2.58      0.01     2     1.32    41     0.12    85     0.00   110     0.10    80     0.73    93     0.29    50
      shared        0.92      0.00     0     0.55   544     0.27   412     0.00    41     0.01    38     0.00     0     0.09   314
      ring          0.90      0.00     2     0.65    71     0.00    20     0.00   430     0.00     6     0.20   179     0.04    83
      control       0.85      0.01     1     0.65    28     0.00    22     0.00   138     0.00     1     0.19    36     0.00    14
      merge         0.32      0.00     2     0.29    62     0.01    27     0.00  1347     0.00     0     0.02   162     0.00   121
      stores        0.13      0.01     2     0.07    26     0.00     0     0.00   210     0.00     0     0.05    66     0.00    30
      BIST          0.08      0.00     1     0.00     9     0.00    13     0.04   520     0.00     0     0.01    38     0.02    61
      output        0.04      0.00     5     0.02    53     0.00    51     0.00   356     0.00     1     0.01   154     0.00    66
      all          48.54      0.25    74    21.61  2186     0.61  1631     3.74 32354     0.11   133    20.42  6042     1.79  4241

The eight lanes draw 21.5 of the 26.7 mW of the ingest-only window, and
of that the registers (1,760 flops clocked in every cycle) draw 10.5 mW and
their clock tree (414 cells, every buffer ``sg13g2_buf_16``) 9.5 mW. Logic,
hold and repair buffers of the lanes draw 1.4 mW together. The register and
clock-tree power follows the count of flops clocked in every cycle, so the
specification's new lane, with about 74 clocked flops a lane in place of
220, is the fix. With the lane's register and tree power scaled by that
count (74/220), the ingest-only window is estimated at about 13.4 mW and
full load at about 35.5 mW, a ratio of about 38%.

The timing repair buffers of run 9 are listed by kind in the table below
(from the flow's logs and the cell names of ``6_final.odb``).

=========================  =======  ==========================================
kind                       cells    where
=========================  =======  ==========================================
fanout, slew and load      4,229    4,077 inserted by placement's repair for
                                    538 nets above the fanout limit of 8;
                                    lanes 967, array 1,496, search 1,039
hold                       1,631    mostly port A pins of the lane macros
                                    (address and data hold about 1.0 ns);
                                    0.57 mW in the ingest-only window
setup                      0        one gate resized after the tree
=========================  =======  ==========================================

Hold buffers on lane and scan paths draw 0.16 mW in the lanes during
ingest, so they are not a cause.
