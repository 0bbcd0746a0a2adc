.. ------------------------------------------------------------------
.. r12_power.rst
.. Power of the four workloads, runs 17, 20, 26 and 27
.. ------------------------------------------------------------------

=====================================
Run 17: power of the four workloads
=====================================

1 Method
========

The power figures below come from run 17, ``make signoff`` from a clean
clone of commit b708c23, through the own check ``power-ratios``
(``scripts/own.mk``). The routed netlist of the ECO's database was
simulated with Verilator in the bench's sustained workload, with the
bench's own SRAM models, and the value change dump was cut into the four
windows that the bench prints as FIGURE lines. OpenROAD then read the
database, the kit's typical Liberty (1.20 V, 25 C) for cells and macros,
sign-off's extracted typical SPEF (capacitance scale 1.0) and each
window's activity, with propagated clocks, and reported the power of the
window.

The windows are given in the table below, with the share of the design's
pins that took their activity from the dump.

=============  ===========  ===========  ======  ===============
window         start (ns)   end (ns)     cycles  pins annotated
=============  ===========  ===========  ======  ===============
full load      126,247.6    144,224.0    2,157   100% (139,572)
ingest only    11,838.4     45,966.2     4,095   100% (139,572)
search only    164,375.6    182,360.4    2,158   100% (139,572)
idle           183,193.7    201,526.3    2,200   100% (139,572)
=============  ===========  ===========  ======  ===============

Full load is the window in which slice N is searched while slice N+1 is
ingested. Ingest only is the first slice before any search, search only the
search of the last slice with no ingest, and idle the engine after the last
result with the clocks running.

In the sustained workload the search accepted 12.75 picks a slice and
scored 27.5 (FIGURE lines ``picks_per_slice`` and
``scored_picks_per_slice``), and its result latency was 2,638 cycles (480 of merge and 2,158 of
search). The
specification's figure of about 4,100 cycles at four columns assumes four
picks in every valley. The bench case ``four_picks``, in which every valley
takes four accepted picks, measured 4,422 cycles against the bound of
4,740 (*SRP soft-read placement engine: verification*, section 2.1).

2 Power by window
=================

Standard-cell power is split into OpenROAD's groups in the table below,
in mW. The macro column rests on the typical SRAM Liberty's internal power
tables and is an estimate.

===========  =========  =============  =====  ==========  ===========  ==========
window       registers  combinational  clock  cells (mW)  macros (mW)  total (mW)
===========  =========  =============  =====  ==========  ===========  ==========
full load    14.49      6.09           18.49  39.07       66.28        105.35
ingest only  5.69       2.09           9.22   16.99       66.54        83.54
search only  10.13      4.61           12.39  27.14       0.06         27.19
idle         1.33       0.63           3.11   5.08        0.00         5.08
===========  =========  =============  =====  ==========  ===========  ==========

The specification's limits hold on standard-cell power, and the ratios to
full load are as follows.

============  ===========  ======  =======
window        ratio        limit   result
============  ===========  ======  =======
idle          13.0%         15%     pass
ingest only   43.5%         45%     pass
search only   69.5%         85%     pass
============  ===========  ======  =======

Sign-off's own power check, on the full-load window of the same netlist,
read 105.43 mW in total, of which 66.30 mW in macros, against
105.35 mW here.

3 Power by unit
===============

The own check writes the standard-cell power of each window by unit
(instance prefix) and by kind of cell in ``breakdown.txt``. The excerpt
below gives the full-load and ingest-only windows in mW, with the cell
counts left out (clock gates, clock tree, hold buffers, logic, port
buffers, registers and repair buffers).

::

    full_load: standard cells 39.07 mW
    unit       total   gate   tree   hold  logic   port   regs  repair
    array      18.10   0.04   6.58   0.01   2.88   0.00   7.60    1.00
    lanes      11.76   0.13   5.96   0.12   0.52   0.00   4.48    0.54
    search      3.42   0.08   1.98   0.00   0.06   0.00   1.22    0.08
    ingest      3.08   0.01   1.78   0.10   0.00   0.17   0.70    0.31
    control     0.86   0.01   0.66   0.00   0.00   0.00   0.19    0.00
    ring        0.79   0.00   0.58   0.00   0.00   0.00   0.20    0.00
    shared      0.77   0.00   0.53   0.21   0.00   0.00   0.00    0.03
    stores      0.13   0.01   0.07   0.00   0.00   0.00   0.05    0.00
    BIST        0.08   0.00   0.00   0.00   0.04   0.00   0.01    0.02
    output      0.04   0.00   0.02   0.00   0.00   0.00   0.01    0.00
    merge       0.03   0.00   0.01   0.00   0.00   0.00   0.02    0.00
    all        39.07   0.28  18.17   0.45   3.52   0.17  14.49    1.99
    ingest_only: standard cells 16.99 mW
    unit       total   gate   tree   hold  logic   port   regs  repair
    lanes      11.91   0.13   5.96   0.14   0.56   0.00   4.56    0.55
    ingest      3.08   0.01   1.78   0.10   0.00   0.17   0.70    0.31
    control     0.86   0.01   0.66   0.00   0.00   0.00   0.19    0.00
    ring        0.79   0.00   0.58   0.00   0.00   0.00   0.20    0.00
    shared      0.25   0.00   0.04   0.21   0.00   0.00   0.00    0.00
    BIST        0.06   0.00   0.00   0.00   0.04   0.00   0.01    0.01
    array       0.01   0.00   0.00   0.00   0.00   0.00   0.01    0.00
    search      0.01   0.00   0.00   0.00   0.00   0.00   0.01    0.00
    merge       0.01   0.00   0.00   0.00   0.00   0.00   0.00    0.00
    stores      0.00   0.00   0.00   0.00   0.00   0.00   0.00    0.00
    output      0.00   0.00   0.00   0.00   0.00   0.00   0.00    0.00
    all        16.99   0.16   9.02   0.46   0.61   0.17   5.69    0.89

The array and the search side take most of the full-load power, and the
lanes most of the ingest side. In the ingest-only window the lanes' clock
tree (about 6 mW) and registers (about 4.5 mW) dominate.

4 Slow corner
=============

Leakage is highest at the slow corner (1.08 V, 125 C), so the full-load
and idle windows were also read there. The source is run 20, ``make
signoff`` from a clean clone of commit 48ac651, which holds the flow
inputs of release 1.1 and whose sign-off and own checks read as run 19's.
The power script read the ECO's database of run 20 with the kit's slow
Liberty (``slow_1p08V_125C``) for cells and both SRAMs, sign-off's slow
SPEF and the two windows that run 20's own check had cut from its dump,
with ``POWER_CORNER=slow``. Every one of the 141,012 pins took its
activity from the dump at both corners. The typical figures are those of
run 20's own check on the same windows.

Both corners are given side by side in the table below, in mW. Leakage is
part of each total and is listed on its own. The macro figures are
estimates from the SRAM Liberty's internal power and leakage tables.

========================  ==========  ==========  ==========  ==========
figure (mW)               full load,  full load,  idle,       idle,
                          typical     slow        typical     slow
========================  ==========  ==========  ==========  ==========
registers                 14.57       12.34       1.34        1.16
combinational             6.17        5.10        0.66        0.58
clock                     20.69       16.46       2.95        2.38
cells                     41.43       33.91       4.95        4.12
macros (estimate)         66.28       54.37       0.00        0.02
total                     107.71      88.28       4.95        4.14
leakage, cells            0.011       0.049       0.011       0.050
leakage, macros           0.003       0.018       0.003       0.018
idle / full load, cells   .           .           12.0%       12.2%
========================  ==========  ==========  ==========  ==========

Total power is about 18% lower at the slow corner, near the square of the
supply ratio (0.81), since nearly all of it is switching and internal
power. Leakage rises almost fivefold, from 14 to 67 uW, and still stays
below 0.1% of full-load power and below 2% of idle power. Idle
standard-cell power is 12.2% of full load at the slow corner, against the
limit of 15%.

5 Release 1.2 and release 1.3
=============================

Release 1.3 (run 27, ``make signoff`` from a clean clone of commit 8048832)
sizes the clock buffers by their load (*SRP soft-read placement engine:
specification*, section 7.1). Its own power check gave the typical
figures below. The slow figures of both releases come from the same power
script with ``POWER_CORNER=slow``, the kit's slow Liberty for cells and
SRAMs, sign-off's slow SPEF of each run and the windows that each run's
own check cut from its dump; release 1.2's are those of run 26's ECO
database. Every pin took its activity from the dump in every window.

The standard-cell power of each window is given in the table below, in mW.

===========  ============  ============  ============  ============
window       1.2, typical  1.3, typical  1.2, slow     1.3, slow
===========  ============  ============  ============  ============
full load    41.45         35.98         33.92         29.69
ingest only  17.01         14.30         13.98         11.88
search only  29.38         25.35         24.06         20.91
idle         4.96          3.69          4.13          3.12
===========  ============  ============  ============  ============

At the typical corner idle is 10.2% of full load (release 1.2: 12.0%),
ingest only 39.7% (41.0%) and search only 70.4% (70.9%). At the slow
corner they are 10.5%, 40.0% and 70.4%. The cells' leakage is 0.010 mW
at the typical corner and 0.045 mW at the slow one in release 1.3 (0.011
and 0.049 mW in release 1.2). The macros' estimate is unchanged: 66.28 mW
at full load, typical, and 54.37 mW slow.

The full-load window at the typical corner is split by kind of cell in
the table below, in mW, from the breakdown of each run's own check.

=============  ===========  ===========
kind           release 1.2  release 1.3
=============  ===========  ===========
clock tree     19.77        14.31
registers      14.58        14.58
logic          3.56         3.52
repair buffer  1.98         1.94
clock gate     0.88         0.86
hold buffer    0.52         0.62
port buffer    0.16         0.15
all            41.45        35.98
=============  ===========  ===========

The same window is split by unit in the table below, in mW. In release
1.3 the shared part holds the 680 spare cells, which draw leakage only.

=========  ===========  ===========
unit       release 1.2  release 1.3
=========  ===========  ===========
array      19.69        17.46
lanes      11.96        10.37
search     4.64         4.04
ingest     2.28         1.98
merge      0.87         0.56
control    0.76         0.45
ring       0.66         0.36
shared     0.34         0.54
stores     0.13         0.10
BIST       0.08         0.08
output     0.04         0.03
=========  ===========  ===========

The clock-tree buffers of the full-load window are given by size in the
table below, from the instance powers of each own check.

==================  ===========  ===========  ===========  ===========
cell                1.2 (cells)  1.2 (mW)     1.3 (cells)  1.3 (mW)
==================  ===========  ===========  ===========  ===========
``sg13g2_buf_16``   1,862        19.73        699          7.37
``sg13g2_buf_8``    .            .            1,078        6.53
``sg13g2_buf_4``    .            .            53           0.21
``sg13g2_buf_2``    .            .            53           0.16
==================  ===========  ===========  ===========  ===========

The saving is in the tree alone: registers, logic and repair buffers draw
what they drew in release 1.2, and the hold buffers 0.10 mW more, since
the faster leaves and the earlier launch of the search unit's registers
left more short paths to repair. The trunk and the ring clock's tree were
sized with the rest, so idle fell by 1.27 mW, more than in proportion.

6 Not measured
==============

Macro power was not characterised on extracted parasitics, so the macro
column is an estimate from the typical Liberty, and at the slow corner
from the slow one. The ingest-only and search-only windows were run at the
slow corner for runs 26 and 27 only (section 5), and no window was run at
the fast corner. Sign-off's own
power check reads the typical corner only (run 20's script read the
typical Liberty and SPEF), so the slow figures have no sign-off figure to
compare against.
