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
