=====================
First whole sign-off
=====================

``signoff run signoff/clu.toml -D stage=prelim --record --out build/signoff -j 8`` ran every check in both modes (``func`` and
``scan``) at SS, TT and FF on the detailed-route database, written out and streamed as described in ``runs/routing.rst``. It
took about 18 minutes and wrote ``runs/signoff.csv``. The ECO stage had not run, so this is the routed design before its last
repairs. The own checks ran on the same database and netlist.

Verdict
=======

Before the pending list was brought up to date the run ended::

   SIGNOFF FAIL clu (not signed off): 7 passed; failed: gatesim, equiv, structure, crossings, placement, macros, grid, routing,
   antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: rtl, ir, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults

Every check under "failed" failed only on its own pending row (``nothing fails under the pending row``), so those rows were
removed. Five checks stay open in ``signoff/pending`` with the figures below, and the design is not signed off.

==========  ==================================================  =======================================
check       figure                                              limit
==========  ==================================================  =======================================
slack       setup -32.3 ps at SS (func, 4 endpoints)            0
slack       hold -69.4 ps at FF (both modes, 464 endpoints)     0
clocks      clock-pin slew 191.6 ps at TT (734 pins)            60 ps
clocks      port-register skew 97.0 ps at FF                    62.5 ps (5% of the period)
electrical  ``scan_en`` slew 578 ns, 51 ports without a buffer  Liberty's limits, a buffer at each port
ir          2.67% on VDD, 2.43% on VSS                          2.4%
rtl         682 registers unmatched or undecided                all proved
==========  ==================================================  =======================================

Passed, among others: drc (0 markers outside the 17 rules that stock blocks break, on 58 of 288 windows), lvs (metal and vias
traced to every pin, memories as black boxes), routing (0 router violations, 603,984 um of signal wire, 1,004,174 vias), antenna
(the kit has no rules), gatesim on the synthesized and routed netlists, equiv, crossings (62 crossings, all listed), power,
coverage (99.36% of lines, 99.03% of branches), mutants (29 of 30, 19 of 20) and the goals (region interval 407 cycles, latency
434 cycles).

========================  ======================================
figure                    value
========================  ======================================
placed cells              90,531
utilization               59.3%
power at full load (TT)   63.49 mW, 42.15 mW of it in the macros
clock power               8.35 mW
leakage                   1.66 mW
mean clock arrival at SS  417 ps
========================  ======================================

Own checks
==========

=========================  ================================================================================  ==============
check                      printed                                                                           result
=========================  ================================================================================  ==============
``make scan-shift``        ``FIGURE scan_chains_passed 9 of 9 (11626 flops, 1698 shift cycles at 100 MHz)``  met
``make four-state``        ``FIGURE four_state_unknown_samples 595``, all on ``scan_out``                    missed
``make clock-tree-check``  clk 615.2 ps and 316.5 ps at SS, 431.4 ps and 254.1 ps at FF                      missed
``make slvt-share``        SLVT 23.9% of 90,531 cells                                                        met
``make outline-check``     aspect 1.980 (die), 1.998 (core), 59.3%, no pin off its edge                      met
``make power-ratio``       idle 3.6%, quarter 45.9% of 21.302 mW                                             quarter missed
=========================  ================================================================================  ==============

The four-state run keeps ``tower_ready``, ``cluster_valid``, ``cluster_last``, ``pready`` and ``pslverr`` known in every sampled
cycle. Six chains end on a flop whose synchronous clear is not the core reset (the stitch takes any ``$_SDFF`` flop), so their
``scan_out`` stays unknown in functional mode. The own clock check reads arrivals with the 5% late derate on extracted
parasitics and is harsher than the clock-tree stage's estimate (443 ps and 169 ps): the register gates that drive up to 48
registers without a tree have slow edges once routed, and the centroid table's registers arrive last at 615 ps.

Causes and next steps
=====================

- Hold and setup: run the ECO stage (``make final``), which repairs on extracted parasitics with the routed cells locked.
- ``scan_en`` and the ports: buffer the ports and give ``scan_en`` a buffer tree in the repair stage.
- Clock slew and insertion: lower the number of registers that a register gate drives without a tree, and split the lane
  gates (``runs/rtl_freeze.rst``).
- IR drop: the worst points sit at the memories on the south edge, 16 um from the nearest bump row. Feed points spread over the
  straps under each bump, or M8 and M9 straps closer than 8 um near the memories, are the next changes.
- ``rtl``: keep register names in synthesis (``rename -wire`` on the flops before mapping) so that the comparison finds partners.
- Chains: end each chain on a flop reset by the core reset, found through its reset net rather than its name.
