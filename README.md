# srp: soft-read placement engine

`srp` is the soft-read placement engine of a QLC flash controller, shared by
its four flash channels. After the first multi-read of a wordline it counts
the cells of a 32,768-cell slice into a two-class histogram of 15 valleys by
32 fine bins, and picks up to four soft-read boundaries per valley by
mutual-information gain. It is one flat hardened block in IHP SG13G2, clocked
at 120 MHz at the slow corner, with eight two-port lane SRAMs and two
single-port stores.

![Routed srp block of runs 15 and 17 (the same layout): eight lane macros in the west, two stores in the east, the supply grid on Metal5 and TopMetal1](runs/srp_routed.png)

This is release 1.0 of `srp`. `make signoff` from a clean checkout of
commit defce8f (run 15) ends in **SIGNOFF PASS**: all 29 checks of
`signoff` pass in the modes `func`, `shift` and `mbist` at every corner,
among them DRC, LVS, antennas, slack, electrical limits, clocks, the power
grid, IR drop, equivalence, crossings and gate-level simulation with memory
BIST on the final netlist. Run 17, `make signoff` from a clean checkout of
the release commit b708c23, gave the same figures, and
`signoff run signoff/srp.toml --release` passed on its build
(`runs/r11_release.rst`).

The block is not fully signed off. Of the project's own checks, all pass
except utilization: 50.91% against 52% +- 1. The outline is held by the
locked die-area goal, and the lane change after the freeze removed 1,503
cells. The smallest outline inside that goal reached 51.23% but put the
clock insertion at 3.294 ns against 3.0 ns (run 16,
`runs/r10_outline.rst`), so it was not kept. The miss stands in
`signoff/pending`.

## Targets and results

The figures come from run 15, `make signoff` from a clean checkout of
commit defce8f (`runs/r09_grid_eco.rst`), with sign-off's parasitics, and
run 17 of the release commit b708c23 repeated each of them. Power figures
rest on the kit's typical cell models with sign-off's typical parasitics
(`runs/r12_power.rst` gives the four windows). Macro power comes from the
SRAM's Liberty model and is an estimate.

| target | specification | measured (runs 15 and 17) | source |
|---|---|---|---|
| throughput | at most 4,576 cycles a slice | 4,576 | `signoff` bench, `FIGURE slice_cycles` |
| result latency | at most 4,740 cycles at four columns | 2,638 workload, 4,422 with four picks a valley | bench `latency_cycles`, `four_pick_latency_cycles` |
| main clock | 120 MHz at 1.08 V, 125 C, 250 ps uncertainty, 5% OCV | setup +0.105 ns, every mode and corner | `signoff` slack |
| hold | no violation at any corner | +0.053 ns worst (fast corner) | `signoff` slack |
| slew, load, fanout | Liberty and SDC limits | no violation | `signoff` electrical |
| clock-pin slew | at most 150 ps at typical | 143 ps | `signoff` clocks |
| size | about 31,000 placed instances | 29,998 logic cells; 44,217 placed cells | `signoff` size |
| utilization | 52% | 50.91% (missed, listed) | own check `utilization` |
| outline | rectangle 1.6:1 | die 2,603.52 x 1,636.74 um (locked goal) | `signoff` goals |
| pin sides and layers | stream west, offset and ring east, test south; Metal1 to TopMetal1 | as specified | `scripts/check_floorplan.tcl`, abstract LEF check |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | slow 2.852 / 0.537 ns, typical 1.865 / 0.373, fast 1.303 / 0.272 | own check `clock-tree` |
| power ratios | idle 15%, ingest 45%, search 85% | idle 13.0%, ingest 43.5%, search 69.5% of 39.07 mW | own check `power-ratios` |
| static IR drop | 2% at 1.25 times full load | 0.86% at full load (1.07% at 1.25 times) | `signoff` ir |
| current density | under 70% of the LEF DC limit at 1.25 times load | Metal1 66.5% of that bound, Metal5 61.9% | own check `current-density` |
| memory BIST | passes on all ten macros in the final netlist | passes; planted faults reported on the right macro | `signoff` gatesim |
| mutants, coverage | signoff bars | 100% all, 80% control; 99.7% lines, 98.6% branches | `signoff` mutants, coverage |
| scan, four-state | every chain shifts; no unknown output after reset | 8 chains, 5,594 flops; 0 unknown | own checks |

The outline was fixed at the RTL freeze (core 2,583.36 x 1,614.06 um,
5,382 sites by 427 rows, die 4,261,285 um2, the locked goal). The lane
was changed after the freeze to cut the ingest-side power and to remove
the update loop (specification, section 2.1; review findings LR-1 to LR-6
in `doc/design_review.rst`), which lowered the utilization on that outline.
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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks must reject |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), as
installed on the build machine.

## Use

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/srp.toml --only lock,design,bench,mutants,coverage`
- the flow through global placement (`make ci-flow`), which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply, and the floorplan check with its rejected
  bad cases
- `signoff run signoff/srp.toml --early` on the placed database

`make signoff` rebuilds every result from the sources, writes the hand-off
views (GDS, LEF, Liberty for three corners, netlist, SPEF, SDC) and runs
the full sign-off with `--record`, then the project's own checks of what
`signoff` does not measure (scan shift through every chain, four-state
simulation after reset on RTL and netlist, clock insertion and skew,
utilization, power ratios of the four workload windows, supply current
density). It took 97 minutes on 8 threads in run 15 (`runs/r09_grid_eco.rst`), the post-route ECO stage included. Each own check is shown
to reject a bad input with `make own-rejects`.

Other targets are `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish`, `make timing`,
`make picture` and `make picture-routed`. Build results go to `build/`,
which is not committed.
