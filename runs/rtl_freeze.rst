==========
RTL freeze
==========

The RTL under ``rtl/`` is frozen as of the commit that adds this record. Its last change before the freeze was the sharing
unit's bypass compare. From here on, an RTL change needs a reason from a report, a review or a failing test, and its commit
names that reason.

At freeze
=========

=====================================  ===========================  =======================================
figure                                 value                        source
=====================================  ===========================  =======================================
synthesized cells                      79,044 (10 of them macros)   ``build/orfs/reports/.../synth_stat.txt``
synthesized area                       13,197.2 um2                 same, macros 2,755.9 um2 of it
sign-off cell count (``synth_cells``)  79,034                       ``signoff run --only size``
line and branch coverage               99.36% and 99.03%            ``signoff run --only coverage``
mutants caught, all and control        29 of 30, 19 of 20           ``runs/bench.rst``
=====================================  ===========================  =======================================

CI runs coverage with the bench and mutants from now on (``make bench``), against 90% of lines and of branches.

Results that may call for an RTL change
=======================================

These were read from the full pass and are not changed at freeze. Each would be made under the rule above, with the record
named here as its reason.

- Clock tree (``runs/clock_tree.rst``): each lane gate feeds 438 sinks over half the core, so a lane branch has two gate levels
  and about eight buffer levels. Gates per sharing unit in place of one lane gate would cut a level from the deepest branch.
- Quarter-load power: the estimate on the clock-tree database gave 46.4% of full load against 45% (``make power-ratio`` with
  ``POWER_ESTIMATE=1``). The routed figure is in the sign-off record.
- Register names: synthesis names the divider's remainder registers after the wire ``shifted`` of the next digit, so the
  register-by-register comparison with the RTL leaves 681 registers unmatched. This is a synthesis script matter, not an RTL one.

Changes after freeze
====================

=============================================  ==========================================================================
change                                         reason
=============================================  ==========================================================================
one stage-valid pipeline for both dividers     The register comparison of the first whole sign-off run reported
(``rtl/clu.sv``, ``rtl/clu_divider.sv``)       ``differs registers u_divider_y.valid``. Both dividers take the same clock,
                                               reset, advance and input valid, so the y divider's valid pipeline always
                                               equals the x divider's, and synthesis had merged it. One pipeline now
                                               serves both. The bench passed 15 of 15 with latency 434 cycles and region
                                               interval 407 cycles, as before.
energy operand held at zero while a slot is    ``make power-ratio POWER_UNITS=1`` on the routed netlist of the first pass
empty (``rtl/clu_share_unit.sv``)              gave each empty sharing unit in slots 1 and 2 about 0.27 mW at quarter load
                                               (19% of its full-load power), 0.18 mW of it in the fraction-by-energy
                                               multiplier, whose energy input moves on with the lane's pipeline for every
                                               tower while the slot's fraction holds an old value. The bench and the
                                               mutants passed again.
a clock gate per sharing slot on ``clk``       The per-unit table of ``make power-ratio`` on the closing run's routed
(``rtl/clu.sv``, ``rtl/clu_lane.sv``,          netlist gave 54.4% of full load at quarter load against 45%. The trees
``rtl/clu_share_unit.sv``)                     under the lane gates' copies (729 buffers) drew 6.8 mW at full load and
                                               82% of it at quarter load, because they clocked every sharing unit
                                               whenever its lane ran. Each slot now has its own gate on the root clock,
                                               enabled by the lane enable while the unit holds work, so an empty slot
                                               takes no edge. ``make bench`` passed: bench 15 of 15 with latency 434
                                               cycles and region interval 407 cycles, mutants 30 of 30 and 19 of 20,
                                               coverage 99.36% of lines and 99.03% of branches, all as before, and ``make
                                               slot-gate-check`` passed 11 of 11 runs.
=============================================  ==========================================================================

Synthesis now reads the sources itself rather than the flow's canonical checkpoint (``flow/synth.tcl``), since the checkpoint is
written after a purge that names the divider's remainder registers after the next digit's wire ``shifted``. On the synthesized
netlist, ``signoff run --only rtl -D stage=synth`` then proved 11,766 of 11,768 registers, and the last two passed 64 random runs
of 20,000 cycles.

Sharing slot gates
==================

Each slot of a lane has a ``clu_clock_gate`` (``g_lane[N].u_lane/g_slot[M].u_slot_gate``) on the free-running ``clk``, beside the
lane gate rather than below it, so that no gate level is added to the insertion. Every register of ``clu_share_unit`` and its bank
wrapper moved from the lane clock to the slot clock. The lane's own registers (pass sequencing, tower pipeline, weight sum and
reciprocal) stay on the lane clock. Registers with an enable keep it, so synthesis still infers their register gates, now behind
the slot gate. The enable is::

   slot_enable = lane_enable && busy
   busy = !rst_n || slot_valid || |valid || read_pending || reduce_read || younger_valid || clear

Each term is the condition under which some register of the unit can change: ``slot_valid`` loads stage 1 and the centroid read,
``valid`` drives the stage enables and the valid pipeline itself, ``read_pending`` and ``reduce_read`` the bank read for the
accumulate and the reduce, ``younger_valid`` the bypass's older entry and its own clear, and ``clear`` the pass clear of the
written bits. Both bank ports are enabled only under ``valid`` or ``reduce_read``. With ``busy`` low every register and both
ports would hold anyway, and with ``lane_enable`` low the lane gate stops the same edges as before, so the unit sees exactly the
edges that change its state. Every term comes from a register on ``clk`` or from the tower memory's registered read. The term
``!rst_n`` (the core reset pipeline) holds the gate open while the reset pipeline is asserted, as the lane gate is held open
through ``lane_enable``, so the three registers with a reset (``valid``, ``read_pending``, ``younger_valid``) see the reset
edges from any start state. The enable reaches the gate's latch while ``clk`` is low, like the other unit gates.

The port-level bench cannot see a slot gate, so ``make slot-gate-check`` (``scripts/slot_gate_check.sh`` with
``tb/slot_gate_check.sv``) builds the same bench under a top that reads the gates' enables and the units' registers
hierarchically. These are structural bench assertions, kept out of the bench that ``signoff`` runs, whose design check refuses a
bench that reaches inside the design. At every ``clk`` edge they require the slot gate open whenever its lane gate is open and the
unit holds any of the terms above, and closed otherwise. ``make bench`` runs it after ``signoff``. All eleven runs passed. The
edges that the slots took against their lane's edges in two runs were:

=========================  ==================  ==========================
run                        slot 0              slots 1 and 2
=========================  ==================  ==========================
``test=quarter``           7,886 of 8,627      770 of 8,627
``test=workload``          16,586 of 17,303    14,864 to 15,764 of 17,303
=========================  ==================  ==========================

The check was seen to fail on two broken enables in a copy of the repository, neither committed. With ``(|valid)`` removed from
``busy``, all eleven runs failed the assertion and the bench (``test=quarter``: 294 assertion failures, first ``SLOT GATE ERROR
1028.125 ns: lane 0 slot 0 gated while it holds work``, and wrong cluster records). With ``younger_valid`` removed, all eleven
runs failed the assertion (693 failures in ``test=quarter``) while the port-level bench passed, because the stale bypass valid
bit is cleared on the slot's next edge before anything reads it.

``make synth NUM_CORES=4`` completed on this RTL and on the commit before it:

=============================  ==============  ==============
figure                         before          after
=============================  ==============  ==============
synthesized cells              79,506          78,269
synthesized area               13,207.8 um2    13,071.1 um2
sequential area                3,389.0 um2     3,389.0 um2
``clu_clock_gate`` cells       21              27
register gates (``ICGx1``)     328             328
=============================  ==============  ==============

The register gates are the same in number, now behind the slot gates. The 1,237 fewer cells come from the mapping of the sharing
units' logic (7,065 against 7,314 cells each), not from a register removed, as the unchanged sequential area shows. ``make four-state`` passed on
the synthesized netlist with no unknown control output after reset.

The physical flow was not run on this RTL, so the quarter-load ratio is not yet measured. The figures above show that at
quarter load slot 0 of each lane still takes 91% of its lane's edges, since almost every tower with a candidate fills slot 0,
while slots 1 and 2 take 9%, their reduce reads and pass clears. The enable's path from the tower memory's read data to the slot
gate has not been timed.

Release 1.5: clock structure without an RTL change
==================================================

Reason read: ``make clock-levels`` on release 1.4's clean run (``runs/closing_1_4.rst``, "Clocks by level"). The main path kind
(10,624 registers) arrives at 316.7 ps on average at SS, of which 57.8 ps is the builder's two-level tree under each unit-gate
copy, and its latest register at 375.3 ps, against the specification's 350 ps.

Of the structures that would remove levels, the one that changes the RTL, one gating stage in series (each register gate's enable
also taking its unit's enable), was not made. The fifth attempt removed the unit trees in the flow instead (``flow/cts.tcl``,
``CTS_UNIT_TREE = 0``): each unit-gate copy drove its register gates, memory gates and registers itself, sized by their number,
which removes the same two levels with the RTL and the gating hierarchy unchanged. It met the tree-stage figures but missed the
global-route target (``runs/closing_1_5.rst``), so the flow keeps release 1.4's tree. The RTL under ``rtl/``, the testbench
and ``tests/cases/`` are unchanged in release 1.5, so the bench, mutants and coverage of release 1.4 stand. ``slot_gate_check``,
``scan_shift`` and ``four_state`` are unchanged: the first runs on the RTL and the last on the synthesized netlist, before any
copy is made, and ``scan_shift`` simulates the final netlist with the kit's cell models, which include ``ICGx6p67DC`` and
``ICGx8DC``; ``make power-ratio`` models every ``ICG`` cell by one latch model.

Release 1.6: copies of ``process_parity``
=========================================

Reason read: ``make fanout-nets`` on release 1.5's routed block (``runs/closing_1_6.rst``, "Nets of high fanout").
``u_control/process_parity`` reached 811 loads through a tree of 37 repeaters that crossed the die, and started the block's
worst setup path at SS (+6.4 ps), 193 of the 550 endpoints under 150 ps and all twelve that the routed block read negative before
the ECO. No other register over the limits had less than 100 ps of setup.

``clu_control`` now keeps twelve copies of the register (``parity_copy``), each reset with it and toggled by the same condition
(``parity_flip``). Each copy toggles on its own value, so their D inputs differ and synthesis cannot merge them. The copies
serve:

============================  ============================================================  =====
copies                        loads                                                          bits
============================  ============================================================  =====
``parity_copy[3:0]``          ``u_event_record`` row select, seeds 0-7, 8-15, 16-23, 24-31   32 each
``parity_copy[7:4]``          ``u_event_record`` column select, the same groups              32 each
``parity_copy[11:8]``         each half of each lane's tower word (lane 0 low, high, then    32 each
                              lane 1)
``process_parity``            sharpness and seed count selects, tower read enables, the      
                              control unit, ``pass_parity`` and ``read_parity``
============================  ============================================================  =====

Each select bit is two cells, so a copy drives 64 loads. Every copy is a flop of ``clk`` like the original, so scan stitching
puts it on a chain.

``signoff run signoff/clu.toml --only lock,design,bench,mutants,coverage -j 3`` on this RTL passed: bench 15 of 15 with
``FIGURE latency_cycles 434`` and ``region_interval_cycles 407`` as before, mutants 30 of 30 and 19 of 20 (survivor 108, as
before), lines 99.36% (781 of 786) and branches 99.04% (414 of 418), and ``make slot-gate-check`` passed 11 of 11 runs. ``make synth NUM_CORES=2`` kept all twelve copies
(``u_control/parity_copy[0]`` to ``[11]``, ``DFFHQNx1``), and ``clu_control`` grew from 29.5 um2 to 34.5 um2. That synthesis ran
at two threads, and its sharing units mapped to a different area than the ten-thread synthesis of release 1.5 (954.1 against
907.6 um2 each); the clean run's own figures are in ``runs/closing_1_6.rst``.

Status bundle without reset
===========================

Reason: a failing case of the status crossing. The core end cleared ``u_cdc.status_bundle`` whenever its link reset was low, while
the ``pclk`` end, whose own link reset comes one to two ``pclk`` cycles after the core end's, could still take the bundle. A
``rst_n`` alone 14 to 21 ``clk`` cycles after a status send cleared the bundle within 1.25 ns before the ``pclk`` end loaded
``status`` from it, so the 32 ``status`` flops could take a mix of the old counts and zeros. The interface promises old or new
counts, never a mix, and the sign-off's ``qualified`` crossing holds the bundle while the request toggle crosses.

Change (``rtl/clu_cdc.sv``): the bundle has no reset and loads only on a send while the core end's link reset is released, as
``config_bundle`` does in the other direction. ``status_pending`` is still set by the link reset and forces a fresh send once
both ends are out of reset. ``config_bundle`` was already held through both resets, and no other crossing carries data.

``make crossing-check`` (``scripts/crossing_check.sh``) holds the change. ``tb/clu_cdc_hold_check.sv`` is bound into every
``clu_cdc`` and requires, in each direction, that a bundle never changes from a send until the receiving end takes it or can no
longer take it (its link reset has acted and the request toggle is gone), and that no take falls within 1.25 ns of a bundle
change. It fails a run in which either direction has no send or no take. The script runs it in the eleven bench runs of
``design.json``, and in ``tb/status_crossing_tb.sv``, which puts a minimum-length core reset 0 to 40 ``clk`` cycles after a
status send at 14 ``pclk`` phases (0.05 to 9.15 ns, among them 3.37 ns and one on a ``clk`` edge). ``make bench`` runs it after
the slot gate check.

==========================================  ======================================================================================
input                                       ``make crossing-check``
==========================================  ======================================================================================
changed RTL                                 pass, 25 of 25 runs in 46 s; status transfers sent/taken/dropped 95/90/5 in
                                            ``test=reset_min``, 165 sent and 1 to 8 dropped at each phase
``rtl/clu_cdc.sv`` of ``3093df3``           fail, ``test=reset_min`` (``bundle 0x00020100 -> 0x00000000 while the transfer sent at
                                            1419.375 ns is in flight``, with ``BENCH PASS``) and all 14 phases; at 3.37 ns
                                            ``taken 0.245 ns after the bundle changed to 0x00000000``
core-end request synchronizer bypassed      fail, 6 of 11 bench runs (``configuration taken 0.984 ns after the bundle changed``)
==========================================  ======================================================================================

The bad inputs were copies of the repository, never committed. Two other breaks of the configuration direction pass, a bundle
cleared by the ``pclk`` end's link reset and a bundle loaded on every write: a configuration transfer lasts 2.5 to 6.2 ns, under
one ``pclk`` period, so no ``pclk`` edge falls inside one, and no bench run puts a ``presetn`` into one that the core can still
take. Weaknesses: the unit bench's own value check of ``STATUS`` passes the old RTL in a two-state simulator, since the cleared
bundle equals the counts under reset, so only the bound checker fails it; in the full bench only ``test=reset_min`` puts a core
reset into a status transfer (5 times), and the nearest status take to a bundle change is 20 ns; the unit bench never asserts
``presetn`` or writes a register; and the clocks are ideal, with no insertion or skew.

``make bench`` on the changed RTL: bench 15 of 15 with latency 434 cycles and region interval 407 cycles, mutants 30 of 30 and
19 of 20 (survivor 108, as before), coverage 99.365% of lines (782 of 787) and 99.048% of branches (416 of 420), slot gate check
11 of 11.
