# srp: soft-read placement engine

`srp` is the soft-read placement engine of a QLC flash controller, shared by
its four flash channels. After the first multi-read of a wordline it counts
the cells of a 32,768-cell slice into a two-class histogram of 15 valleys by
32 fine bins, and picks up to four soft-read boundaries per valley by
mutual-information gain, or fewer when the setup word sets a pick limit. It
is one flat hardened block in IHP SG13G2, clocked at 120 MHz at the slow
corner, with eight two-port lane SRAMs and two single-port stores.

![Routed srp block of run 26 (release 1.2): eight lane macros in the west, two stores in the east, the supply grid on Metal5 and TopMetal1](runs/srp_limit.png)

Main holds release 1.3, a full rebuild from RTL to GDS. It takes the pick
limit of release 1.2 into the RTL as the block's function, sizes the clock
tree's buffers by their load to bring the standard-cell power down
(specification, section 7.1), places 40 spare-cell groups for a later
metal-only fix (specification, section 6.4), and takes back the setup
margin that release 1.2 gave away: the delay-chain trim moves the search
unit's issue-bus registers ahead (specification, section 7.2), and the
post-route repair no longer buffers a net for its antenna diodes
(specification, section 9.1). Release 1.3 is **not yet signed off**; its
run record is `runs/r16_respin.rst`.

Release 1.2 (the pick-limit ECO on release 1.1) is signed off and is built
and signed off from commit 1278fd5 (`make signoff` there; run 26,
`runs/r15_pick_limit.rst`). Release 1.1 is built from commit 43db474.

## Targets and results

The figures below are those of release 1.2 (run 26, `make signoff` from a
clean clone of commit 8fa5620, with `signoff run --release`), until a
clean-checkout run of release 1.3 replaces them. Power figures rest on the
kit's typical cell models with sign-off's typical parasitics; macro power
comes from the SRAM's Liberty model and is an estimate.

| target | specification | release 1.2 (run 26) | source |
|---|---|---|---|
| throughput | at most 4,576 cycles a slice | 4,576 | `signoff` bench, `FIGURE slice_cycles` |
| main clock | 120 MHz at 1.08 V, 125 C, 250 ps uncertainty, 5% OCV | setup +0.036 ns | `signoff` slack |
| setup goal of release 1.3 | at least +0.15 ns | . | `signoff` goals |
| hold | no violation at any corner | +0.051 ns | `signoff` slack |
| standard-cell power at full load | at most 36.0 mW (typical) | 41.45 mW | own check `power-ratios` |
| total power goal of release 1.3 | `power_mw` at most 102.4 | 107.81 mW | `signoff` goals |
| power ratios | idle 15%, ingest 45%, search 85% | idle 12.0%, ingest 41.0%, search 70.9% | own check `power-ratios` |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | slow 2.410 / 0.538 ns | own check `clock-tree` |
| utilization | 52% +- 1% | 51.55% | own check `utilization` |
| spare cells | about 1% of the cell area, spread | none | floorplan check |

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
