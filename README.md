# srp: soft-read placement engine

`srp` is the soft-read placement engine of a QLC flash controller, shared by
its four flash channels. After the first multi-read of a wordline it counts
the cells of a 32,768-cell slice into a two-class histogram of 15 valleys by
32 fine bins, and picks up to four soft-read boundaries per valley by
mutual-information gain. It is one flat hardened block in IHP SG13G2, clocked
at 120 MHz at the slow corner, with eight two-port lane SRAMs and two
single-port stores.

![Routed srp block: eight lane macros in the west, two stores in the east, the supply grid on Metal5 and TopMetal1](runs/srp_routed.png)

The block is **not signed off**. The full `make signoff` run of commit
a284415 rebuilt the block from the sources to GDS and ran `signoff` in the
modes `func`, `shift` and `mbist` at every corner. DRC, LVS, antennas, the
power grid, IR drop, equivalence, crossings, gate-level simulation (memory
BIST included) and clock limits passed. Setup missed by 95 ps at one
endpoint, hold by 19 ps at one SRAM BIST pin, and the slew and load limits
at four pins. The project's own checks miss the ingest-only power ratio
and the supply current density. Every miss stands in `signoff/pending`
with its figure, and `signoff` run again on that build with the list gives
`SIGNOFF OPEN`. `runs/r05_first_signoff.rst` records both runs.

The RTL is frozen at commit 84bb287. A later RTL change needs a reason from
a report, a review finding or a failing test, written in its commit.

## Targets and results

The figures come from the full sign-off run of commit a284415 (run 9) and
its own checks (`runs/r05_first_signoff.rst`); the current-density figure
is the check of commit 93d2834 on that run's sign-off data. Power
figures rest on the kit's typical models with sign-off's typical
parasitics.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 4,576 cycles a slice | 4,576 | `signoff` bench, `FIGURE slice_cycles` |
| result latency | at most 4,740 cycles at four columns | 2,638 | same run, `FIGURE latency_cycles` |
| main clock | 120 MHz at 1.08 V, 125 C, 250 ps uncertainty, 5% OCV | setup -0.095 ns at 1 of 13,194 endpoints (missed) | `signoff` slack |
| hold | no violation at any corner | -0.019 ns at 1 endpoint, slow corner (missed) | `signoff` slack |
| size | about 31,000 placed instances | 31,273 cells without synthesis buffers; 46,732 standard cells routed | runs/r02, runs/r05 |
| utilization | 52% | 52.3% (804,216 um2 of cells and 1,364,641 um2 of macros in 4,146,020 um2) | own check `utilization` |
| outline | rectangle 1.6:1 | core 2,574.7 x 1,610.3 um | `flow/config.mk` |
| pin sides | stream west, offset and ring east, test south | as specified | `scripts/check_floorplan.tcl` |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | as specified | `scripts/check_floorplan.tcl`, `signoff` routing |
| supply taps | five per rail on TopMetal1, north and south | 3 + 2 per rail | `scripts/check_floorplan.tcl` |
| clock insertion and skew | at most 3.0 ns and 0.6 ns at every corner | slow 2.783 / 0.508 ns, typical 1.789 / 0.321 ns, fast 1.264 / 0.259 ns | own check `clock-tree` |
| standard-cell power ratios | idle 15%, ingest 45%, search 85% of full load | idle 10.1%, ingest 54.9% (missed), search 55.4% | own check `power-ratios` |
| static IR drop | 2% at 1.25 times full load | passed | `signoff` ir |
| supply current density | under 70% of the LEF's DC limit at 1.25 times load | Metal1 148.0%, Metal5 119.0% of that bound (missed) | own check `current-density` |
| memory BIST | passes on all ten macros in the final netlist | passed, synthesized and final netlist, three random starts and all ones | `signoff` gatesim |
| scan | eight chains shift through every flop | 8 chains, 6,042 flops, passed | own check `scan-shift` |
| outputs after reset | no control output unknown | passed on RTL and the final netlist | own check `xprop` |

At the freeze the routed standard-cell area is 804,216 um2. With the
macros' 1,364,641 um2, 52% utilization and 1.6:1 give a core of
2,583.4 x 1,614.1 um (5,382 sites by 427 rows), the outline to be fixed.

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
density). It took 77 minutes on 8 threads in run 9 (`runs/r05_first_signoff.rst`). Each own check is shown
to reject a bad input with `make own-rejects`.

Other targets are `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish`, `make timing`,
`make picture` and `make picture-routed`. Build results go to `build/`,
which is not committed.
