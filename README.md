# NankeenKestrel-CLU

`clu` is the iterative calorimeter energy clusterer of a level-1 trigger ASIC: one flat ASAP7 block at 800 MHz that takes a
12 x 12 tower region every 480 cycles, finds up to 32 seeds, shares each tower's energy among its candidate seeds by Gaussian
weights over two iterations and a final pass, and sends one 48-bit record per cluster. It is configured over APB on its own
100 MHz clock. `CANDIDATES` is 3, so the block holds 10 SRAM macros (4 `fakeram7_128x64`, 6 `fakeregfile_64x64`).

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan is
`doc/design_review.rst`. The RTL is frozen at 79,044 synthesized cells and 13,197 um2 with the macros (`runs/rtl_freeze.rst`).

![routed layout, cells coloured by unit](runs/routed.png)

## Status

The design is not signed off. The RTL is frozen, and the block has been taken through scan stitching, a gated clock tree, routing and
GDS, and one whole sign-off run in both modes (`runs/signoff.rst`). That run read the detailed-route database before the ECO stage,
which has not run yet. Setup and hold, clock slew and port skew, the `scan_en` and port buffers, the IR drop and the comparison
with the RTL are open in `signoff/pending`, as are the clock tree's insertion and skew, the quarter-load power ratio and the
four-state simulation of the scan outputs. The hand-off views (abstract LEF, timing model, SPEF) are not built yet.

"Whole sign-off run" below is `signoff run signoff/clu.toml -D stage=prelim --record` of `runs/signoff.rst`, on the
detailed-route database; the own checks ran on the same database. Paths through the memories, and the power and IR figures,
are estimates, since the memories have a typical view only.

| target | limit | measured | run |
|---|---|---|---|
| region interval, back to back | 480 cycles | 407 cycles | whole sign-off run, bench `test=workload` |
| latency, last beat to last record | 560 cycles | 434 cycles | whole sign-off run |
| line and branch coverage | 90% | 99.36%, 99.03% | whole sign-off run |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 19 | whole sign-off run, `runs/bench.rst` |
| cells, synthesized | 150,000 | 79,034 | whole sign-off run (`size`) |
| cells as placed (planned about 50,000) | 100,000 | 90,531 | whole sign-off run (`placement`) |
| SLVT share of cells | 32% | 23.9% | `make slvt-share`, routed |
| outline aspect, utilization | 2:1 at 54% starting | die 1.980, core 1.998; 54.0% at floorplan, 59.3% routed | `make outline-check`, `runs/placement.rst` |
| setup slack, SS | 0 ps | -32.3 ps func, +715 ps scan (missed) | whole sign-off run (`slack`) |
| hold slack, all corners | 0 ps | -69.4 ps at FF (missed) | whole sign-off run (`slack`) |
| clock insertion and skew, SS | 350 ps, 80 ps | 615 ps, 317 ps (missed) | `make clock-tree-check`, routed |
| clock insertion and skew, FF | 350 ps, 80 ps | 431 ps, 254 ps (missed) | `make clock-tree-check`, routed |
| clock-pin slew at TT | 60 ps | 191.6 ps (missed) | whole sign-off run (`clocks`) |
| idle power, share of full load | 15% | 3.6% | `make power-ratio`, routed with extracted parasitics |
| quarter-load power, share of full load | 45% | 45.9% (missed) | `make power-ratio`, routed with extracted parasitics |
| static IR drop at full-load power | 2.4% | 2.67% VDD, 2.43% VSS (missed) | whole sign-off run (`ir`) |
| DRC, LVS, routing, antenna | no marker | all pass | whole sign-off run |
| scan chains shifted | 9 of 9 | 9 of 9 | `make scan-shift`, routed netlist |
| control outputs known after reset | all | functional outputs known, `scan_out` unknown on 6 chains (missed) | `make four-state`, routed netlist |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with its ASAP7 platform at
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3. `make model` regenerates
`tests/cases/` from the reference model.

## Flow

`make final` runs synthesis (`flow/synth.tcl`) and the own stages in order, each from the database of the one before:
floorplan, grid, taps, scan flops, global placement, scan stitching, repair, detailed placement, clock tree, clock-tree repair,
global route, detailed route, ECO and final, and streams the GDS with the platform's layer map. `make signoff` then runs the whole
sign-off and the own checks below. `make signoff` has not yet been run end to end from a clean checkout: the recorded run read
the detailed-route database directly, as `runs/routing.rst` describes. Stages rerun when the content of their inputs changes, and `build/` may be a link to a cache
folder.

The own checks cover what `signoff` does not measure:

| target | script | judges |
|---|---|---|
| `make scan-shift` | `scripts/scan_shift.tcl` | a pattern through every chain of the netlist, in Icarus |
| `make four-state` | `scripts/four_state.tcl` | no control output unknown after reset, in Icarus with four-state cell models |
| `make clock-tree-check` | `scripts/clock_tree_check.tcl` | insertion delay and skew over every register and macro clock pin, SS and FF |
| `make slvt-share` | `scripts/slvt_share.tcl` | SLVT share of cells |
| `make outline-check` | `scripts/outline_check.tcl` | utilization, outline aspect and pin sides of the routed design |
| `make power-ratio` | `scripts/power_ratio.tcl` | idle and quarter-load standard-cell power against full load |
| `make bump-map` | `scripts/bump_map.tcl` | writes the bump map and `signoff/clu.bumps.toml` |
| `make check-floorplan` | `scripts/check_floorplan.tcl` | floorplan and scan targets of the placed design (in CI) |

## Test command

`bash .ci/run` runs `make ci` (13 minutes 11 seconds on a clean checkout, with other runs on the machine):

1. `signoff run signoff/clu.toml --only lock,design,bench,mutants,coverage` (`make bench`),
2. synthesis and the own stages through global placement, with `flow/ci_checks.tcl` failing on an unconstrained endpoint, an SDC
   query that matches nothing, an illegal macro or an unconnected supply (`make flow-ci`),
3. `scripts/check_floorplan.tcl` on the placed database against utilization, outline, keep-outs, pin sides, macro orientation,
   routing layers and the scan chains (`make check-floorplan`),
4. `signoff run signoff/clu.toml --early` on the placed database (`make early`).
