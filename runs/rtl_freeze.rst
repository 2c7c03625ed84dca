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
=============================================  ==========================================================================

Synthesis now reads the sources itself rather than the flow's canonical checkpoint (``flow/synth.tcl``), since the checkpoint is
written after a purge that names the divider's remainder registers after the next digit's wire ``shifted``. On the synthesized
netlist, ``signoff run --only rtl -D stage=synth`` then proved 11,766 of 11,768 registers, and the last two passed 64 random runs
of 20,000 cycles.
