# srp: soft-read placement engine

`srp` is the soft-read placement engine of a QLC flash controller, shared by
its four flash channels. After the first multi-read of a wordline it counts
the cells of a 32,768-cell slice into a two-class histogram of 15 valleys by
32 fine bins, and picks up to four soft-read boundaries per valley by
mutual-information gain, or fewer when the setup word sets a pick limit. It
is one flat hardened block in IHP SG13G2, clocked at 120 MHz at the slow
corner, with eight two-port lane SRAMs and two single-port stores.

![Routed srp block of run 27 (release 1.3): eight lane macros in the west, two stores in the east, the supply grid on Metal5 and TopMetal1; the 40 spare groups are ringed in red](runs/srp_release13.png)

This is release 1.3 of `srp`, a full rebuild from RTL to GDS after the
pick-limit ECO of release 1.2. It takes the pick limit into the RTL as the
block's function, sizes the clock tree's buffers by their load to bring
the standard-cell power down (specification, section 7.1), places 40
spare-cell groups for a later metal-only fix (specification, section 6.4),
and takes back the setup margin that release 1.2 gave away: the
delay-chain trim moves the search unit's issue-bus registers ahead
(specification, section 7.2), and the post-route repair no longer buffers
a net for its antenna diodes (specification, section 9.1).

Release 1.3 is **signed off**. Run 27, `make signoff` from a clean clone
of commit 8048832 with an empty home (157 minutes), gave `SIGNOFF PASS
srp: 29 passed` (figures recorded in `runs/signoff.csv`), and every own
check passed, the floorplan check on the routed database and the
read-back of the views included. On the same build, `signoff run
--release` gave `SIGNOFF PASS srp: 30 passed`, with `record` passing
against that file. The release commit differs from commit
8048832 in documents, records and the macro and grid check of CI
(commit eaac0d9), not in the flow's inputs. The run record is
`runs/r16_respin.rst`.

Release 1.2 (the pick-limit ECO on release 1.1) is built and signed off
from commit 1278fd5 (`make signoff` there; run 26,
`runs/r15_pick_limit.rst`), and release 1.1 from commit 43db474.

## Targets and results

The figures come from run 27 (`make signoff` from a clean clone of commit
8048832) with sign-off's parasitics, except where release 1.2 (run 26) is
named. Power figures rest on the kit's typical cell models with
sign-off's typical parasitics; macro power comes from the SRAM's Liberty
model and is an estimate. The power of the four windows at the typical
and slow corners is given in `runs/r12_power.rst`.

| target | specification | measured (run 27) | release 1.2 (run 26) | source |
|---|---|---|---|---|
| throughput | at most 4,576 cycles a slice | 4,576 | 4,576 | `signoff` bench, `FIGURE slice_cycles` |
| result latency | at most 4,740 cycles at four columns | 2,638 workload, 4,422 with four picks a valley | same | bench `latency_cycles`, `four_pick_latency_cycles` |
| main clock | 120 MHz at 1.08 V, 125 C, 250 ps uncertainty, 5% OCV | setup +0.431 ns, every mode and corner | +0.036 ns | `signoff` slack |
| setup goal | at least +0.15 ns | +0.431 ns | . | `signoff` goals |
| hold | no violation at any corner | +0.037 ns worst (fast corner) | +0.051 ns | `signoff` slack |
| slew, load, fanout | Liberty and SDC limits | no violation | no violation | `signoff` electrical |
| standard-cell power at full load | at most 36.0 mW (typical) | 35.98 mW | 41.45 mW | own check `power-ratios` |
| total power goal | `power_mw` at most 102.4 | 102.345 mW (66.30 mW macros, estimate) | 107.81 mW | `signoff` goals |
| power ratios | idle 15%, ingest 45%, search 85% | idle 10.2%, ingest 39.7%, search 70.4% | 12.0%, 41.0%, 70.9% | own check `power-ratios` |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | slow 2.354 / 0.499 ns, typical 1.536 / 0.338, fast 1.079 / 0.265 | slow 2.410 / 0.538 | own check `clock-tree` |
| clock-tree buffers | sized by load (specification, section 7.1) | 631 `buf_16`, 1,045 `buf_8`, 29 `buf_4`, 3 `buf_2` in the tree, 137 chain buffers; 58,112 um2 | 1,861 `buf_16`, 84,415 um2 | clock report |
| utilization | 52% +- 1%, spares included | 51.16% | 51.55% | own check `utilization` |
| spare cells | about 1% of the cell area, spread, none over a macro | 40 groups, 680 cells, 7,983 um2 (1.06%), every row within 516 um | none | floorplan check |
| size | about 31,000 placed instances | 29,923 logic cells; 45,502 placed cells | 44,775 | `signoff` size |
| outline | rectangle 1.6:1 | die 2,596.80 x 1,632.96 um, 4,240,470 um2 (locked goal 4,240,000 to 4,283,000) | same | `signoff` goals |
| static IR drop | 2% at 1.25 times full load | 0.82% (VDD), 0.74% (VSS) at full load, against 1.6% | 0.88% | `signoff` ir |
| current density | under 70% of the LEF DC limit at 1.25 times load | worst Metal5 0.844 mA/um, 60.3% of that bound | 62.6% | own check `current-density` |
| memory BIST | passes on all ten macros in the final netlist | passes | passes | `signoff` gatesim |
| mutants, coverage | signoff bars | 100% all, 80% control (4 survivors listed in `doc/verification.rst`); 99.7% lines, 98.6% branches | same | `signoff` mutants, coverage |
| scan, four-state | every chain shifts; no unknown output after reset | 8 chains, 5,602 flops, 1,040 cycles; 0 unknown | 5,602 flops | own checks |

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
| `signoff/` | sign-off configuration (`srp.toml`), the locked limits, the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | table of runs, run records and the layout pictures |
| `tests/cases/` | inputs that the project's own checks must reject |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), as installed on the build machine.

## Use

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/srp.toml --only lock,design,bench,mutants,coverage`
- the flow through global placement (`make ci-flow`), which fails on an
  unconstrained endpoint, a constraint that matches nothing, a register
  without a clock, an illegal macro or an unconnected supply, and the
  floorplan check (macros, pins, chains and spare groups) with its rejected
  bad cases
- `signoff run signoff/srp.toml --early` on the placed database
- `make splice-rejects`, in which the DEF splice of an ECO's routing
  (`flow/def_splice.py`) refuses a moved cell and a held net that was
  routed again

`make signoff` rebuilds every result from the sources to the post-route
ECO's database and the hand-off views (GDS, LEF, Liberty for three
corners, netlist, SPEF, SDC), runs sign-off with `--record`, and then the
project's own checks of what `signoff` does not measure: scan shift
through every chain, four-state simulation after reset on RTL and
netlist, clock insertion and skew at three corners, utilization, power
ratios of the four workload windows with the full-load bound, supply
current density, the floorplan check on the routed database, and the
read-back of the views. Each own check is shown to reject a bad input
with `make own-rejects`.

The scripts that routed the pick-limit ECO of release 1.2 in metal are
kept for the next fix on this base: `flow/held_route.tcl` routes an ECO's
changed nets with every other wire held, and `flow/def_splice.py` puts
their wiring back into the patched layout. Only the splice's reject cases
run in CI.

Other targets are `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish`, `make eco`,
`make timing`, `make picture` and `make picture-routed`. Build results go
to `build/`, which is not committed.
