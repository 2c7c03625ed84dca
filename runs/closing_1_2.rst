==========================
Closing run of release 1.2
==========================

Release 1.2 takes three fixes into one clean ``make signoff``: leaf buffers of the clock tree placed at the centre of their
sinks, a ``scan_en`` tree split to at most 32 enables a buffer and repaired again at global route, and scan flops that the
repair stages may size. Each fix was first judged on global-route parasitics in a trial, from the detailed-placement
database of the release 1.1 clean run. A fourth trial moved the trunk onto M6 and M7 and is not in the clean run.

Trials
======

Each trial ran the tree, the tree repair and global route in its own clone and build folder at four threads, starting from
the release 1.1 clean run's ``detail_place.odb`` (commit 29cd0b9). No trial ran detailed routing. The clock-pin and ``SE``
slews were read on each trial's ``global_route.odb`` with global-route parasitics, in a session with the slow and fast
libraries and in one with the typical libraries; the other figures are the global-route stage's own log.

=====================================  ==============  ==============  ==============  ==============  ==============
global-route figure                    1.1 clean run   t1              t5              t2, attempt 4   t3, attempt 4
=====================================  ==============  ==============  ==============  ==============  ==============
leaf buffers moved                     none            43              68              43              43
clock-pin slew at TT, worst (ps)       90.6            77.3            52.0            not read        not read
clock pins over 60 ps at TT            14              10              0               not read        not read
``SE`` slew at SS, worst (ps)          708.5           124.6           192.6           not read        not read
``SE`` pins over 320 ps at SS          258             0               0               not read        not read
trunk, mean at SS (ps)                 252.6           248.9           233.2           187.0 (tree)    190.6 (tree)
latest clock pin at SS (ps)            410.8           418.0           390.6           339.2 (tree)    330.0 (tree)
delay cells of the tree stage          268             275             273             610             179
hold buffers, tree repair + route      9,087 + 504     8,800 + 502     8,794 + 467     not reached     not reached
overflow                               0               0               0               not reached     not reached
setup at SS (ps)                       +20.4           +15.8           +40.3           not reached     not reached
hold at FF (ps)                        -5.1            -24.9           +16.9           not reached     not reached
=====================================  ==============  ==============  ==============  ==============  ==============

The trials were: t1, leaf buffers moved without their dummy loads, the ``scan_en`` split and repair, and the scan flops freed
for sizing; t5, the same with the dummy loads moved along, which is the clean run's flow (commit c71879c); t2 and t3, the
trunk of attempt 4 below on top of t1. Figures marked (tree) are the tree stage's estimates, since those trials did not
finish global route. The release 1.1 column is that run's own global-route database and log, read in the same way.

Clock-pin slew
--------------

The 14 ``u_control`` registers of release 1.1 hang on ``clknet_2_3_0_clk_regs``, one of the four leaves of the small tree
that the builder makes for ``clk_regs``, the registers clocked directly from ``clk``. Their sinks spread over 85 by 50 um, and
the H-tree put the leaf buffer ``clkbuf_2_3_0_clk_regs`` at its branch point (107.0, 51.4) um, while the 14 registers stand
within 9 by 4 um around (138, 70) um. The 50 um of wire between them carried 90.6 ps of slew at TT on global-route parasitics
of the release 1.1 clean run, and 91.6 ps routed.

The tree stage now moves every leaf buffer of the builder, with its dummy loads, to the centre of its sinks when it stands
more than 5 um away, and legalizes. The first trial moved 43 leaves but skipped the ones that carry a dummy load (an
inverter, which the first version took for a tree buffer), so ``clkbuf_2_2_0_clk_regs`` kept 10 registers at 77.3 ps. The
second trial takes the dummy loads along and moved 68 leaves.

Test-enable slew
----------------

The ``scan_en`` tree of release 1.1 had 223 nets, whose last level drove 40 to 157 enables each (``SE`` of the scan flops and
of the gate copies) over up to 222 um, sized by ``repair_design`` on placement estimates. The clock-tree repair now walks the
tree and splits every net of more than 32 enables into groups of at most 32 within 40 um (the tree stage's halving by
location), each behind a ``BUFx4f`` at the group's centre, before ``repair_design`` sizes the levels above. Global route
repairs the tree's slew again on its own parasitics, with ``scan_en``'s case analysis lifted as in the earlier repairs. The
trial inserted 738 buffers on 218 nets.

Launching scan flops
--------------------

The worst setup path of release 1.1 started at ``quotient[149]``, an ``SDFHx1`` with 267 ps of output slew. The flow's
don't-use list (``DONT_USE`` in the Makefile) names ``SDF*``, since the scan stage swaps the flops in by odb, and every later
stage read the same list, so no repair could size a scan flop. The stages now free the ``SDFH`` cells for sizing after loading the list.

Routing marker
==============

The two markers of release 1.1 (Metal Spacing and Lef58EolKeepOut on M4, VDD against
``g_lane[1].u_lane/g_slot[2].u_share/_03490_`` at (206.824, 5.649) um) were traced on its detailed-route and final databases,
which hold the same wire. The router's own checker (``drt::check_drc`` on a 4 um box around the point, two threads, the flow's
layer settings) reports the same pair on both.

The VDD shape is the M4 pad, 104 by 24 nm at 206.720 to 206.824 by 5.658 to 5.682 um, of an ordinary via stack of the core grid
where the M2 follow-pin rail at y = 5.670 um crosses the M5 strap at x = 206.712 to 206.832 um (``flow/grid.tcl``, the M2 rail,
the M5 strap and the M2 to M5 connection). It is neither a ring, a macro grid, a pin nor a blockage, and it lies 4.58 um inside
the core's south edge. Its centre is 6 nm below the M4 track at 5.676 um, so a wire on the track below (5.628 um) runs 18 nm
from it wherever the two overlap in x, against 24 nm of M4 spacing.

The signal wire comes up from M3 at x = 206.901 um and ends on M4 at its west side. The router added two patches there. Checks
of the wire with one patch and with none removed, on copies in memory, gave the sequence. The bare end faced the corner of
``net238``'s via pad on the track below (corner spacing), and the first patch ends 1 nm past that corner. The new end faced
the VDD pad's corner, and the second patch ends 1 nm past the pad's edge (206.823 um), which turns the corner conflict into
1 nm of parallel run at 18 nm. The router's pass reports from pass 2 to pass 12 list nothing within 2 um of the point, and its
final count of 0 is the sum of what its last workers reported in the regions they worked (around 22 markers at 98 to 99 by
54 to 57 um). The cause is therefore in the router: a corner-spacing patch that breaks parallel spacing and is not checked
again. The grid draws the same stack at every rail and strap crossing, and the router kept clear of it everywhere else.

Two repairs were tried on the release 1.1 detailed-route database, neither of which is in the clean run:

- The router's check over the whole block, to find every net the passes left marked, stopped with the session killed for
  memory at 44 GB resident (three threads).
- Ripping up that one net and calling ``detailed_route`` again (four threads) stopped after 4 minutes of pin access with
  ``DRT-1231`` on a pin of a net that was not touched (``u_event_record/row[161]$_DFFE_PP_/SE``).

A repair by net name also holds only for one routed database, and the clean run routes from a new placement. The clean run
therefore has no routing repair, and the sign-off's routing check on its detailed-route and final databases decides. The
markers of that run are below.

Clock trunk, attempt 4
======================

Release 1.1's trunk (port buffer, the 115 um to the root, and the builder's four levels down to the unit-gate copies) took
252.6 ps of a 371.4 ps mean at SS at global route, against the 170 ps budget of ``doc/physical_plan.rst``, and 227.3 ps
routed. Attempt 4 moved it onto the upper signal layers without a width rule, so that the Rect Only markers of the double-width
trunk of release 1.1's third start could not return:

- ``MIN_CLK_ROUTING_LAYER = M6``, so global route (``set_routing_layers -clock M6-M7``) holds the non-leaf clock nets to M6
  and M7. The router applies the clock range to nets without a register clock pin only, so the nets into the gate copies
  keep M2 to M7.
- ``CTS_CLOCK_LAYER = M6``, so the tree stage and every later estimate take M6's resistance (11.9 against 19.3 ohm per mm
  on M5) for those nets.
- t3 kept the builder's structure. t2 also clustered the gates by up to ten within 70 um (``-macro_clustering_size`` and
  ``-macro_clustering_max_diameter``), which leaves three levels below the root instead of four.

A repeater on the port-to-root wire was not tried, since on M6 the 115 um wire's own delay is about 18 ps at SS (1.4 kohm by
about half its 20 fF), and the root buffer at its end is the repeater.

At the tree stage the trunk read 190.6 ps (t3) and 187.0 ps (t2) at SS, against 208.0 ps for t1 with the same tree on M5.
Both are above the budget on the estimate, which in release 1.1 read 44 ps below global route. t2's larger clusters needed
610 delay cells to balance, against 275. Global route did not come to an end in either. t2 was stopped at 04:07 UTC, after 27
minutes of its first route, to free its threads for t5. t3 was stopped at 05:03 UTC after 84 minutes of global route, still removing overflow: twice it dropped the builder's own spacing rule from a clock net held to M6 and M7 (``GRT-0273`` on the port buffer's net and on a unit tree's root net) and began its overflow iterations again. t1 and t5 routed globally in 5 to 7 minutes with no
overflow.

The attempt is left out of the clean run: its trunk is over budget already on the estimate, and its global route is far
slower without an end in sight. The clean run's trunk comes down by another route, since the leaf buffers of ``clk``'s tree
are its last level and now stand among their unit-gate copies (t5: 233.2 ps at global route).

Hold margin
===========

Release 1.1's worst hold at FF went into the slot-0 bank of lane 0, whose write clock came 69 ps after the launching
register. Both branches share the trunk down to ``clkbuf_2_1_0_clk``, which drives ten leaf buffers over about 90 um (70 fF).
The launch went through ``clkbuf_leaf_10_clk`` (25.8 ps), the write clock through ``clkbuf_leaf_11_clk`` (55.5 ps), which
stood away from its four unit-gate copies. A branch whose delay is mostly wire changes little from SS to FF while cell delays
fall, so branches balanced at SS part at FF. Of the ECO plan's nine endpoints short of its 20 ps target in that run, its log
names only the worst, which is this memory.

With the leaf buffers at their sinks (t5), the same memory's write clock comes 50.1 ps after its launching register at FF on
global-route parasitics (267.6 against 217.5 ps), which now shares ``clkbuf_leaf_11_clk`` and the unit-gate copy with it, and
the path holds +19.5 ps before the route's own hold repair. Global route ended at +16.9 ps at FF, on a pair of registers in
one sharing unit, with no memory path among the worst. The rest of the 50 ps is the write gate driving the memory's 25.7 fF
clock pin.

The clean run placed anew, and its global route read the same memory's write clock 72.0 ps after its launching register at
FF (292.1 against 220.1 ps on that stage's parasitics). The launch again goes through ``clkbuf_leaf_10_clk`` (29.5 ps) and the
write clock through ``clkbuf_leaf_11_clk`` (60.4 ps), which drives its four unit-gate copies with 28.2 fF. Both hang on
``clkbuf_2_1_0_clk``, which drives ten leaves with 70.0 fF over about 90 um. Moving the leaves shortened their own nets, but
the level above them is the same wire-bound net, and the builder clusters the gate copies by four within 56 um. The route's
hold repair reached +17.0 ps, and its last setup pass, which may remove buffers, took the hold buffers on this memory's write
data out again to recover 180 ps of setup on ``wdata_in[19]``; the stage ended at -17.9 ps of hold at FF and -11.6 ps of setup
at SS (a weak inverter on a rerouted net into a lane gate's enable). The run was not stopped for it: a setup pass that keeps
those buffers leaves the 180 ps of setup, and the cause, the wire-bound level above the leaves, needs a change to the tree
that was not trialled. The ECO stage repairs what is left on the routed database.

Clean run
=========

The clean run is ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit c71879c in a fresh clone, with ``build/``
linked to an empty folder, at the committed thread count (10 flow threads, 8 sign-off threads), started at 04:45 UTC
(``runs/runs.rst``). It ran through without a stop. Synthesis to global route took 30 minutes. Detailed routing ran from 05:15
to 06:59 UTC and wrote its markers every second pass; the counts by pass were 36510, 9042, 7920, 1035, 304, 139, 105, 46, 39,
39, 27, 23, 22, 10, 10, 10 and 0, so 39 were left after the 8th pass and none after the 16th. The run ended at 07:42 UTC.

Global route ended at -11.6 ps of setup at SS and -17.9 ps of hold at FF (section above). The ECO plan read -29.8 ps and -19.8
ps on the extracted detailed-route database and swapped 2,442 cells, after which it read +36.7 ps and -7.0 ps::

   hold pass 3: 17 endpoints under 20 ps before, 8 after, 2396 cells swapped in all, worst hold -7.0 ps, worst setup -29.8 ps
   hold passes end: pass 5 improved neither the worst slack nor the failing count and is undone, 2398 cells swapped in all
   setup pass 1: 27 endpoints under 5 ps, 50 cells swapped in all, worst setup 36.7 ps, worst hold -7.0 ps

Sign-off
--------

``signoff run`` in the clean run printed::

   SIGNOFF FAIL clu (not signed off): 24 passed; failed: routing, slack, clocks, rebuilt; open: electrical; not applicable: frozen, antenna, levels, faults, record
   fail hold/func/FF: -0.007023 ns (at least 0), g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/QN to g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wdata_in[0]; 1 of 25419 endpoint
   fail hold/scan/FF: (the same)
   fail pending/*: nothing fails under the pending row clu:clocks: remove the row                                   (clocks)
   fail pending/*: nothing fails under the pending row clu:routing: remove the row                                  (routing)
   fail slew/func/SS: 278 pins over; worst u_centroid_table/_12988__clone7/ENA 0.4137 ns (at most 0.32)              (electrical, open)
   fail slew/func/TT: 17 pins over; worst g_lane[1].u_lane/_05115_/A 0.3733 ns (at most 0.32)
   fail slew/func/FF: 16 pins over; worst g_lane[1].u_lane/_05115_/A 0.3736 ns (at most 0.32)
   fail views/clu_ss.lib: 543 entries differ from build/views/clu_ss.lib                                              (rebuilt)

``clocks`` and ``routing`` failed only on their pending rows, which are now removed. ``rebuilt`` compared the views of release
1.1 with this run's, which are now committed. ``drc`` and ``lvs`` passed on the final database and GDS (the DRC deck on 58 of the
die's 288 windows, as it chooses). ``routing`` on the detailed-route database (``signoff run signoff/clu.toml --only routing -D
stage=detail_route``, its own output folder) found no marker either (it failed only on the pending row of the release 1.1 marker); ``drc`` and ``lvs`` read a GDS, and the flow streams only the final
database, so they were not run on the detailed-route one, whose wires the ECO's threshold swaps leave unchanged.

=====================================  ==========================  ==========================
figure (sign-off unless named)         release 1.1                 release 1.2 clean run
=====================================  ==========================  ==========================
setup at SS, TT, FF, mode func (ps)    +19.0, +329.3, +397.7       +36.7, +282.4, +400.6
setup at SS, TT, FF, mode scan (ps)    +690.7, +828.0, +903.2      +797.3, +894.0, +949.7
hold at SS, TT, FF, both modes (ps)    +9.9, +4.5, +0.012          +30.6, +27.9, -7.0
clock-pin slew at TT (``clocks``)      91.6 ps, 14 pins over       49.3 ps, none over
port-register skew at SS (``clocks``)  39.5 ps                     22.5 ps
slew at SS (``electrical``)            645 pins, worst 0.81 ns     278 pins, worst 0.41 ns
                                       (388 test enables)          (no test enable)
routing markers, final and             2 and 2                     0 and 0
detailed-route database
DRC, LVS                               pass                        pass
IR drop, VDD and VSS                   0.94%, 1.26%                0.97%, 1.26%
``make clock-tree-check``, clk at SS   387.5 ps, skew 93.1 ps      378.9 ps, skew 82.9 ps
``make clock-tree-check``, clk at FF   282.8 ps, skew 74.5 ps      274.1 ps, skew 66.9 ps
``make power-ratio``, quarter, idle    42.5%, 7.9%                 42.5%, 7.8%
``make slvt-share``                    22.7%                       22.6%
``make outline-check``                 aspect 1.980, met           aspect 1.980, 61.5%, met
=====================================  ==========================  ==========================

Release 1.1's figures are those of its ECO rerun for the sign-off and of its clean run for the own checks
(``runs/closing_1_1.rst``). The single hold miss is the memory path read above. The worst setup path in mode ``func`` again
starts at ``g_lane[1].u_lane/quotient[149]``, still an ``SDFHx1`` (now RVT from the ECO's hold swaps) with 172 ps of output slew
on 14.1 fF into an ``INVx1`` of fanout 19 at 234 ps; its slack of +36.7 ps gave no repair cause to size it. The repair stages
did size 19 other scan flops to ``SDFHx2``, where release 1.1 had none. ``runs/paths_1_2.rst`` gives the worst setup path at SS
and the worst hold path at FF in each mode from the sign-off's reports.

Test enables and other slews
----------------------------

No ``SE`` pin is over the limit at any corner. The 278 pins over at SS are enables of gate copies, data inputs, scan inputs and
flop outputs on long nets in ``u_centroid_table`` and the lanes. The worst, the eight copies of ``u_centroid_table/_12988_``,
share their gate's enable net, which an ``OR2x2`` drives over 82 by 16 um. Release 1.1's 645 pins over at SS held 257 pins of the
same kind beside its 388 test enables (worst 0.40 ns, read from that run's ``max_slew.rpt``); its records named them all test
enables, which was wrong. The flow's last slew repair is ``repair_design`` on global-route parasitics, with no slew margin; what
that estimate read on these nets was not checked.

Clocks by level
---------------

``make clock-levels`` on the clean run's final database, with the parasitics of its SS and FF views. Means over the sinks of each
path kind, in ps::

   clock clk, slow
   path                                      sinks     mean      max    port   trunk    unit unit_tree register  delays
   port-trunk-unit-unit_tree-register        10624    325.6    378.9     4.4   211.7    23.4    57.7    28.4    0.04
   port-trunk-unit-unit_tree                   693    320.2    367.8     4.4   223.9    27.0    65.0     0.0    0.54
   port-trunk-unit-unit_tree-unit               18    348.2    366.5     4.4   218.1    75.6    50.1     0.0    0.00
   port-trunk-unit-register                     47    325.2    328.0     4.4   272.8    20.2     0.0    27.8    2.04
   port-trunk-unit                               8    333.1    333.8     4.4   279.9    48.9     0.0     0.0    0.00
   port-trunk                                   40    306.6    309.1     4.4   302.2     0.0     0.0     0.0    0.00
   port-trunk-register                         128    322.7    342.5     4.4   292.1     0.0     0.0    26.2    2.15
   clock pclk, slow
   port-trunk-register                          80     92.1     94.4    12.2    51.8     0.0     0.0    28.1    0.00
   port-trunk                                   10     82.5     82.7    11.7    70.9     0.0     0.0     0.0    0.00
   clock clk, fast
   port-trunk-unit-unit_tree-register        10624    231.3    274.1     2.6   157.4    14.5    39.4    17.4    0.04
   port-trunk-unit-unit_tree                   693    227.4    264.3     2.6   164.7    16.5    43.6     0.0    0.54
   port-trunk-unit-unit_tree-unit               18    243.9    262.5     2.6   163.8    43.9    33.7     0.0    0.00
   port-trunk-unit-register                     47    222.1    226.1     2.6   190.6    12.2     0.0    16.7    2.04
   port-trunk-unit                               8    226.7    227.2     2.6   197.4    26.7     0.0     0.0    0.00
   port-trunk                                   40    218.7    221.1     2.6   216.1     0.0     0.0     0.0    0.00
   port-trunk-register                         128    221.2    232.4     2.6   203.4     0.0     0.0    15.2    2.15
   clock pclk, fast
   port-trunk-register                          80     58.9     60.8     7.3    34.4     0.0     0.0    17.2    0.00
   port-trunk                                   10     53.5     53.6     6.7    46.8     0.0     0.0     0.0    0.00

Against the budget of ``doc/physical_plan.rst`` (mean arrival 290 ps at SS), the main path kind arrives at 325.6 ps, 15.3 ps
earlier than in release 1.1, and the trunk takes 211.7 ps of it against 170 ps (227.3 ps in release 1.1). The leaf moves took
15.6 ps out of the trunk, whose last level is the builder's leaf buffers in front of the unit-gate copies. The other levels are
within their budgets. The skew at SS (82.9 ps) comes from the latest branches, 53.3 ps above the mean.

Quarter-load power, routed
--------------------------

``make power-ratio`` in the clean run (``POWER_UNITS=1``, extracted parasitics of the final database) printed::

   standard-cell power of final.odb at the typical corner, extracted parasitics: idle 7.8% (limit 15%), quarter 42.5% (limit 45%) of full load 24.104 mW, 100.0% of pins annotated: met

The table by unit (``build/checks-phys/power/units.txt``, its two summary rows left out), grouped as in release 1.1, in mW at
TT (full, quarter, idle)::

   sharing units (6)                43,411   7.744, 1.914, 0.145
   slot-gate trees (6)                 584   5.492, 1.955, 0.062
   lane-gate trees (2)                 173   1.550, 1.268, 0.018
   clock gates                       1,546   2.399, 1.243, 0.138
   other clock and delay buffers       484   1.715, 1.477, 1.113
   other logic and hold buffers     45,959   5.204, 2.385, 0.405
   total                            92,157   24.104, 10.242, 1.881
   share of full load                        quarter 42.5%, idle 7.8%

Run figures
-----------

The clean run's ``/usr/bin/time -v`` printed ``Elapsed (wall clock) time (h:mm:ss or m:ss): 2:57:11`` and ``Maximum resident set
size (kbytes): 34178956``, exit status 2 (``make signoff`` fails while any check fails). Its own checks: scan shift 9 of 9,
four-state 0 unknown samples, SLVT share 22.6%, outline met, slot-gate check 11 of 11, power ratio met; clock-tree check missed
at SS; view check failed, since it compared release 1.1's committed views with this database ; ``make view-check`` on the views committed from this run then passed: 242 port figures within 5 ps or 3% at SS, TT and FF, and 394 early-table figures within at SS and FF. The routed
layout picture is ``runs/routed.png`` (``scripts/layout_picture.py`` on the clean run's final DEF). ``--record`` wrote
``runs/signoff.csv`` from this run.
