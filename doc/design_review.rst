=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below was shown by a
failing case and is fixed in the specification. A second round of cases, R16 to R18, came from reading the plan against the
requirements after the first round, and R19 from a case worked on the signed-off release 1.7. The column "covered by" names the bench run, script or flow run that covers the finding. The column
"seen to fail" records the broken copy of the RTL on which that check was seen to fail, where it has been done.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16 20

   * - finding
     - severity
     - failing case
     - fix
     - covered by
     - seen to fail
   * - R1
     - serious
     - Regions back to back: the second region's seeds overwrite the single centroid table, seed count and flags while the first still iterates.
     - One event record per event parity holds seed positions, seed count, flags and the configuration copy. The table is loaded from it at the first pass, and final-pass results go to the output, not the table.
     - ``test=workload``, back-to-back phase with different seed counts
     - both records written as one: ``test=workload`` fails (region number of the next region in region 0's records)
   * - R2
     - serious
     - With both events busy, a third region's first rows enter the row buffer with no free state.
     - The loader accepts a first beat only when an event is free.
     - ``test=workload``, three or more regions queued
     - admission without a free event: ``test=workload`` fails at the first back-to-back region
   * - R3
     - serious
     - At quarter load a bypass register still holds a seed's sum of the previous pass, and the first access of the next pass adds onto it.
     - Each bypass register has a valid bit cleared at every pass start, and its tag holds the event parity.
     - ``test=workload``; ``test=quarter``
     - valid bits never cleared: ``test=workload`` and ``test=quarter`` fail (one-seed regions at three times their energy)
   * - R4
     - serious
     - Taking the first candidates by seed number drops a seed from its own tower's list on a dense lattice.
     - Candidates follow a fixed order of the 25 offsets, nearest first, so a seed is the first candidate of its own tower.
     - ``test=workload``; ``test=border`` (crowded case)
     - offsets in raster order: ``test=workload`` fails at region 0
   * - R5
     - serious
     - Two adjacent towers that both saturate give no seed with a strict maximum and two touching seeds with a non-strict one.
     - A seed exceeds its earlier neighbours and at least equals its later ones.
     - ``test=border`` (plateau and saturation cases)
     - strict maximum on both sides: ``test=border`` fails (an empty record for a plateau)
   * - R6
     - serious
     - A configuration write while regions are in flight gives a region a mix of old and new values.
     - The configuration copy is taken on a region's first beat and kept for the region.
     - ``test=apb``
     - live values used: ``test=apb`` fails at region 0
   * - R7
     - serious
     - ``rst_n`` low with no traffic: closed unit gates hide the reset from gated flops.
     - Every clock gate is held open while the reset pipeline is asserted.
     - ``test=reset_core``, ``test=reset_min``
     - gates not held open: both runs fail
   * - R8
     - serious
     - Toggle handshakes reset on one side only lose the configuration or send a false transfer.
     - Both ends of each crossing are reset by either reset. After release every register is sent once, and ``tower_ready`` waits for it.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_min``
     - core end reset by ``rst_n`` only: ``test=reset_min`` fails. ``pclk`` end reset by ``presetn`` only: ``test=reset_core`` fails (two core resets one completed write apart, so that one meets the request toggle at 0, and the region after it hangs)
   * - R9
     - serious
     - An isolated seed's only candidate with a large ``SHARPNESS``: the weight underflows and the normalization divides zero by zero.
     - Weights are taken relative to the nearest candidate, whose weight is exactly 1.
     - ``test=sharpness``
     - absolute distance used: every run fails, ``test=sharpness`` first
   * - R10
     - serious
     - 57,000 cells and 12% for scan on the first outline start at 62 to 67% utilization, not 54%.
     - The outline is set from trial synthesis with scan flops.
     - floorplan stage and the floorplan check; the routed design stands at 59.3% with a die aspect of 1.980 (``make outline-check``, ``runs/signoff.rst``)
     - not applicable
   * - R11
     - serious
     - The macros' Liberty clock energy comes on top of the stated macro power, so the drop budget rests on half the real current.
     - Macro clocks are gated by their access enables, straps are added on M7, and the M8 and M9 mesh is sized for the real current.
     - whole sign-off run, ``ir`` check: 2.67% on VDD and 2.43% on VSS against 2.4%, missed (``runs/signoff.rst``)
     - not applicable
   * - R12
     - serious
     - The insertion budget leaves out the trunk to sinks 200 um east and large leaf groups.
     - Unit gates stand in the trunk in place of buffers, leaf groups are kept small, clock cells are swapped to SLVT after the tree.
     - trial clock trees and ``make clock-tree-check`` on the routed design: 615 ps and 316 ps at SS, missed (``runs/clock_tree.rst``, ``runs/signoff.rst``)
     - not applicable
   * - R13
     - minor
     - At quarter load most towers still have a candidate, and the front end runs every beat.
     - Per-tower lane registers load only for a tower with a candidate. The ratio is budgeted unit by unit.
     - ``make power-ratio`` on the routed netlist with extracted parasitics: 45.9% against 45%, missed (``runs/signoff.rst``)
     - not applicable
   * - R14
     - minor
     - The size key lets a netlist three times the plan pass.
     - None. The key is a ceiling at twice the planned size. ``CANDIDATES`` is set to come nearest 50,000 cells as placed.
     - trial synthesis record
     - not applicable
   * - R15
     - minor
     - A mean interval hides intervals of 400 and 560 cycles.
     - The bench prints the largest interval of the back-to-back phase.
     - ``test=workload``
     - not broken
   * - R16
     - serious
     - A long output stall while the next region is loaded: its first reduce enters the dividers that still hold the previous region's records.
     - The output stalls the reducer, adder tree and dividers together. A region's first reduce waits until they have left the dividers.
     - ``test=stalls`` (stalls of 500 and 700 cycles at a region's end)
     - reducer and dividers never stalled: both ``test=stalls`` runs fail (a record lost). The wait before the first reduce was not broken on its own
   * - R17
     - serious
     - A core reset alone in mid-region, or one dropped beat, shifts the framing of every later region.
     - ``tower_last`` always ends a region, missing beats are zero, extra beats are dropped up to ``tower_last``, and both are flagged.
     - ``test=stalls`` (framing cases), ``test=reset_core``
     - 72 beats counted and ``tower_last`` ignored: both ``test=stalls`` runs fail
   * - R18
     - serious
     - A zero-sum seed in the final pass takes its position from a table that the next region has already reloaded.
     - The reducer carries the seed's centroid with its sums, and the record uses that copy.
     - ``test=sharpness`` (equal sharing of energy 1)
     - position read from the table at the output: ``test=sharpness`` fails (the next region's seed position)
   * - R19
     - serious
     - A ``rst_n`` alone 14 to 21 cycles after a status send clears the status bundle while the ``pclk`` end, whose link reset comes one to two ``pclk`` cycles later, can still load ``STATUS`` from it, so the 32 unsynchronized flops can take a mix of old counts and zeros. RTL simulation resolves the race for every bit at once, so the port-level bench passes.
     - The status bundle has no reset and loads only on a send, as the configuration bundle does (``runs/rtl_freeze.rst``).
     - ``make crossing-check``: a checker bound into ``clu_cdc`` over every bench run and a unit bench of the crossing at 14 ``pclk`` phases
     - the bundle cleared on the core end's link reset: ``test=reset_min`` and all 14 phases fail (a take 0.245 ns after the clear at 3.37 ns), while the bench passes

The broken copies were made one fault at a time in copies of the repository and run through the bench alone. They are not
committed.

The first bench let two faults through: the ``pclk`` end of the configuration crossing reset by ``presetn`` alone, and, for
``test=quarter`` alone, bypass valid bits never cleared. The runs named above were extended after that and now fail on both.

Closure findings
================

The first whole sign-off run and the own checks left the misses below. Each row gives the case that showed it, the fix made in
the flow or the RTL, and the run that covers it. "Closing run" is the clean build recorded in ``runs/closing.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - finding
     - failing case
     - fix
     - covered by
   * - C1
     - 2,438 delay buffers balanced the first tree, stacked up to ten deep by the repeated passes, and the routed skew was still 317 ps at SS.
     - Gate clones give every branch the same levels. One delay chain per early branch, planned on a walk from the port towards the 99th percentile of the arrivals, and never stacked.
     - closing run, 609 delay cells, clk 240.2 to 371.3 ps at SS and 165.5 to 260.1 ps at FF (``make clock-tree-check``), missed
   * - C2
     - Register gates drove up to 48 registers directly, away from their registers, and 734 clock pins had 191.6 ps of slew at TT.
     - Register gates are cloned to at most 16 registers within 24 um, each copy at the centre of its registers.
     - closing run, clock-pin slew within 60 ps at TT (``clocks``), met
   * - C3
     - Each lane gate fed 438 sinks over half of the core, three tree levels below a gate near the root.
     - Unit gates are cloned in the flow to at most 24 sinks within 48 um, each copy among its sinks with a small tree. The RTL's gating is unchanged.
     - closing run, the deepest branch holds one unit-gate copy and two tree levels below it (``runs/clock_tree.rst``)
   * - C4
     - The trunk crosses 229 um from the west pin, and the tree stage's estimate read 443 ps where the routed block read 615 ps.
     - A ``BUFx24`` at the pin drives the wire to the root. The estimate was compared with global-route parasitics (about 30 ps apart). A non-default rule on the trunk was not tried.
     - tree trials at global route (``runs/clock_tree.rst``), closing run, insertion 371.3 ps at SS, missed
   * - C5
     - The tower memories' clock pins hung on the trunk behind eight to ten delay buffers.
     - The memory gates take part in the same walk as every other branch and get one chain where early. The pins were not moved onto the register tree after the build.
     - closing run, tower memories at 319 to 337 ps at the tree stage, inside the register spread
   * - T1
     - Placement and tree repair ran with no setup margin, and routing took 34 ps.
     - 40 ps of setup margin through placement, the tree and global route, 5 ps in the ECO stage (``flow/config.mk``).
     - closing run, setup met at every corner and mode (``slack``)
   * - T2
     - Hold missed by 69.4 ps at FF on 464 endpoints, worst into the centroid table, which arrived last.
     - Skew reduced first. Hold repaired at both corners after the tree, with the platform's hold buffers freed, and on the extracted database in the ECO stage.
     - closing run, hold -16.3 ps at FF on one port path, missed
   * - T3
     - The ECO stage had never run, and on the first pass's database it stopped in setup repair (RSZ-0074 on wires that missed their nets' new pins).
     - The ECO stage estimates the nets it changes from placement, repairs hold without setup cost and then setup, and leaves the incremental route's congestion to the router.
     - ECO trial on the first pass's database (hold -52.6 to +10.0 ps, setup -66.5 to +10.6 ps), closing run, threshold swaps without new wires took hold from -12.8 to -7.2 ps by the stage's extraction (``runs/closing.rst``)
   * - T4
     - Scan-mode hold at FF on the shift paths after a new tree.
     - Shift paths are repaired with the functional ones, and chains are cut by clock branch.
     - closing run, ``slack`` in mode ``scan``, scan-mode hold shows only the ``rst_n`` port path
   * - E1
     - ``scan_en`` reached 11,977 pins without a buffer (578 ns of slew at SS).
     - Repair lifts the enable's case analysis while it builds the enable's buffer tree.
     - closing run, ``electrical``, the enable tree passes, but the gate copies' test enables reach 1.11 ns of slew, missed
   * - E2
     - 51 ports met logic without a buffer.
     - ``buffer_ports`` for inputs and outputs in the repair stage, and a ``BUFx24`` at the ``clk`` pin.
     - closing run, ``electrical``, port buffers pass
   * - P1
     - 2.67% of drop on VDD and 2.43% on VSS, at the south-edge memories 16 um from a bump row with one feed point a bump.
     - Bump array phase chosen from the memory positions, 16 um pads fed through every M9 strap under them, M8 and M9 straps of 2 um on a 6.08 um pitch.
     - ``runs/ir.rst`` (0.93% and 1.25%, worst phase tried 1.98%), closing run, ``ir``, passed
   * - Q1
     - ``u_divider_y.valid`` was reported as differing from the RTL.
     - It was a merged duplicate of ``u_divider_x.valid``. One stage-valid pipeline now serves both dividers (``runs/rtl_freeze.rst``).
     - closing run, ``rtl``, passed
   * - Q2
     - 682 registers unmatched: synthesis named the divider's remainder registers after the next digit's wire.
     - Synthesis reads the sources itself, ahead of the purge that renamed them.
     - ``signoff run --only rtl -D stage=synth`` (11,766 of 11,768 proved), closing run, ``rtl`` passed, 6 of 36,531 compare points on random cycles
   * - S1
     - ``scan_out`` was unknown after reset on six chains, whose last flops had a clear other than the core reset.
     - Each chain ends on a flop that its clock's reset clears, found by the reset net, and chains are cut to equal length around those tails.
     - closing run, ``make four-state`` and ``make scan-shift``, no output unknown after reset, 9 of 9 chains shifted
   * - W1
     - Quarter-load power was 45.9% of full load. The clock tree's delay buffers and the empty slots' fraction-by-energy multipliers did not fall with load.
     - Delay buffers cut from 2,438 to 609. The energy operand is held at zero while a slot is empty (``runs/rtl_freeze.rst``).
     - closing run, ``make power-ratio``, 54.4% of full load, missed: the unit-gate copies' trees behind the lane gates do not fall with load
   * - W2
     - Quarter-load power was 54.4% of full load. The trees under the lane gates' copies (729 buffers) drew 6.8 mW at full load and 82% of it at quarter load, since every sharing unit was clocked whenever its lane ran.
     - Each sharing slot has its own gate on ``clk`` beside the lane gate, enabled by the lane enable while the unit holds work (``runs/rtl_freeze.rst``).
     - ``make slot-gate-check``, 11 of 11 runs, seen to fail on two broken enables; ``make power-ratio`` on the routed final database of the release 1.1 clean run, quarter load 42.5% and idle 7.9% of full load, met (the tree-stage estimate was 42.9%; ``runs/closing_1_1.rst``)
   * - H1
     - A clean build failed ``rebuilt``: the committed bump view named ``build/flow/prelim_grid.odb`` in its first line, where a clean build copies the sign-off bump map generated from ``final.odb``.
     - The committed view is the copy that a clean build writes. The points were already equal.
     - the committed view equals ``signoff/clu.bumps.toml``, which ``make views`` copies; ``rebuilt`` not yet rerun on a clean build
   * - D1
     - Corner-spacing markers on M2 to M7, 19,667 ``Min_Area`` markers on M2, M2/M3 spacing and V1 enclosure in the GDS, and 21 M2 shapes missing from it, where the router reported none.
     - The ECO stage extracted on the routed database and saved it, which dropped the router's patches. It is split into a planning session on extracted parasitics and an applying session on the routed database as loaded (``runs/routing_patches.rst``).
     - ``routing``, ``drc`` and ``lvs`` on the release 1.0 routed database after the split, no marker (``runs/routing_patches.rst``)
   * - B1
     - Mutant 108 (``selected && seed_write[1]`` stuck at 1 for seed 27 of event 0) survived the mutants check.
     - The ``retention`` case offers the traffic that would expose it. The mutant still passed, and the RTL shows that no input sequence can reach an output through it, so it is equivalent (``runs/bench.rst``). The design is unchanged.
     - ``make bench``, the case seen to fail on a moved seed 27; 108 stays counted as a survivor, since the tool's proof times out
   * - V1
     - The Liberty views carry late arcs only, so hold at the top through ``cluster_valid`` read up to 325.2 ps optimistic at SS.
     - ``write_timing_model`` has no option for early arcs. Tables of early figures per port at SS and FF (``views/clu_early_*.tsv``) are written from the flat block and compared by ``make view-check`` (``runs/early_views.rst``). The item stays pending as a tool row.
     - ``make view-check`` on the release 1.0 database, 394 figures a corner within tolerance, seen to fail on an edited table (``runs/early_views.rst``)
   * - C6
     - Release 1.0 routed 240.2 to 371.3 ps at SS (skew 131.1 ps), 165.5 to 260.1 ps at FF (94.7 ps), and port-register skew 73.6 ps at SS, from a loader register gate on the trunk.
     - Insertion budget by level (``doc/physical_plan.rst``), measured by ``scripts/clock_levels.tcl``. Register gates on the trunk take a matched delay. A double-width rule on the trunk was tried and is switched off, since the router left Rect Only markers on M4 to M6.
     - release 1.1 clean run, routed (``make clock-tree-check``): ``clk`` 387.5 ps and skew 93.1 ps at SS, missed, 282.8 ps and 74.5 ps at FF, met; port-register skew 39.5 ps, met (``clocks``); the trunk takes 227.3 ps of a 340.9 ps mean against its 170 ps budget (``make clock-levels``); open
   * - T5
     - Hold -16.3 ps at FF on ``rst_n`` to ``u_control/reset_port``, repaired only after the tree on placement parasitics.
     - Hold margin of 17 ps before routing, from the measured difference, and a second hold repair at global route on its parasitics with a setup pass after it. The ECO stage's threshold swaps stay the last step.
     - release 1.1 clean run, routed: ``rst_n`` to ``u_control/reset_port`` is no longer the worst path; hold -7.6 ps at FF into a slot-0 bank and -4.0 ps at SS from ``scan_in[3]``, with ECO plans that walked paths from the endpoint (``slack``); the ECO rerun with the walk corrected read +9.9 ps at SS, +4.5 ps at TT and +0.012 ps at FF in both modes, met (``slack``, ``runs/closing_1_1.rst``)
   * - E3
     - Slew up to 1.11 ns on 793 test-enable pins of the gate copies, which took the original gate's ``scan_en`` net after cloning.
     - The clock-tree repair lifts ``scan_en``'s case analysis around ``repair_design``, so those nets join the enable's tree.
     - release 1.1 clean run, routed (``electrical``): up to 0.81 ns at SS on 645 test-enable pins, missed; the ``scan_en`` tree's buffers drive up to 157 enables each over their unit, sized on placement estimates that read at most 249 ps; open
   * - C7
     - Clock-pin slew 91.6 ps at TT on 14 ``u_control`` registers (release 1.1 clean run, routed), whose leaf buffer stood at its H-tree branch point 50 um from them.
     - The tree stage moves every leaf buffer of the builder, with its dummy loads, to the centre of its sinks and legalizes (``runs/closing_1_2.rst``).
     - trial t5 at global route, 52.0 ps at TT; release 1.2 clean run, routed (``clocks``): 49.3 ps at TT, no pin over, met
   * - E4
     - Test-enable slew 0.81 ns at SS on 645 gate-copy enables (release 1.1 clean run, routed), behind ``scan_en`` tree buffers that drove up to 157 enables over their unit.
     - The clock-tree repair splits every net of the ``scan_en`` tree into groups of at most 32 enables within 40 um, each behind its own buffer, and global route repairs the tree's slew again on its own parasitics.
     - trial t5 at global route, 192.6 ps at SS; release 1.2 clean run, routed (``electrical``): no test enable over the limit, met for the enables; 278 other pins of long nets up to 0.41 ns at SS stay open (``signoff/pending``)
   * - D2
     - One M4 spacing and one end-of-line marker against a VDD via pad at (206.824, 5.649) um (release 1.1 clean run, detailed-route and final databases), which the router's last pass did not report.
     - Cause traced to the router: a corner-spacing patch that ends 1 nm past the pad's edge, in a region that no later pass checked (``runs/closing_1_2.rst``). A whole-block recheck ran out of memory and a one-net reroute stopped with ``DRT-1231``, so no repair stage was added.
     - release 1.2 clean run (``routing``): no marker on the final or the detailed-route database, met
   * - C8
     - The trunk takes 227.3 ps of the mean insertion against its 170 ps budget (release 1.1 clean run, routed).
     - Attempt 4 held the non-leaf clock nets to M6 and M7 without a width rule, with the tree's estimate on M6, and in one variant three levels below the root. It read 187.0 to 190.6 ps at the tree stage, over budget, and its global route did not converge; it is not in the flow. The leaf moves of C7 shorten the trunk's last level.
     - trials t2, t3 and t5 (``runs/closing_1_2.rst``); release 1.2 clean run, routed (``make clock-levels``): trunk 211.7 ps of a 325.6 ps mean at SS, over budget; ``make clock-tree-check`` 378.9 ps and skew 82.9 ps at SS, missed; open
   * - T6
     - Setup met at +19.0 ps (release 1.1 ECO rerun) only after the ECO's swaps, on a path launched by ``quotient[149]``, an ``SDFHx1`` with 267 ps of output slew; hold at FF met with 0.012 ps to spare, worst into a memory whose write clock came 69 ps after its launching register.
     - The stages free the ``SDFH`` cells for sizing after loading the synthesis don't-use list, which barred every scan flop from repair. The leaf moves of C7 take the write clock's leaf buffer to its gate copies (50.1 ps at FF on global route).
     - trial t5 at global route, setup +40.3 ps and hold +16.9 ps; release 1.2 clean run, routed (``slack``): setup +36.7 ps at SS, met; hold -7.0 ps at FF on one memory input, whose write clock came 66.8 ps late through another leaf after the new placement, missed; open
   * - T7
     - Hold -7.0 ps at FF on one memory input (release 1.2 clean run, routed): global route ended at -17.9 ps, since its last setup pass removed the buffers that its hold pass had just placed (the resizer's unbuffer move), and the tree repair ended at +3.9 ps the same way.
     - The setup pass after a hold pass skips buffer removal and downsizing, a hold pass that may not cost setup follows it, and the hold margin at the tree repair and at global route is 20 ps, from release 1.2's worst drift of 15.5 ps (memory inputs 14.4 ps) from global route to routing (``runs/closing_1_3.rst``, ``doc/physical_plan.rst``).
     - release 1.3 clean run: +18.4 ps at FF at global route, +9.2 ps routed before the ECO, and +18.5 ps at FF in both modes after it (``slack``), met
   * - E5
     - Slew up to 0.414 ns at SS on 278 pins of long nets (release 1.2 clean run, routed), repaired to the limit at global route without margin or wire-length limit; routed slew read up to 1.36 times the global-route figure, highest on the gate copies' shared enables.
     - ``repair_design`` with a 27% slew margin, a 20% capacitance margin and a 100 um wire limit at the tree repair and global route; the gate enables' drivers sized up where the copies are made; two closing rounds of design, setup and hold repair at global route (``runs/closing_1_3.rst``).
     - release 1.3 clean run, routed (``electrical``): 11 pins up to 0.365 ns at SS and 3 at TT and FF, on three centroid-table nets that the rounds' setup and hold passes and reroute left over the margin, missed; no gate-copy enable over; trial t10 with the design repair last in each round: no pin over 0.32 ns at global route; release 1.4 clean run, routed (``electrical``), with the rounds of E6: no pin over the slew or capacitance limit at SS, TT or FF in either mode, worst 0.272 ns at SS, met (``runs/closing_1_4.rst``)
   * - E6
     - The global-route estimate used the platform's layer RC, which differs from the sign-off's extraction per routed micron by 56% in resistance on M2 and 6 to 22% in capacitance on M2 to M7; extracted net capacitance read 1.11 times the estimate in the median (worst 1.75), and routed slew 1.17 times it (worst 1.54) on the 1,408 pins over 200 ps (release 1.3 clean run, 3,227 nets, ``make rc-correlation``).
     - The project's per-layer R and C for the global-route estimate (``flow/route_rc.tcl``), fitted per global-route micron by ``make rc-correlation RC_WRITE=1`` on release 1.3's clean run; slew target at global route 235 ps, 0.32 ns over the worst ratio left (1.35 on release 1.2's clean run, which the fit did not use); closing rounds of setup, hold and design repair, in that order, repeated until no pin is over the target, hold at FF is at or above 16 ps and setup is met (``doc/physical_plan.rst``, ``runs/closing_1_4.rst``).
     - ``make rc-correlation`` on the release 1.4 clean run (commit 8040cf4), which the fit did not use: net capacitance median 1.01 (1.11 with the platform's values), slew ratio median 1.12 and worst 1.57 on 922 pins over 200 ps, the worst on four pins of one net at 132 ps estimated, and 1.25 at most on the pins over 200 ps at global route; the 1.35 on which the target rests is exceeded there, listed as a weakness; the same run, routed (``electrical``): no pin over 0.32 ns, met; release 1.5 reading (``runs/closing_1_6.rst``, ``make rc-correlation RC_KINDS=1``): repeated nets read 1.00 of the estimate's capacitance in the median and other nets 0.92, so the 31 ps that ``process_parity``'s repeated nets lost from global route to routing is not this row's layer RC but the nets' length across the die; release 1.6 clean run: repeated-net wire drift at p99 23.1 ps against 51.4 ps once the register was copied (``make setup-drift``)
   * - C9
     - ``clk`` 375.3 ps and skew 87.7 ps at SS (release 1.4 clean run, routed, ``make clock-tree-check``), nine cells from the pin to a register, of which the builder's two-level tree under each unit-gate copy took 57.8 ps of the 316.7 ps mean (``make clock-levels``).
     - Fifth attempt: no tree under the unit-gate copies, which drive their sinks directly, sized ``ICGx4``, ``ICGx6p67DC`` or ``ICGx8DC`` by their number; the balancing walk repeated up to six passes at 34 ps a delay cell (``CTS_UNIT_TREE = 0``, ``runs/closing_1_5.rst``). Missed at global route, so the flow keeps release 1.4's tree with the options in place.
     - tree-stage trials t1 to t4 (``make clock-tree-check``, placement estimate): 273.3 to 320.7 ps at SS, skew 47.4 ps (release 1.4's tree 295.2 to 352.8 ps, 57.7 ps); global-route trial g1 (``make clock-tree-check CTS_ESTIMATE=global_route``): 331.7 to 441.9 ps, skew 110.3 ps at SS and 96.5 ps at FF, against 390/90 and 350/80 ps, missed, and clock-pin slew 86.2 ps at TT; g1 through detailed routing as a trial (extracted): 278.5 to 391.0 ps, skew 112.5 ps at SS and 93.9 ps at FF, missed; no clean run; open
   * - T8
     - The fast corner's worst hold read +16.0 ps in some sessions and +20.0 ps in others on trial t12's global-route database (release 1.4), and the sign-off's worst hold (+16.7 ps, port path ``scan_in[4]`` to ``u_reducer/held_sum[243]``) stood 1.8 ps under the ECO plan's.
     - Cause read on release 1.4's global-route database: the SDC's port delays count from a reference clock pin that ``at_mean_arrival`` picks when the SDC is read, over the corners loaded and the parasitics then in place; read at load with both corners, port paths got 3.9 ps more hold at FF than a one-corner session. The global-route stage and the ECO plan read the SDC again on their parasitics (``read_port_constraints``, ``runs/closing_1_5.rst``). A second cause, on internal paths: with SS read first the fast scene took the SS library's arc set for ``XOR2``, ``XNOR2`` and ``HAxp5`` and lost the FF library's unconditional arcs (``STA-1111``). The tree repair, global route and the ECO plan read that FF library first (``FAST_LINK_LIB_FILES``), and the tree repair reads the SDC again as well.
     - probe sessions on release 1.4's ``global_route.odb``: after the second read, one-corner and two-corner sessions agree within 0.23 ps on port paths; trial g1 ran with the fix; no clean run yet. On internal paths such as t12's ``distance_x[3]``, g1's worst hold at FF read +17.42 ps alone and +22.23 ps with both corners. With the FF library first, release 1.4's ``final.odb`` on the sign-off's SPEF reads hold at FF within 0.40 ps of a one-corner session on all 17,080 endpoints under 60 ps (5.78 ps before), and setup at SS as before; a tree-repair trial from release 1.4's ``cts.odb`` ended at 19.6 ps in its own session and 19.58 ps with the fast corner alone (``runs/closing_1_5.rst``); the ECO plan on release 1.4's ``detail_route.odb`` read 9.9 ps and 209 endpoints under 20 ps, as a one-corner session did; release 1.5 clean run (commit dbf7958): global route's stage line read +14.0 ps at FF and a session with the fast corner alone +14.01 ps on the same database; routed, the ECO plan read +5.8 ps and the sign-off +5.8 ps at FF (``slack``), met (``runs/closing_1_5.rst``)
   * - C10
     - The fifth attempt's trunk, estimated on M5 at its Steiner length at the tree stage, was given M4 and M5 with detours by the global router and routed to 231.0 ps against 202.6 ps in release 1.4 (``runs/closing_1_5.rst``).
     - Sixth attempt: a designed trunk (``flow/trunk.tcl``, ``CTS_TRUNK = 1``), an H-tree from the die's centre with three levels and eight taps whose eight nets run as planned on M6 and M7 (the global-route stage replaces the router's routes by the planned runs, and the detailed router follows their guides), a leaf buffer for each group of at most six sinks within 30 um of a tap, release 1.4's unit trees; with ``CTS_TRUNK_TAP_COMB = 1`` each tap's net to its leaves is an M6 spine with M5 teeth as well. Budget before any trial (``make trunk-budget``): mean 325.2 ps at SS, so the 350 ps limit needs a spread of at most 24.8 ps above the mean. Missed at global route, so the flow keeps release 1.4's tree with the options in place.
     - global-route trials (``make clock-tree-check CTS_ESTIMATE=global_route``): s6g1 324.6 to 418.7 ps, skew 94.1 ps at SS, 306.2 ps and 84.4 ps at FF; s6g2 (combs) 325.0 to 388.2 ps, skew 63.2 ps at SS, 264.8 ps and 45.8 ps at FF, against 355/85 ps; the trunk's taps within 0.6 ps of each other and 13.8 ps behind the budget; the probe through detailed routing (s6g2) did not end in this work, so no routed figure; no clean run; open
   * - A1
     - Release 1.4 carried 9,108 buffers and 10,847 delay cells, 2,357.2 um2 of its 13,524.4 um2: synthesis's buffer chains (5,301 cells, 428.3 um2, 1.085 mW of 24.361 mW at full load, a 13-deep ``BUFx2`` chain of 0.55 ns on the worst setup path) and 10,916 hold cells (1,155 um2), of which only 730 endpoints need a cell at the SDC's own uncertainty against 9,933 under the 20 ps margin (``runs/closing_1_5.rst``, the reading).
     - Synthesis's buffers removed before placement, the repair stage buffering by location; hold margins from release 1.4's measured drift after the T8 fix (14 ps, closing rounds to 9 ps, the ECO plan to 2 ps); the ECO plan moves logic cells with ample setup slack from SLVT to LVT (``doc/physical_plan.rst``, "Area and power").
     - trial t1 and the release 1.5 clean run at global route: 1,434.4 um2 of buffers and delay cells, 84,153 cells; release 1.5 clean run (commit dbf7958), routed and signed off: 1,434.4 um2 (target 1,600 um2) and 4,561 hold cells, met; cell area 12,595.6 um2, met; SLVT 7.8%, met; full load 23.501 mW against 23.41 mW, missed (the chains' nets switch at their drivers); setup at SS +6.4 ps against +54.2 ps, missed (``process_parity``'s repeaters and three hold buffers at its driver, 103 ps of drift from global route); hold +5.8 ps at FF, met; release 1.6 clean run (commit 1ad591c): setup at SS +107.3 ps, met (row A2); full load 24.290 mW and cell area 12,886.9 um2, missed again, from the synthesized sharing units (+46.5 um2 each with their RTL unchanged) and a clock tree on the new placement with 62 more gate copies (+0.63 mW in clock buffers and gates); buffers and delay cells 1,478.1 um2 and 4,779 hold cells, met; release 1.7 clean run (commit 6658312, gates at the source, row C11): full load 19.290 mW, met, and cell area 12,605.5 um2, 4.9 um2 over 12,600.6 um2; closed for power, open on area
   * - A2
     - Release 1.5's setup at SS (+6.4 ps) rested on one register: ``u_control/process_parity`` reached 811 loads through 37 repeaters across the die and started 193 of the 550 endpoints under 150 ps, three hold buffers at its output (77.5 ps) delayed every load, and its paths drifted 103 ps from global route to routing, 26 ps of it the port-register branch's skew and 54 ps the repeaters' wire (``runs/closing_1_6.rst``, the reading).
     - Twelve copies of the register by consuming group, each toggling on its own value (``runs/rtl_freeze.rst``); every hold repair first at the setup margin, so a hold cell moves off a near-critical driver; setup margin 100 ps and global route's floor 97 ps from the measured drift; tree balancing at the 97th percentile (``doc/physical_plan.rst``, "Setup margin", "Release 1.6 targets").
     - trial t1 at global route: +100.6 ps, no hold cell on a path under 100 ps, 306 tree delay cells against 599; release 1.6 clean run, routed and signed off: setup at SS +107.3 ps against +54.2 ps, met, the 20 worst endpoints from eight startpoints; drift p99.9 42.2 ps over 185 endpoints (109.6 ps over 550); no hold cell within 100 ps, met; clock 358.4 ps and 75.8 ps at SS; weakness found: the change of two modules moved synthesis's mapping of the unchanged sharing units by 5% of their area, which the flow has no guard against; closed for setup
   * - C11
     - ``clk`` 358.4 ps at SS against 350 ps after six attempts (release 1.6 clean run), every one of which kept nine cells from the pin to a register: port buffer, root, three builder levels, a unit-gate copy, a two-level unit tree and a register-gate copy; the trunk from the root carried 201.7 ps of the 317.3 ps mean and the latest 1% of sinks stood 34.4 ps above it, on three unit-gate copies (``runs/closing_1_7.rst``, the reading).
     - Seventh attempt: the eleven unit gates single at the mean of their sinks near the die's centre, behind a source buffer that the port buffer's 148 um wire reaches, each driving its own builder tree across its unit, so the trunk and the unit trees become one tree per unit and the main path crosses eight cells; the root buffer beside them takes the other 70 sinks; the gates and root buffer are returned to the source point after the builder, which moves each tree's driver to its root (``CTS_UNIT_SOURCE``, ``doc/physical_plan.rst``, "Seventh attempt"). Budget before any trial: 281.5 ps on the mean and 320.1 ps at the latest sink at SS.
     - trial t3 at global route: 362.3 ps, skew 74.6 ps at SS against 382/75 ps, power estimate 20.202 mW; release 1.7 clean run (commit 6658312), routed: 329.5 ps and 74.4 ps at SS, 241.2 ps and 65.2 ps at FF, met, mean 285.1 ps; the latest sinks on the reduce unit's four-level tree; setup at SS fell to +39.2 ps against +54.2 ps on the reducer's round trip through the centroid table (66 ps of drift from global route), listed as a miss; closed for the clock
