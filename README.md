# NankeenKestrel-CLU

`clu` is the iterative calorimeter energy clusterer of a level-1 trigger ASIC: one flat ASAP7 block at 800 MHz that takes a
12 x 12 tower region every 480 cycles, finds up to 32 seeds, shares each tower's energy among its candidate seeds by Gaussian
weights over two iterations and a final pass, and sends one 48-bit record per cluster. It is configured over APB on its own
100 MHz clock. `CANDIDATES` is 3, so the block holds 10 SRAM macros (4 `fakeram7_128x64`, 6 `fakeregfile_64x64`).

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the physical plan is
`doc/physical_plan.rst`, the notes for the chip's top level are `doc/integration.rst`, and the review of the plan and the closure
findings are in `doc/design_review.rst`.

![routed layout of the release 1.8 clean run, cells coloured by unit](runs/routed.png)

## Status

Release 1.8 (tag `v1.8`) is the latest release, built by one clean `make signoff` at commit `882d305`
(`runs/closing_1_8.rst`); every figure below comes from that run unless its row names another. The clean run took 2 h 26 min
wall time from an empty `build/` on ten flow threads and eight sign-off threads, with a peak resident memory of 32.7 GB;
detailed routing ended with no violation after nine passes. The run's sign-off failed `rebuilt` alone, on the views committed
from release 1.7, and at the tagged commit, which holds the new views, `signoff run signoff/clu.toml --release` on that build
printed `SIGNOFF PASS` (`runs/release.rst`): the block is signed off by the project's sign-off. One of the project's own rows
stays open beside it, below.

Release 1.8 holds the status crossing's bundle through a reset of either end: like the configuration bundle, it has no reset
(`runs/rtl_freeze.rst`). `make crossing-check` holds both bundles over every transfer in the bench runs and in a unit bench of
the crossing at 14 `pclk` phases. Global placement stops both passes at an overflow of 0.2 (`runs/closing_1_8.rst`). Against
release 1.7: setup at SS +99.5 ps (+39.2 ps), which meets the plan's +54.2 ps, `clk` 338.6 ps with 79.8 ps of skew at SS (329.5
ps, 74.4 ps), full-load power 19.429 mW (19.290 mW), cell area 12,621.7 um2 (12,605.5 um2). No hold cell lies on a path within
100 ps of the setup limit (`make hold-near-critical`: none of 4,709).

Closed: setup and hold at every corner in both modes, clock insertion and skew at SS and FF, slew and capacitance at every
corner, the clock-pin slew at TT, port-register skew, routing, quarter-load and idle power, IR drop, DRC and LVS, the scan chains
and the outputs after reset. The skew at SS is 0.2 ps inside its limit. Open in `signoff/pending`: the Liberty views' missing
early arcs (a `tool:` row; the early tables stand in). Paths through the memories, and the power and IR figures, are estimates,
since the memories have a typical view only; the worst setup path at SS starts at a tower memory's read data.

| target | limit | measured | run |
|---|---|---|---|
| region interval, back to back | 480 cycles | 407 cycles | clean run, bench `test=workload` |
| latency, last beat to last record | 560 cycles | 434 cycles | clean run |
| line and branch coverage | 90% | 99.37%, 99.05% (782 of 787, 416 of 420) | clean run |
| mutants caught, all / control | 85% / 70% | 100% / 95% | clean run |
| cells, synthesized (planned about 50,000, corrected at trial synthesis) | 150,000 | 79,965 | clean run (`size`) |
| cells as placed | 100,000 | 85,331 | clean run (`make cell-kinds`) |
| die area | 27,200 um2 | 26,932.6 um2 | clean run (`placement`) |
| SLVT share of cells | 32% | 10.7% | `make slvt-share`, clean run |
| outline aspect, utilization | 2:1 at 54% starting | die 1.980, core 1.998; 59.5% routed | `make outline-check`, clean run |
| setup slack, SS | 0 ps | +99.5 ps func, +895.2 ps scan | clean run (`slack`) |
| hold slack, all corners | 0 ps | +32.8 ps SS, +19.8 ps TT, +4.1 ps FF, both modes | clean run (`slack`) |
| clock insertion and skew, SS | 350 ps, 80 ps | 338.6 ps, 79.8 ps | `make clock-tree-check`, clean run |
| clock insertion and skew, FF | 350 ps, 80 ps | 250.3 ps, 68.5 ps | `make clock-tree-check`, clean run |
| clock-pin slew at TT | 60 ps | 35.1 ps | clean run (`clocks`) |
| port-register skew | 62.5 ps | 29.2 ps | clean run (`clocks`) |
| slew, capacitance, port buffers | Liberty, SDC | no pin over; worst slew 0.294 ns at SS, 0.200 ns at TT, 0.193 ns at FF; worst load 16.4 fF of 23.0 fF | clean run (`electrical`) |
| idle power, share of full load | 15% | 3.8% of 19.429 mW | `make power-ratio`, clean run |
| quarter-load power, share of full load | 45% | 38.5% | `make power-ratio`, clean run |
| static IR drop at full-load power | 2.4% | 1.24% | clean run (`ir`) |
| DRC, LVS | no marker | none (the sign-off's DRC deck ran on 58 of the die's 288 windows, as it chooses) | clean run (`drc`, `lvs`) |
| routing | no marker | none on the final or the detailed-route database | clean run (`routing`) |
| scan chains shifted | 9 of 9 | 9 of 9 | `make scan-shift`, clean run |
| control outputs known after reset | all | all | `make four-state`, clean run |
| crossing bundles held over every transfer | all | all, 11 bench runs and 14 `pclk` phases | `make crossing-check`, clean run |
| timing views against the flat block | 5 ps or 3% | 242 port figures within, SS, TT, FF; 394 early-table figures within, SS, FF | `make view-check` on the committed views against the clean run's final database |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with its ASAP7 platform at
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3 with NumPy. `make model`
regenerates `tests/cases/` from the reference model.

## Flow

`make final` runs synthesis (`flow/synth.tcl`) and the own stages in order, each from the database of the one before:
floorplan, grid, taps, scan flops, global placement, scan stitching, repair, detailed placement, clock tree, clock-tree repair,
global route, detailed route, ECO and final, and streams the GDS with the platform's layer map. Global placement first removes
synthesis's buffer chains, so that the repair stage buffers high-fanout nets by location, and stops at an overflow of 0.2,
below which the placer diverges on this block. The ECO stage plans its threshold
swaps on extracted parasitics in a session of its own (`flow/eco_plan.tcl`): slower flavours where hold is short, and SLVT to
LVT where setup slack is ample. It applies them to the routed database as loaded (`flow/eco.tcl`), since extraction drops the
router's patches. Hold is repaired to margins sized from the measured drift of hold at FF (`doc/physical_plan.rst`), and the
stages that repair hold read the FF library of the simple gates first, so that the fast corner keeps every arc. Each hold repair
first runs at the setup margin, so that a hold cell is placed away from a near-critical driver where the path allows, and setup
is repaired to 100 ps, the target plus the measured setup drift from global route to routing. Global route estimates parasitics with the project's
per-layer RC (`flow/route_rc.tcl`, fitted to the sign-off's extraction by `make rc-correlation`) and repeats closing rounds of
setup, hold and design repair, each with its own incremental route, until no pin is over 235 ps of slew at SS, hold at FF is at
or above 9 ps and setup at SS at or above 97 ps (`doc/physical_plan.rst`). Settings are in
`flow/config.mk`, by stage. A stage reruns when the content of its inputs changes, not their dates, and `build/` may be a link to
a cache folder.

`make signoff` builds the hand-off views (`make views`), runs `signoff run signoff/clu.toml` on the final database and then every
own check below, and fails at the end if any of them failed. From an empty `build/` it took 2 h 26 min on ten flow threads and eight sign-off
threads in the release 1.8 clean run, 24 min of it in global route and 57 min in detailed routing, with a peak of 32.7 GB.

The own checks cover what `signoff` does not measure:

| target | script | judges |
|---|---|---|
| `make scan-shift` | `scripts/scan_shift.tcl` | a pattern through every chain of the netlist, in Icarus |
| `make four-state` | `scripts/four_state.tcl` | no control output unknown after reset, in Icarus with four-state cell models |
| `make clock-tree-check` | `scripts/clock_tree_check.tcl` | insertion delay and skew over every register and macro clock pin, SS and FF; on a global-route database with `CTS_ESTIMATE=global_route`, on the closing rounds' estimate |
| `make slvt-share` | `scripts/slvt_share.tcl` | SLVT share of cells |
| `make outline-check` | `scripts/outline_check.tcl` | utilization, outline aspect and pin sides of the routed design |
| `make power-ratio` | `scripts/power_ratio.tcl` | idle and quarter-load standard-cell power against full load, with a table by unit |
| `make view-check` | `scripts/view_check.tcl` | the LEF and each Liberty view read back, port timing against the flat block at SS, TT and FF, and the early tables against a fresh flat timing at SS and FF |
| `make check-floorplan` | `scripts/check_floorplan.tcl` | floorplan and scan targets of the placed design (in CI) |
| `make slot-gate-check` | `scripts/slot_gate_check.sh` | every bench run with structural assertions on the sharing slot gates, in Verilator (with `make bench`) |
| `make crossing-check` | `scripts/crossing_check.sh` | a checker bound into `clu_cdc` (`tb/clu_cdc_hold_check.sv`): each crossing bundle held from its send until it is taken or dropped, and no take within 1.25 ns of a change, in every bench run and in a unit bench of the crossing (`tb/status_crossing_tb.sv`) with a core reset 0 to 40 cycles after a status send at 14 `pclk` phases, in Verilator (with `make bench`) |
| `make clock-levels` | `scripts/clock_levels_routed.tcl` | reports `clk` and `pclk` insertion by level on the routed database at SS and FF, against the budget in `doc/physical_plan.rst` (a report without a verdict; it fails on a missing or unrouted database) |
| `make worst-paths` | `scripts/worst_paths.tcl` | reports the worst setup path at SS and hold path at FF in each mode on the views' parasitics (a report without a verdict; it fails on a missing file or an empty report) |
| `make trunk-budget` | `scripts/trunk_budget.tcl` | times the designed trunk's plan (`flow/trunk.tcl`) from the layer RC and the libraries at SS and FF, without a database (a report without a verdict; it fails on a missing cell, layer or arrival) |
| `make trunk-report` | `scripts/trunk_report.tcl` | the designed trunk's nets in a database against their plan: guides by layer, and on a routed database fails when a net's M6 and M7 wire is not within 10% of its planned length or more than `TRUNK_JOG` um of it lies below M6 |
| `make rc-correlation` | `scripts/rc_correlation.tcl`, `scripts/rc_correlation.py` | reports the global-route estimate against the sign-off's extraction by layer (R and C per micron, net capacitance and pin slew ratios) and fits the project's per-layer values, which `RC_WRITE=1` writes to `flow/route_rc.tcl` (a report without a verdict; it fails on a missing file or an unread line) |
| `make cell-kinds` | `scripts/cell_kinds.tcl` | reports cells and area by kind (buffers, delay cells, inverters, clock gates, registers, ties, logic) and by threshold, and the buffers and delay cells of the clock network (a report without a verdict; it fails on a missing database or a master without a threshold flavour) |
| `make estimate-spef` | `scripts/estimate_spef.tcl` | writes a database's placement or global-route estimate as a SPEF at TT, for `make power-ratio POWER_SPEF=...` before routing (it fails on a missing database or an empty file) |
| `make cell-roles` | `scripts/cell_roles.tcl` | reports every buffer and delay cell outside the clock network by what it serves (scan-shift hop, functional hold by clock pair, port path, synthesis chain, design or setup repair), with area, the setup slack at SS of the hold cells and full-load power on `make power-ratio`'s activity (a report without a verdict; it fails on a missing file, an empty class or a cell left unclassed) |
| `make synth-chains` | `scripts/synth_chains.tcl` | reports synthesis's buffer structures (chains, trees, depth, loads per buffer, the nets behind them) and what later databases keep of them (a report without a verdict; it fails on a missing database) |
| `make power-split` | `scripts/power_split.tcl` | splits standard-cell power on one of `make power-ratio`'s dumps (`SPLIT_TEST`) into clock network, registers, memory input nets, logic, buffers and delay cells, and leakage by threshold, and with `SPLIT_LEVELS=1` the clock network by level (a report without a verdict; it fails on a missing file and when the parts or the levels miss the total by over 0.1%) |
| `make hold-drift` | `scripts/hold_drift.tcl` | reads hold per endpoint on an estimate and on the routed block, one corner a session, and reports the drift between them by endpoint kind (a report without a verdict; it fails on a missing file, an unread line or an empty table) |
| `make hold-headroom` | `scripts/hold_headroom.tcl` | removes the hold cells from a global-route database and counts the endpoints under 0 ps and under the hold margin at FF without them (a report without a verdict; it fails on a missing database or a removal that misses a cell) |
| `make setup-drift` | `scripts/setup_drift.tcl` | reads setup at SS per endpoint on the global-route estimate and on the routed block, one corner a session, and splits each path's drift into clock arrivals, cell delay and wire by net kind (a report without a verdict; it fails on a missing file, an unread line or parts that miss the path's drift) |
| `make setup-endpoints` | `scripts/setup_endpoints.tcl` | reports the 20 worst setup endpoints at SS with startpoint, hold cells, repair repeaters and skew (a report without a verdict; it fails on a missing file, too few paths or a worst slack that differs from the session's) |
| `make fanout-nets` | `scripts/fanout_nets.tcl` | reports every signal driver with over 64 loads or over 8 repeaters in its tree: loads by unit, the tree's cells, area and full-load power, and the worst setup at SS through it (a report without a verdict; it fails on a missing file or an unread line) |
| `make hold-near-critical` | `scripts/hold_near_critical.tcl` | reports every hold cell on a setup path within 100 ps at SS, routed, with its position, its slack at global route and its cost (a report without a verdict; it fails on a missing database or an unread line) |
| `make clock-branches` | `scripts/clock_branches.tcl` | reports `clk` insertion by level at SS on the sign-off's parasitics with cell and wire delay apart, for the mean and the latest 1% of sinks, and the branch of each late sink (a report without a verdict; it fails on a missing file, an unrouted database or levels that do not add up to a sink's arrival) |
| `make clock-costs` | `scripts/clock_costs.tcl` | reports the routed tree's unit costs at SS: clock buffers by master with load, delay and slew, wire delay by distance and the clock nets' layers, clock gates by size and load (a report without a verdict; it fails on a missing file, an unrouted database or an empty table) |
| `make tree-delay-cells` | `scripts/tree_delay_cells.tcl`, `scripts/balance_replay.py` | reports the tree stage's balancing chains by branch, unit gate and sink unit; `make balance-replay` replays the balancing walk on its sink table with other settings (reports without a verdict; they fail on a missing database, a database without delay cells or an unread line) |

`make clock-picture` draws the tree of `clk` over the die (`scripts/clock_picture.tcl`, `scripts/clock_picture.py`: the port
buffer, the buffers above the gates, the unit and memory gates, their trees, delay chains and register gates, and on a routed database the port buffer's and the trunk's nets
as their wires; it fails on a table without its die line or trunk cells). `make clock-tree-check` and `make clock-levels` also
fail when a designed trunk's net carries no parasitics.
`make bump-map` writes the bump map and `signoff/clu.bumps.toml` (`scripts/bump_map.tcl`), and `scripts/drop_map.py` draws the
ir check's drop map. Each own check was seen to fail on a bad input.

## Hand-off views

`make views` writes into `build/views` from the final database: the GDS, the netlist for timing and the one with physical cells
for LVS, the abstract LEF, Liberty timing models at SS, TT and FF (each written in a session with that corner alone, from an SDC
without `set_driving_cell`), SPEF at each corner, the port constraints of each mode and corner, tables of early port figures at
SS and FF (`scripts/views_early.tcl`), and the bump map. The Liberty models carry late arcs only, since `write_timing_model`
writes no early arc, so the top level signs hold through the block's outputs from the early tables. The LEF, the three Liberty
files, the two early tables and the bump map are committed under `views/`. The sign-off's `rebuilt` check compares the LEF, the
Liberty files and the bump map with the ones just built, and `make view-check` compares the early tables with the flat block. `doc/integration.rst` gives what the top level needs to place 24 copies.

## Test command

`bash .ci/run` runs `make ci`:

1. `signoff run signoff/clu.toml --only lock,design,bench,mutants,coverage`, then `make slot-gate-check` and `make crossing-check`
   (`make bench`),
2. synthesis and the own stages through global placement, with `flow/ci_checks.tcl` failing on an unconstrained endpoint, an SDC
   query that matches nothing, an illegal macro or an unconnected supply (`make flow-ci`),
3. `scripts/check_floorplan.tcl` on the placed database against utilization, outline, keep-outs, pin sides, macro orientation,
   routing layers and the scan chains (`make check-floorplan`),
4. `signoff run signoff/clu.toml --early` on the placed database (`make early`).
