# NankeenKestrel-CLU

`clu` is the iterative calorimeter energy clusterer of a level-1 trigger ASIC: one flat ASAP7 block at 800 MHz that takes a
12 x 12 tower region every 480 cycles, finds up to 32 seeds, shares each tower's energy among its candidate seeds by Gaussian
weights over two iterations and a final pass, and sends one 48-bit record per cluster. It is configured over APB on its own
100 MHz clock. `CANDIDATES` is 3, so the block holds 10 SRAM macros (4 `fakeram7_128x64`, 6 `fakeregfile_64x64`).

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan is
`doc/design_review.rst`.

![placed layout](runs/placed.png)

## Status

The design is not signed off. The RTL is complete at full size and passes its testbench. The flow reaches detailed placement,
with setup met at the slow corner, and one trial clock tree, which misses its insertion and skew limits. Scan stitching, the real clock tree, routing, GDS and the whole sign-off run are not done yet, so no check past
placement has a figure.

| target | limit | measured | run |
|---|---|---|---|
| region interval, back to back | 480 cycles | 407 cycles | bench, `test=workload` (build/signoff-c3) |
| latency, last beat to last record | 560 cycles | 434 cycles | bench, `test=workload` (build/signoff-c3) |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% | `runs/bench.rst` |
| cells, synthesized (planned 50,000 as placed) | 150,000 | 78,490 | `runs/trial_synthesis.rst` |
| SLVT share of cells, synthesized | 32% | 27.0% | `runs/trial_synthesis.rst` |
| starting utilization | 54% | 54.0% (core 228.74 x 114.48 um) | `runs/placement.rst` |
| cells as placed (planned about 50,000) | | 79,020 | `runs/placement.rst` |
| outline aspect | 2:1 | 1.998:1 | `runs/placement.rst` |
| placed slow-corner worst slack (ideal clocks) | -62 ps | +81.6 ps, TNS 0 | `runs/placement.rst` |
| insertion delay and skew at SS, trial tree | 350 ps, 80 ps | 465 ps, 312 ps (missed) | `runs/cts_trial.rst` |
| idle and quarter-load power ratios | 15%, 45% | not measured yet | |
| static IR drop | 2.4% | not measured yet | |
| setup and hold, both modes, all corners | 0 ps | not measured yet | |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, Verilator and Python 3. `make model` regenerates `tests/cases/` from the reference model.

## Test command

`bash .ci/run` runs `make ci` (22 minutes 41 seconds on a clean checkout):

1. `signoff run signoff/clu.toml --only lock,design,bench,mutants` (`make bench`),
2. synthesis and the own stages through global placement, with `flow/ci_checks.tcl` failing on an unconstrained endpoint, an SDC
   query that matches nothing, an illegal macro or an unconnected supply (`make flow-ci`),
3. `scripts/check_floorplan.tcl` on the placed database against utilization, outline, keep-outs, pin sides, macro orientation and
   routing layers (`make check-floorplan`),
4. `signoff run signoff/clu.toml --early` on the placed database (`make early`).

`build/` may be a link to a cache folder. Stages rerun when the content of their inputs changes.
