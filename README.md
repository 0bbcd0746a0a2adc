# srp: soft-read placement engine

`srp` is the soft-read placement engine of a QLC flash controller, shared by
its four flash channels. After the first multi-read of a wordline it counts
the cells of a 32,768-cell slice into a two-class histogram of 15 valleys by
32 fine bins, and picks up to four soft-read boundaries per valley by
mutual-information gain. It is one flat hardened block in IHP SG13G2, clocked
at 120 MHz at the slow corner, with eight two-port lane SRAMs and two
single-port stores.

![Routed srp block of run 26 (release 1.2; its DEF is that of run 25): eight lane macros in the west, two stores in the east, the supply grid on Metal5 and TopMetal1; the 43 cells of the pick-limit ECO are ringed in red](runs/srp_limit.png)

This is release 1.2 of `srp`. It adds a per-valley pick limit to the
setup word (bits 18:17, `pick_limit`; interface specification, section
6.2), so that the read-retry sequencer can ask for fewer soft-read strobes
per valley than four. A limit of 0, the default, keeps the four picks of
release 1.1. The change was made as a functional ECO on the routed
database of release 1.1 (specification, section 11): the RTL, model and
testbench of release 1.1 stay frozen, the change is a set of patches in
`eco/`, and `make limit` synthesizes the patched RTL, computes the logic
that differs (8 flops and 34 gates in place of 3 gates), and places it on
the locked layout of release 1.1. The nets whose pins changed are routed
in a session of their own, in which every other net keeps its wires as
fixed special wiring; a held net that blocks a new pin is released and
routed with them in the next round, and the routed wiring is spliced back
into the layout. The ECO has its own
sign-off configuration, `signoff/srp_limit.toml`, with the same limits, a
`[frozen]` table and its own goals. The run record is
`runs/r15_pick_limit.rst`.

Release 1.2 is **signed off**. Run 26, `make signoff` from a clean clone
of commit 8fa5620 with an empty home (185 minutes), rebuilt release 1.1's
database, the ECO on it and the hand-off views from the ECO's database,
and gave `SIGNOFF PASS srp: 30 passed` for release 1.1's configuration and
`SIGNOFF PASS srp_limit: 30 passed` for the ECO's (its figures recorded in
`runs/signoff.csv`); every own check passed on the ECO's database, the
read-back of the views included. On the same build, `signoff run
--release` then gave `SIGNOFF PASS srp: 30 passed` and `SIGNOFF PASS
srp_limit: 31 passed`, with `record` passing against that file in both.
The ECO's sign-off covers equivalence with the patched synthesis, the
frozen layout (43 cells added, 3 removed, 0 moved, 0 resized), routing
and the kit's DRC deck clean, LVS, slack in every mode and corner (setup
+0.036 ns, hold +0.051 ns), electrical limits, gate-level simulation with
memory BIST, and 111 rerouted nets against the goal of at most 300. The
release commit differs from commit 8fa5620 in documents and records only
(`runs/r15_pick_limit.rst`, section 9).

The way there: run 22 routed the changed nets on the whole database and
rerouted 597 nets. Run 24, `make signoff` from a clean clone of commit
e4b89cf, ended the ECO's configuration in `SIGNOFF FAIL srp_limit: 28
passed; failed: routing, drc` (14 Metal2 spacing violations, 13 of the
deck's rule M2.b): its routing session held each net's segments and vias
but not its patches (`RECT` in DEF), and routed new wires next to them.
Commit f6c2f0f holds the patches too, and run 25 on a copy of run 24's
build passed (`runs/r15_pick_limit.rst`, sections 7 and 8).

Release 1.1 (commit 43db474, run 19, `runs/r13_clock.rst`) signed off
with every check passing, utilization included, and run 20, `make signoff`
from a clean clone of commit 48ac651 with the same flow inputs, reproduced
it exactly. Release 1.0 (commit b708c23, runs 15 and 17) missed the
utilization target on the outline of the freeze; release 1.1 took the
smallest 1.6:1 outline inside the locked die-area goal and gave the clock
tree a structure with margin of its own (specification, section 7).

## Targets and results

The figures come from run 26 (`make signoff` from a clean clone of commit
8fa5620, with `signoff run --release` on both configurations) on the
ECO's database, with sign-off's parasitics (`runs/r15_pick_limit.rst`,
section 9), except where release 1.1 or another run is named.
Power figures rest on the kit's typical cell models with sign-off's typical
parasitics; macro power comes from the SRAM's Liberty model and is an
estimate. The power of the four windows at the typical and slow corners is
given in `runs/r12_power.rst`.

| target | specification | measured (run 26, commit 8fa5620) | source |
|---|---|---|---|
| throughput | at most 4,576 cycles a slice | 4,576 | `signoff` bench, `FIGURE slice_cycles` |
| result latency | at most 4,740 cycles at four columns | 2,638 workload, 4,422 with four picks a valley; 3,612, 2,757 and 1,887 at pick limits 3, 2 and 1 | bench `latency_cycles`, `four_pick_latency_cycles`, `doc/verification.rst` |
| main clock | 120 MHz at 1.08 V, 125 C, 250 ps uncertainty, 5% OCV | setup +0.036 ns, as release 1.1 (run 22: +0.016), every mode and corner | `signoff` slack |
| hold | no violation at any corner | +0.051 ns worst (fast corner) | `signoff` slack |
| slew, load, fanout | Liberty and SDC limits | no violation | `signoff` electrical |
| clock-pin slew | at most 150 ps at typical | 83 ps | `signoff` clocks |
| size | about 31,000 placed instances | 29,923 logic cells; 44,775 placed cells | `signoff` size |
| utilization | 52% | 51.55% | own check `utilization` |
| outline | rectangle 1.6:1 | die 2,596.80 x 1,632.96 um, 4,240,470 um2 (locked goal 4,240,000 to 4,283,000), as release 1.1 | `signoff` goals, frozen |
| pin sides and layers | stream west, offset and ring east, test south; Metal1 to TopMetal1 | as release 1.1 | `signoff` frozen, abstract LEF check |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | slow 2.410 / 0.538 ns, typical 1.570 / 0.355, fast 1.109 / 0.275 | own check `clock-tree` |
| power ratios | idle 15%, ingest 45%, search 85% | idle 12.0%, ingest 41.0%, search 70.9% of 41.45 mW | own check `power-ratios` |
| static IR drop | 2% at 1.25 times full load | 0.88% at full load | `signoff` ir |
| current density | under 70% of the LEF DC limit at 1.25 times load | worst Metal5 0.877 mA/um, 62.6% of that bound | own check `current-density` |
| memory BIST | passes on all ten macros in the final netlist | passes; planted faults reported on the right macro | `signoff` gatesim |
| mutants, coverage | signoff bars | 100% all, 80% control; 99.7% lines, 98.6% branches | `signoff` mutants, coverage |
| scan, four-state | every chain shifts; no unknown output after reset | 8 chains, 5,602 flops; 0 unknown | own checks |
| ECO size | goals of `signoff/srp_limit.toml` | 43 cells added, 0 moved, 0 resized, 3 removed; 111 nets rerouted against at most 300 (run 22: 597) | `signoff` frozen, goals |

The die-area goal was locked at the RTL freeze from the cell area of the
first full pass. The lane was changed after the freeze to cut the
ingest-side power and to remove the update loop (specification, section
2.1; review findings LR-1 to LR-6 in `doc/design_review.rst`), which
removed 1,503 cells, so the core is the smallest 1.6:1 outline inside
that goal: 5,368 sites by 426 rows, 2,576.64 x 1,610.28 um.
The block has no hardened partition, so sign-off's timing is already flat
and the project has no flat-timing script of its own.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model of the search arithmetic and the result words |
| `tb/` | self-checking testbench |
| `constraints/` | SDC of the modes `func`, `shift` and `mbist` |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks |
| `scripts/` | floorplan check, own checks (`scripts/own.mk`) and generators |
| `signoff/` | sign-off configurations of release 1.1 (`srp.toml`) and of the ECO (`srp_limit.toml`), the locked limits, the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks must reject |
| `eco/` | patches of the pick-limit ECO to the frozen RTL, model and testbench, and their `design.json` |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), as
installed on the build machine.

## Use

The test command is `bash .ci/run`, which runs `make ci`:

- `make eco-source`, which applies the patches in `eco/` to a copy of the
  frozen RTL, model and testbench under `build/eco/src`
- `signoff run signoff/srp.toml --only lock,design,bench` and, beside it,
  `signoff run signoff/srp_limit.toml --only lock,design,bench,mutants,coverage`
- the flow through global placement (`make ci-flow`), which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply, and the floorplan check with its rejected
  bad cases
- `signoff run signoff/srp.toml --early` on the placed database
- `make splice-rejects`, in which the DEF splice of the ECO's routing
  (`flow/def_splice.py`) refuses a moved cell and a held net that was
  routed again

`make signoff` rebuilds every result from the sources: release 1.1's
database, then the pick-limit ECO on it (`make limit`), and the hand-off
views (GDS, LEF, Liberty for three corners, netlist, SPEF, SDC) from the
ECO's database. It runs sign-off on both configurations, the ECO's with
`--record`, then the project's own checks of what `signoff` does not
measure on the ECO's database, its patched RTL and bench (scan shift
through every chain, four-state simulation after reset on RTL and
netlist, clock insertion and skew, utilization, power ratios of the four
workload windows, supply current density, read-back of the views). Run 20
took 108 minutes on 8 threads to release 1.1's database (commit 48ac651),
beside other runs, and `make limit`
about 20 more in runs 21 and 22 (commits bbab8dd and 513b774). Run 24,
the whole of `make signoff` from a clean clone of commit e4b89cf, took
177 minutes, and run 26, of commit 8fa5620, 185; `signoff run --release`
then took 26 minutes on release 1.1's configuration and 37 on the ECO's,
side by side at `-j 7` each. Each own check is shown to reject a bad
input with `make own-rejects`.

Other targets are `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish`, `make eco`,
`make limit-synth`, `make limit`, `make timing`, `make picture`,
`make picture-routed` and `make picture-limit`. Build results go to `build/`,
which is not committed.
