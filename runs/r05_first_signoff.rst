.. ------------------------------------------------------------------
.. r05_first_signoff.rst
.. First complete sign-off runs from a clean checkout
.. ------------------------------------------------------------------

=================================================
Runs 8 and 9: first complete sign-off from source
=================================================

1 Result
========

``make signoff`` ran twice from a clean clone of the repository, each time
from synthesis to GDS, the hand-off views, ``signoff run signoff/srp.toml``
in the modes ``func``, ``shift`` and ``mbist`` at every corner, and the
project's own checks. Run 8 used commit d14a6e0 and took 79 minutes on 8 threads. Run 9
used commit a284415, which adds the repair margins at the tree stage and
``--record``, and took 77 minutes. The RTL of both is that of the
freeze, commit 84bb287.

The sign-off verdicts of both runs are given in the table below. A dash
means a pass.

==============  ==================================  ==================================
check           run 8 (d14a6e0)                     run 9 (a284415)
==============  ==================================  ==================================
slack           setup -0.091 ns, 2 endpoints;       setup -0.095 ns, 1 endpoint;
                hold -0.006 ns, 1 endpoint          hold -0.019 ns, 1 endpoint
electrical      slew 8 pins, load 2 pins            slew 2 pins, load 2 pins
record          no row in ``runs/signoff.csv``      not applicable, the run wrote
                                                    the row (``--record``)
every other     .                                   .
==============  ==================================  ==================================

Every other check passed in both runs: drc (28 minutes in run 9), lock,
design, size, structure, equiv, placement, crossings, coverage, antenna, grid, routing, bench,
parasitics, corners, power, lvs, macros, gatesim (every bench run, memory
BIST included, on the synthesized and the final netlist from three random
starts and from all ones), exceptions, constrained, clocks, sdc, rtl, ir,
mutants and goals. The worst setup path of run 9:

::

    fail setup/func/slow_1p08V_125C: -0.094519 ns (at least 0),
         g_lane[1].u_lane.write_address[4]$_DFF_P_/Q to g_lane[1].u_lane.write_data[30]$_SDFF_PP0_/D;
         1 of 13194 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.01914 ns (at least 0),
         u_mbist.value_q$_DFFE_PN0P_/Q to g_lane[5].u_lane.u_ram.u_macro/A_BIST_DIN[31];
         1 of 13169 endpoints miss

The flow's figures of run 9 are given in the table below.

==================================  ======================================
figure                              run 9
==================================  ======================================
after the tree                      WNS +0.30 ns, TNS 0, hold +0.15 ns
global route                        WNS -0.26 ns, TNS -1.18 ns, overflow 0
detailed route                      0 violations, 0 antenna violations
flow's final report                 WNS +0.20 ns, TNS 0
standard cells                      46,732, 804,216 um2
sequential cells                    6,042
clock buffers                       1,663 (34 added for fanout, 19 delay
                                    buffers removed)
timing repair buffers               6,009
utilization                         52.3%
==================================  ======================================

The own checks of run 9 are given in the table below. Those of run 8
differed by at most 10 ps and 0.1 points, current density aside.

=================  ======================================================  =======
check              figure                                                  verdict
=================  ======================================================  =======
scan shift         8 chains, 6,042 flops, 1,104 cycles at 40 ns             pass
four-state         0 unknown output samples, RTL and final netlist          pass
clock tree slow    insertion 2.783 ns, skew 0.508 ns, SRAM lead 36 ps       pass
clock tree typ     insertion 1.789 ns, skew 0.321 ns, SRAM lead 22 ps       pass
clock tree fast    insertion 1.264 ns, skew 0.259 ns, SRAM lead 9 ps        pass
utilization        52.31%                                                   pass
power ratios       idle 10.1%, ingest only 54.9%, search only 55.4%        fail
current density    Metal1 148.0%, Metal5 119.0% of the bound                fail
=================  ======================================================  =======

The power windows of run 9, standard cells and macros apart, are given in
the table below.

===========  ============  ==========  ===========
window       cells (mW)    macros      of full load
===========  ============  ==========  ===========
full load    48.540        66.287      100.0%
ingest only  26.651        66.532      54.9%
search only  26.895        0.057       55.4%
idle         4.898         0.003       10.1%
===========  ============  ==========  ===========

2 Diagnosis
===========

Both timing misses are single endpoints that the flow's own extraction
reads with margin (+0.20 ns of setup after routing). Sign-off's parasitics
read the lane's write-data path 0.3 ns slower. Raising the setup margin at
the tree stage from 0.05 to 0.30 ns between the two runs did not move this
endpoint, since the flow's estimate already met it by more than that. The
hold miss is on the BIST data net of one SRAM at the slow corner, where the
macro's hold time is longest. Both need an ECO on the routed database with
sign-off's parasitics, which has not routed yet (``r04_two_gate_levels.rst``).

The slew miss is the net from ``_47783_`` into ``u_merge.channel_sum``, and
the load misses are two drivers 2% to 7% over 300 fF. ``repair_design``
with margins after timing repair cut the slew misses from eight pins to
two.

The ingest-only power ratio is structural. Of 48.5 mW of standard-cell
power at full load, flops and the clock tree take 42 mW. During ingest the
eight lanes clock their pipeline, write and forwarding registers every
cycle, while the search side at four columns draws about as much. A lane
that wrote and forwarded only the 16-bit count that changes, with the
macro's bit mask, would halve its data registers. That is an RTL change
after the freeze and needs its own review.

In both runs the current-density check of the commit under test could
not read sign-off's current file, which gives no widths or cut counts,
and failed. The check of commit 93d2834 matches each row to the routed
grid, and on the sign-off data of run 9 it found a Metal1 rail end beside
a via stack at 148.0% and a 4 um Metal5 SRAM strap beside a TopVia1 tap
at 119.0% of 70% of the LEF limit. Connections from the Metal1 rails to
the Metal5 straps and wider SRAM straps are the fix. It needs a new grid
and a new run.

3 Not checked
=============

Run 9's own checks ran with the scripts of commit a284415, and the
current-density figure above with those of commit 93d2834 on the same
sign-off data, since the former could not read it. No post-route ECO was
run. The verdict of run 9 was read against the pending list of commit
a284415, which did not yet hold the rows for slack and electrical.
``signoff run signoff/srp.toml`` run again on the same build with the
pending list of commit ec8311a ended:

::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN srp (not signed off): 28 passed; open: slack, electrical
