# srp: soft-read placement engine

`srp` is the soft-read placement engine of a QLC flash controller, shared by
its four flash channels. After the first multi-read of a wordline it counts
the cells of a 32,768-cell slice into a two-class histogram of 15 valleys by
32 fine bins, and picks up to four soft-read boundaries per valley by
mutual-information gain, or fewer when the setup word sets a pick limit. It
is one flat hardened block in IHP SG13G2, clocked at 120 MHz at the slow
corner, with eight two-port lane SRAMs and two single-port stores.

![Routed srp block of run 29 (release 1.4): eight lane macros in the west, two stores in the east, the supply grid on Metal5 and TopMetal1; the 40 spare groups are ringed in red and the ten spare cells that the alignment-loss ECO used in blue](runs/srp_release14.png)

This is release 1.4 of `srp`. It gives bit 15 of the status word the
meaning `align_lost`: the flag is set when the block accepts a beat whose
`first` bit is set inside an open slice, and only `rst_n` clears it, so
the read-retry sequencer can tell that the channel side lost slice
alignment (interface specification, sections 3 and 6.3). The base layers
of release 1.3 are past tapeout, so the change is made in metal only, on
ten of the spare cells that release 1.3 placed for such a fix
(specification, sections 6.4 and 6.5). The frozen RTL, bench and scripts
of release 1.3 stay as they are; the RTL and bench changes are the patches
in `eco/`, `flow/align_eco.tcl` connects the spares on release 1.3's final
database, `flow/held_route.tcl` routes the 36 changed nets with every
other wire held, and `signoff/srp_align.toml` signs the ECO off with a
`[frozen]` table that keeps the base layers, placement, pins, pin order
and outline of release 1.3. In a second routing pass the ECO also routes
again, with every other wire held, the six nets whose antenna ratio by
the kit's rule reached or neared the limit in release 1.3's layout,
three of them into store 0, where check_antennas does not see the
SRAM's own wire (specification, section 6.6).

Release 1.4, with its antenna pass, passes sign-off and every own check
on its database. `make signoff` fails as a whole, since the two
antenna checks fail on release 1.3's layout, whose metal is fixed
(`signoff/pending`). Run 29, `make signoff` from a clean clone with an
empty home, stopped in the ECO at its first version (commit 1b638b2,
brought to 1b72d8c before the ECO; `runs/r18_antenna.rst`); the
same build then went on from the ECO on commit 293d5d0 and gave
`SIGNOFF PASS srp: 29 passed` and `SIGNOFF PASS srp_align: 30 passed`
(figures of both recorded in `runs/signoff.csv`). Every own check passed
on the ECO's database, and on release 1.3's every one but
`antenna-ratios` and `antenna-strict`; the run ended at 17:16. `signoff run --release` was not
run on this build: run 28's release runs passed on the ECO before its
antenna pass. The commits after 293d5d0 change documents and records
only. The run record is `runs/r18_antenna.rst`, and run 28's
`runs/r17_align.rst`.

Release 1.3 alone is built and signed off from commit b99cc49 (`make
signoff` there; run 27, `runs/r16_respin.rst`), without the antenna
checks, which its layout fails; release 1.2 is built from commit
1278fd5 and release 1.1 from commit 43db474. On this commit `make
signoff` rebuilds release 1.3's database as the start of the ECO and
judges both.

## Targets and results

The figures come from run 29 (`make signoff` from a clean clone, the
ECO and the sign-off half on commit 293d5d0) with sign-off's parasitics,
on the ECO's database unless release 1.3 is named. Power figures rest on the kit's typical cell models with
sign-off's typical parasitics; macro power comes from the SRAM's Liberty
model and is an estimate.

The ECO's goals are given beside their figures in the first rows.

| target | specification or goal | measured, release 1.4 (run 29) | release 1.3 (run 29) | source |
|---|---|---|---|---|
| ECO: rerouted nets | `nets_rerouted` at most 80 | 48 (36 changed and 2 released in the first pass; 6 for antennas and 4 released in the second) | . | `signoff` goals |
| ECO: setup | `setup_slack_ns` at least 0.15 | +0.431 ns | +0.431 ns | `signoff` goals |
| ECO: total power | `power_mw` at most 102.4 | 102.359 mW (66.30 mW macros, estimate) | 102.345 mW | `signoff` goals |
| ECO: metal only | no cell added, removed, moved or resized; base layers, placement, pins, pin order and outline of release 1.3 | 0 changes in each; 10 spare cells used | . | `signoff` frozen |
| throughput | at most 4,576 cycles a slice | 4,576 | 4,576 | `signoff` bench, `FIGURE slice_cycles` |
| result latency | at most 4,740 cycles at four columns | 2,638 workload, 4,422 with four picks a valley | same | bench `latency_cycles`, `four_pick_latency_cycles` |
| main clock | 120 MHz at 1.08 V, 125 C, 250 ps uncertainty, 5% OCV | setup +0.431 ns, every mode and corner | +0.431 ns | `signoff` slack |
| hold | no violation at any corner | +0.037 ns worst (fast corner) | +0.037 ns | `signoff` slack |
| slew, load, fanout | Liberty and SDC limits | no violation | no violation | `signoff` electrical |
| standard-cell power at full load | at most 36.0 mW (typical) | 35.994 mW | 35.980 mW | own check `power-ratios` |
| power ratios | idle 15%, ingest 45%, search 85% | idle 10.3%, ingest 39.8%, search 70.5% | 10.2%, 39.7%, 70.4% | own check `power-ratios` |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | slow 2.354 / 0.500 ns, typical 1.536 / 0.338, fast 1.079 / 0.265 | slow 2.354 / 0.499, others the same | own check `clock-tree` |
| utilization | 52% +- 1%, spares included | 51.16% | 51.16% | own check `utilization` |
| spare cells | about 1% of the cell area, spread, none over a macro | 40 groups, 680 cells, 7,983 um2; 10 used, 670 free | 40 groups, none used | floorplan check |
| size | about 31,000 placed instances | 30,120 logic cells; 45,502 placed cells | 29,923; 45,502 | `signoff` size |
| outline | rectangle 1.6:1 | die 2,596.80 x 1,632.96 um (locked goal 4,240,000 to 4,283,000 um2) | same | `signoff` goals |
| static IR drop | 2% at 1.25 times full load | 0.82% (VDD), 0.74% (VSS) at full load, against 1.6% | same | `signoff` ir |
| current density | under 70% of the LEF DC limit at 1.25 times load | worst Metal5 0.844 mA/um, 60.3% of that bound | 60.3% | own check `current-density` |
| antennas, SRAMs' own wire included | ratio under 200 on every gate, a driver counted from the metal that joins it | worst 196.9 (`antenna-ratios`); 0 markers of the kit's deck with the stricter driver rule (`antenna-strict`) | 252.5, 3 gates at or above 200; 38 markers (miss) | own checks |
| memory BIST | passes on all ten macros in the final netlist | passes | passes | `signoff` gatesim |
| mutants, coverage | signoff bars | 100% all, 80% control (4 survivors, none in the new logic); 99.7% lines, 98.6% branches | same | `signoff` mutants, coverage |
| scan, four-state | every chain shifts; no unknown output after reset | 8 chains, 5,605 flops, 1,040 cycles; 0 unknown | 5,602 flops | own checks |

The block has no hardened partition, so sign-off's timing is already flat
and the project has no flat-timing script of its own.

## Open and unchecked

- Sign-off's `rtl` check rests 3 of 19,760 compare points
  (`u_search.region_mask_q[0]` bits 31, 62 and 93) on 20,000 random
  cycles, as in releases 1.2 and 1.3, since the proof of those bits does
  not finish.
- The torn held word of design review PL-3 has no test: it needs an
  asynchronous reset inside a clock edge.
- The binding setup path still runs through size-1 placement buffers of
  the search unit's issue bus (`place17253` drives 225 fF at 1.16 ns of
  slew at the slow corner). A metal-only change cannot resize them, so
  resizing them is the first item of a next respin.
- The set term of `align_lost` is not seen by the bench to need
  `in_ready`, and no drawn mutant fell in the new logic
  (`doc/verification.rst`, section 4). Sign-off's `equiv` proves the
  layout against the patched RTL.
- Release 1.3's layout keeps three gates over the antenna limit by the
  kit's rule, all into store 0 (`A_ADDR[4]` 252.5, `A_ADDR[0]` 236.4 and
  `A_DIN[15]` 201.1 by `antenna-ratios`), and the kit's deck with the
  stricter driver rule marks them and `fanout19970/A` on its GDS (run
  29). Its metal is fixed with its base layers, so both own checks fail
  on release 1.3 (`signoff/pending`); release 1.4 routes these nets
  again. A respin that may add cells should put a diode beside each SRAM
  input (specification, section 6.6).
- `antenna-ratios` reads an SRAM's own wire from its LEF, not from its
  layout, and read up to 1.5 below the deck on the nets above. The worst
  gate left in release 1.4 reads 196.9 (`place18014/A`, routed as in
  release 1.3); the deck found no marker on the ECO's GDS.
- Two figures lie within a few hundredths of a percent of their bounds:
  standard-cell power at full load 35.994 mW (bound 36.0) and
  `power_mw` 102.359 (goal 102.4), both run 29. Utilization is 51.16% (52% +- 1%). Any further
  fix on this base must be judged on all three.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model of the search arithmetic and the result words |
| `tb/` | self-checking testbench |
| `constraints/` | SDC of the modes `func`, `shift` and `mbist` |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks |
| `scripts/` | floorplan check, own checks (`scripts/own.mk`) and generators |
| `signoff/` | sign-off configurations (`srp.toml` for release 1.3's layout, `srp_align.toml` for the ECO), the locked limits, the pending list |
| `eco/` | RTL and bench patches of the alignment-loss ECO, and its design file |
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

The test command is `bash .ci/run`, which runs `make ci`, whose sign-off
part runs beside its flow part:

- `signoff run signoff/srp.toml --only lock,design,bench,mutants,coverage`
  and, side by side, `signoff run signoff/srp_align.toml --only
  lock,design,bench` on the patched RTL and bench (`make eco-source`
  applies `eco/*.patch` to a copy under `build/eco/src`)
- the flow through global placement (`make ci-flow`), which fails on an
  unconstrained endpoint, a constraint that matches nothing, a register
  without a clock, an illegal macro or an unconnected supply, and the
  floorplan check (macros, pins, chains and spare groups) with its rejected
  bad cases, a used spare left on its tie cell among them
- `signoff run signoff/srp.toml --early` on the placed database
- `make splice-rejects`, in which the DEF splice of an ECO's routing
  (`flow/def_splice.py`) refuses a moved cell and a held net that was
  routed again

`make signoff` rebuilds every result from the sources: release 1.3's
database through its post-route ECO, then the alignment-loss ECO on it
(`make align`), and the hand-off views (GDS, LEF, Liberty for three
corners, netlist, SPEF, SDC) of both (`build/flow/views` and
`build/flow/views_align`). It runs sign-off with `--record` on both
configurations, and then the project's own checks of what `signoff` does
not measure on both databases: scan shift through every chain,
four-state simulation after reset on RTL and netlist, clock insertion and
skew at three corners, utilization, power ratios of the four workload
windows with the full-load bound, supply current density, antenna ratios
by the kit's rule with the SRAMs' own wire (`antenna-ratios` on the
database, and `antenna-strict`, the kit's antenna deck with the stricter
driver rule, on the GDS), the floorplan check on the routed database, the
read-back of the views, and the worst hold paths at the fast corner.
`make signoff-judge` runs this second half alone on a build that holds
the databases and views. The checks take the spare cells that the
ECO used (`spares_used.txt` beside its database) as ordinary cells. Each
own check is shown to reject a bad input with `make own-rejects`.

Other targets are `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish`, `make eco`,
`make align`, `make timing`, `make hold-paths`, `make picture`,
`make picture-routed` and `make picture-align`. Build results go
to `build/`, which is not committed.
