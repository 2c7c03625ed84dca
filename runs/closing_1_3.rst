==========================
Closing run of release 1.3
==========================

Release 1.2's clean run (commit c71879c) missed two of the sign-off's checks: hold at FF by 7.0 ps on one memory input, and
slew at SS on 278 pins up to 0.41 ns. Both causes lie in the stages before detailed routing. Release 1.3 fixes them there and
takes every fix into one clean ``make signoff``. Placement is not reopened after routing, the ECO stage keeps its threshold
swaps, and the clock tree keeps its structure.

Causes, read on release 1.2
===========================

Every figure in this part was read on the release 1.2 clean run's own databases (build folder of commit c71879c): its
``cts_repair.odb`` with placement estimates, its ``global_route.odb`` with global-route estimates, its ``detail_route.odb``
with the ECO plan's extraction (``eco_plan.spef``, before the ECO's swaps), and its ``final.odb`` with the sign-off's
parasitics. Each reading was a session with one corner's libraries loaded (the fast ones for hold, the slow ones for slew), and
listed the hold slack of every endpoint under 100 ps (``sta::find_timing_paths -path_delay min``) or the slew of named pins.

Hold: the last setup pass removed the hold buffers
--------------------------------------------------

Release 1.2's run table gives hold at FF of -17.9 ps at the end of global route, -19.8 ps routed and -7.0 ps after the ECO's
swaps. The global-route stage repaired setup, then hold (``repair_timing -hold`` with 17 ps of margin), then setup again, and
that last pass removed buffers that the hold pass had just placed (the resizer's unbuffer move); the tree-repair stage did the
same and ended at +3.9 ps, with 228 endpoints under its 17 ps margin. The failing endpoint read -17.9 ps at global route and
-19.8 ps routed, a drift of only 1.9 ps: it left global route already failing.

Drift of hold slack at FF from global route to the routed block, over the 6,352 endpoints under 30 ps at FF on the routed or
the final database (every one of them also under 100 ps at global route):

==========================================  ============  ==========================================================
endpoints                                   worst drift   endpoint (global route, routed, after the ECO)
==========================================  ============  ==========================================================
all 6,352                                   15.5 ps       ``g_lane[0].u_lane/g_slot[1].u_share/seed[96]$_DFFE_PP_/D``
                                                          (34.8, 19.3, 30.3 ps)
327 memory inputs (hold time 50 ps)         14.4 ps       ``g_tower[1].g_parity[1].u_ram/u_macro/wd_in[15]``
                                                          (29.9, 15.4, 24.8 ps)
==========================================  ============  ==========================================================

The drift is the global-route slack less the routed one. Its mean over the 6,352 endpoints is 0.9 ps, its 99th percentile 6.2
ps, and the best endpoint gained 11.5 ps. ``ROUTE_HOLD_MARGIN`` is 20 ps, which covers the worst drift of either kind with 4.5
ps to spare. From the tree repair's placement estimates to the routed block the drift reached 56.8 ps, but that span includes
global route's own repairs; the tree repair takes the same 20 ps so that global route's hold pass has little left to do.

Slew: repaired to the limit on an estimate that routing exceeds
---------------------------------------------------------------

``repair_design`` ran at the tree repair and at global route with no slew or capacitance margin and no wire-length limit. At
global route 26 pins stood over 0.32 ns at SS and 1,652 over 235 ps. Of the 278 pins that the sign-off found over the limit,
the routed slew (the ECO plan's extraction at SS, equal to the sign-off's report on every pin) read:

==================================  =======
routed / global-route slew          ratio
==================================  =======
highest                             1.359
95th percentile                     1.299
median                              1.198
lowest                              0.948
==================================  =======

The highest ratios are the gate copies' enables of ``u_centroid_table/_12979_`` on an ``OR2x2`` (297 ps at global route, 404
ps routed) and the nets of a few ``OR3x1``. The 278 pins lie on 64 nets of 41 to 133 um half-perimeter, behind weak drivers:
``SDFHx1`` outputs (27 nets), ``AND3x1``, ``OR3x1``, ``OR4x1``, ``INVx1``, four ``OR2x2`` enable nets of gate copies, and
``pass_start`` (``BUFx6f``, 16 loads, 133 um), whose slew is the wire's at every corner (0.373 ns at FF). The worst
capacitance routed used 65% of its pin's limit (14.9 of 23.0 fF). The trials are judged against 0.32 ns / 1.359 = 235 ps on
global-route parasitics at SS. ``doc/physical_plan.rst`` derives the margins from these figures.

Fixes
=====

- Hold buffers stay: the setup pass after a hold pass runs with ``-skip_buffer_removal`` and ``-skip_size_down``, and a last
  hold pass that may not cost setup follows it, in the tree repair and at global route (``flow/load.tcl``,
  ``repair_setup_keeping_hold`` and ``repair_hold ... keep_setup``).
- Hold margins of 20 ps at the tree repair and at global route (``HOLD_SLACK_MARGIN``, ``ROUTE_HOLD_MARGIN``).
- ``repair_design`` with a slew margin of 27%, a capacitance margin of 20% and a maximum wire length of 100 um
  (``REPAIR_SLEW_MARGIN``, ``REPAIR_CAP_MARGIN``, ``REPAIR_MAX_WIRE_LENGTH``) at both stages.
- Gate copies' enables: where ``flow/cts.tcl`` makes the copies, the driver of each cloned gate's shared enable takes the
  strongest size of its cell and flavour up to a drive of 6 (264 drivers, an ``OR2x2`` becoming an ``OR2x6``). Trial t8 put
  a ``BUFx6f`` at the centre of each set of copies instead (307 buffers), which cost setup (below).
- The tree repair repeats the design repair, a setup pass that keeps the hold buffers and the setup-keeping hold pass after
  its timing passes, and global route runs two closing rounds of the same, each with its own incremental route
  (``ROUTE_CLOSING_ROUNDS``).

The skew of the failing path's write clock (``clkbuf_leaf_11_clk`` under the wire-bound ``clkbuf_2_1_0_clk``) was not tried;
the hold margin covers that path.

Trials
======

Each trial ran in its own clone and build folder at four threads, through global route, with no detailed routing. t7 started
from release 1.2's ``cts.odb`` with the margins and the hold order but neither the enable buffers nor the closing rounds; t6 from
release 1.2's ``detail_place.odb`` with the enable buffers too (stopped in global route, since t8 covers it); t8 from t6's
``cts.odb`` with every fix, which is the clean run's flow (commit c518b65). The figures were read on each ``global_route.odb``
with global-route parasitics, one corner a session; overflow, buffers and the stage's own lines are from its log.

=========================================  ==============  ==============  ==============  ==============  ==============
global-route figure                        1.2 clean run   t7              t8 before       t8              t9 = clean run
                                                                           its rounds
=========================================  ==============  ==============  ==============  ==============  ==============
gate enables                               shared          shared          307 buffers     307 buffers     264 drivers
                                                                                                           sized
closing rounds                             none            none            none            2, no setup     2, with setup
hold at FF, worst (ps)                     -17.9           +16.9           +1.5 (stage)    +5.3            +18.4
endpoints under 20 ps at FF                2,005           20              5 (stage)       4               4
setup at SS (ps)                           -11.6           +34.3           -71.1 (stage)   -82.4           +6.2
slew at SS, worst (ps)                     401.2           326.0           not read        309.3           357.6
pins over 320 ps at SS                     26              5               not read        0               7
pins over 235 ps at SS                     1,652           106             not read        35              59
overflow, first route / after repair       0 / 0           0 / 0           0 / not read    0 / 9 gcells    0 / 3 gcells
overflow iterations of the first route     16              17              27              27              14
buffers (``BUF*``), count and area         8,040,          8,767,          not read        9,316,          8,898,
                                           1,046.4 um2     1,166.6 um2                     1,271.0 um2     1,210.9 um2
delay cells (``HB*``), count and area      9,355,          10,690,         not read        10,872,         10,711,
                                           954.8 um2       1,091.0 um2                     1,109.6 um2     1,093.2 um2
cells and area, without taps and fill      92,157,         94,219,         not read        94,950,         94,371,
                                           13,150.0 um2    13,408.4 um2                    13,531.6 um2    13,469.9 um2
tree repair's end: setup, hold (ps)        +29.6, +3.9     +32.3, +19.6    +31.6, +19.6    +31.6, +19.6    +32.3, +19.6
hold buffers, tree repair + global route   8,721 + 49      10,265 + 109    10,264 + 17     10,264 + 44     10,168 + 233
=========================================  ==============  ==============  ==============  ==============  ==============

"(stage)" marks the stage's own line before the closing rounds (``report_stage_margins``, both corners loaded), which t8
printed but did not save. An overflow after repair is the count of gcells in the congestion report that the last incremental
route wrote, each over by one track; the incremental route prints no table of its own. The global-route stage took 22 minutes
in t7 and about an hour in t8 and t9 at four threads (27 and 14 iterations to clear the first route's overflow, about 25
minutes of design repair on global-route parasitics, and the rounds).

t7 showed that the hold order and the margins close hold and setup at global route and take the slew misses from 1,652 pins
over 235 ps to 106. t8 added the enable buffers and the rounds: the slew misses fell to 35, but setup fell to -82.4 ps on
the centroid table's gate enables from ``u_control/process_parity``, through the new ``gate_enable`` buffer and a
``BUFx16f`` repeater after it (36 ps of wire into the copy's ``ENA``); the same path read +98.4 ps in t7. The enable buffers
were replaced by sizing the enable's driver, and each round got a setup pass that keeps the hold buffers (commit cdefb40).

t9 ran that flow from release 1.2's ``detail_place.odb`` beside the clean run, which was started at the same time. Its stage
lines equal the clean run's own to the last digit (tree repair +32.3 / +19.6 ps; global route -5.2 / +10.8 ps before the
rounds, +32.4 / +7.4 ps after the first and +6.2 / +18.9 ps after the second), so its database stands for the clean run's.
The seven pins over 320 ps left at its end are of two kinds:

- ``u_centroid_table/_02731_``, a ``BUFx2`` with five loads from (70, 51) to (106, 57) um, carries 33 fF of global-route
  wire for 44 um of half-perimeter: a detour through the congested middle of the die, where the last incremental route left
  its three gcells over by one (x 93 to 99 um, y 54 um). The net's repeater ``wire13855`` reads 357.6 ps at its input.
- ``g_lane[1].u_lane/g_slot[0].u_share/hold13971``, an ``HB4xp67`` delay cell that the second round's hold pass put 36 um
  from its load, drives 13.6 fF at 332 ps. The hold pass runs after the design repair in each round, so nothing repairs the
  slew of its own buffers.

Trial t10, after the clean run's start
--------------------------------------

t10 ran global route alone from t9's ``cts_repair.odb`` (equal to the clean run's), while the clean run was in detailed
routing, with one change: each closing round repairs setup, then hold, then the design, so that the slew repair comes last
and also covers the rounds' own hold buffers (its clone's commit on top of cdefb40; not on main). On global-route parasitics:

===================================  ==============  ==============
global-route figure                  t9 = clean run  t10
===================================  ==============  ==============
hold at FF, worst (ps)               +18.4           +13.4
endpoints under 20 ps at FF          4               1
setup at SS (ps)                     +6.2            +41.0
slew at SS, worst (ps)               357.6           273.1
pins over 320 ps at SS               7               0
pins over 235 ps at SS               59              4
overflow after repair                3 gcells        1 gcell
buffers, delay cells                 8,898, 10,711  8,882, 10,621
cells and area                       94,371,         94,265,
                                     13,469.9 um2    13,458.0 um2
===================================  ==============  ==============

Its stage lines were -5.2 / +10.8 ps before the rounds (as t9), +41.0 / +9.3 ps after the first and +41.0 / +13.4 ps after
the second. t10 meets the slew target of 235 ps on all but four pins and keeps setup at its margin, but its worst hold is 6.6
ps under the 20 ps margin on one endpoint after the last reroute. It is not in the clean run, which was already routing.

The clean run
=============

``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit cdefb40 in a fresh clone with ``build/`` linked to an empty
folder under /var/cache, at ten flow threads and eight sign-off threads (``runs/runs.rst``). Its stages up to global route
equal trial t9 (above). Detailed routing reported, pass by pass, 37953, 10038, 8515, 1191, 451, 316, 302, 160, 127, 91, 48, 18,
12, 12 and 0 markers.

Hold from global route to sign-off
----------------------------------

======================================================  ==============  ==============
hold at FF (ps)                                         1.2 clean run   1.3 clean run
======================================================  ==============  ==============
tree repair's end (placement estimates, both corners)   +3.9            +19.6
global route's end (global-route estimates, FF)         -17.9           +18.4
routed, before the ECO (ECO plan's extraction)          -19.8           +9.2
after the ECO's swaps (ECO plan)                        -7.0 (plan)     +18.5
sign-off, FF, modes func and scan                       -7.0            +18.5
======================================================  ==============  ==============

The ECO plan's own lines in this run::

   worst slack max 12.9
   worst slack min 9.2
   hold pass 1: 201 endpoints under 20 ps before, 10 after, 190 cells swapped in all, worst hold 17.7 ps, worst setup 12.9 ps
   hold pass 2: 10 endpoints under 20 ps before, 3 after, 197 cells swapped in all, worst hold 18.5 ps, worst setup 12.9 ps
   eco plan: 195 master swaps written to build/flow/eco_changes.tcl

The routed block read 9.2 ps of hold before the swaps, 9.2 ps less than at global route, within the 15.5 ps of worst drift
that the margin was set from. The ECO's threshold swaps then brought it to +18.5 ps.

Sign-off
--------

``signoff run`` in the clean run printed::

   SIGNOFF FAIL clu (not signed off): 26 passed; failed: slack, rebuilt; open: electrical; not applicable: frozen, antenna, levels, faults, record
   fail pending/*: nothing fails under the pending row clu:slack: remove the row                                      (slack)
   fail slew/func/SS: 11 pins over; worst u_centroid_table/_10049_/A 0.3646 ns (at most 0.32), u_centroid_table/_12759_/A2 0.364 ns (at most 0.32)
   fail slew/func/TT: 3 pins over; worst u_centroid_table/_10049_/A 0.3481 ns (at most 0.32), u_centroid_table/_12759_/A2 0.3474 ns (at most 0.32)
   fail slew/func/FF: 3 pins over; worst u_centroid_table/_10049_/A 0.343 ns (at most 0.32), u_centroid_table/_12759_/A2 0.3423 ns (at most 0.32)
   (the same three lines for mode scan)                                                                                (electrical, open)
   fail views/clu_ss.lib: 634 entries differ from build/views/clu_ss.lib (and clu_tt.lib, clu_ff.lib)                  (rebuilt)

``slack`` failed only on its pending row, which is now removed: every setup and hold figure is met. ``rebuilt`` compared release
1.2's views with this run's, which are now committed. ``clocks``, ``routing``, ``drc`` and ``lvs`` passed on the final database
and GDS (the DRC deck on 58 of the die's 288 windows, as it chooses). ``routing`` on the detailed-route database (``signoff
run signoff/clu.toml --only routing -D stage=detail_route``, its own output folder) passed too, 6 of 6 items; ``drc`` and
``lvs`` read a GDS, and the flow streams only the final database, so they were not run on the detailed-route one, whose wires
the ECO's threshold swaps leave unchanged.

=====================================  ==========================  ==========================
figure (sign-off unless named)         release 1.2 clean run       release 1.3 clean run
=====================================  ==========================  ==========================
setup at SS, TT, FF, mode func (ps)    +36.7, +282.4, +400.6       +12.9, +264.2, +366.9
setup at SS, TT, FF, mode scan (ps)    +797.3, +894.0, +949.7      +755.2, +861.4, +920.3
hold at SS, TT, FF, both modes (ps)    +30.6, +27.9, -7.0          +35.7, +27.6, +18.5
slew at SS, TT, FF (``electrical``)    278, 17, 16 pins over;      11, 3, 3 pins over;
                                       worst 0.414 ns at SS        worst 0.365 ns at SS
capacitance (``electrical``)           none over                   none over
clock-pin slew at TT (``clocks``)      49.3 ps, none over          41.4 ps, none over
port-register skew at SS (``clocks``)  22.5 ps                     28.1 ps
routing markers, final and             0 and 0                     0 and 0
detailed-route database
DRC, LVS                               pass                        pass
IR drop, VDD and VSS                   0.97%, 1.26%                0.97%, 1.27%
``make clock-tree-check``, clk at SS   378.9 ps, skew 82.9 ps      383.5 ps, skew 93.2 ps
``make clock-tree-check``, clk at FF   274.1 ps, skew 66.9 ps      274.9 ps, skew 72.0 ps
``make power-ratio``, quarter, idle    42.5%, 7.8%                 42.3%, 7.8%
``make slvt-share``                    22.6%                       22.2%
``make outline-check``                 aspect 1.980, 61.5%, met    aspect 1.980, 62.8%, met
cells, placed (``placement``)          92,157                      94,371
=====================================  ==========================  ==========================

The setup figures are the sign-off's ``setup`` items (paths into registers and memories), as in release 1.2's column; its
``output_setup`` items in mode ``func`` read +235.9 ps at TT and +314.3 ps at FF. The worst setup path at SS in mode ``func`` now starts at ``u_control/process_parity`` and ends at
``g_lane[0].u_lane/g_slot[2].u_share/centroid_y[3]`` (+12.9 ps); the worst hold path at FF runs between two
``u_loader/energy`` registers (+18.5 ps) and at SS and TT from ``g_lane[1].u_lane/pass_cycle[6]`` into a scan input of the
loader. ``runs/paths_1_3.rst`` gives the worst setup path at SS and the worst hold path at FF in each mode from the sign-off's
reports. Setup at SS came out 23.8 ps below release 1.2's, with 2,200 more cells from the margins; it is met, above the ECO's
own 5 ps margin, but not above the 40 ps that the stages before routing work to.

Slew left
---------

The 11 pins over at SS lie on three ``u_centroid_table`` nets, with their global-route slew (the clean run's
``global_route.odb``, global-route parasitics, slow libraries alone) beside the routed figure:

==============================================  ===================  ==============  ==========
net, driver, loads                              pins over at SS      global route    routed
==============================================  ===================  ==============  ==========
``_03961_``, ``BUFx4f``, 10                     4 (``_10049_/A``)    314 to 334 ps   up to 365
``_04886_``, ``BUFx3``, 10                      6                    289 to 299 ps   up to 340
``_02731_``, ``BUFx2``, 5 (repeater input)      1 (``wire13855/A``)  358 ps          321 ps
==============================================  ===================  ==============  ==========

All three were over the 235 ps target at the end of global route. The closing rounds repaired the design first and then ran
their setup and hold passes and the reroute, which left these nets over the margin again (trial t9 above). Trial t10's order,
with the design repair last in each round, left no pin over 0.32 ns at global route, and is the next attempt in
``signoff/pending``. The three pins over at TT and FF (0.348 and 0.343 ns on ``_10049_/A``) are wire-bound: the figure hardly
changes with the corner.

Clocks by level
---------------

``make clock-levels`` on the clean run's final database, with the parasitics of its SS and FF views. Means over the sinks of each
path kind, in ps::

   clock clk, slow
   path                                      sinks     mean      max    port   trunk    unit unit_tree register  delays
   port-trunk-unit-unit_tree-register        10624    325.5    383.5     4.4   211.4    23.4    57.7    28.5    0.04
   port-trunk-unit-unit_tree                   693    317.4    362.0     4.4   221.1    27.0    65.0     0.0    0.54
   port-trunk-unit-unit_tree-unit               18    346.2    367.4     4.4   216.1    75.5    50.2     0.0    0.00
   port-trunk-unit-register                     47    335.9    339.8     4.4   283.3    20.2     0.0    28.1    2.04
   port-trunk-unit                               8    342.4    346.0     4.4   289.2    48.9     0.0     0.0    0.00
   port-trunk                                   40    305.4    308.0     4.4   301.0     0.0     0.0     0.0    0.00
   port-trunk-register                         128    332.3    350.9     4.4   301.6     0.0     0.0    26.3    2.15
   clock pclk, slow
   port-trunk-register                          80     92.3     94.9    12.2    51.9     0.0     0.0    28.2    0.00
   port-trunk                                   10     82.7     83.0    11.7    71.0     0.0     0.0     0.0    0.00
   clock clk, fast
   port-trunk-unit-unit_tree-register        10624    231.2    274.9     2.6   157.3    14.5    39.4    17.4    0.04
   port-trunk-unit-unit_tree                   693    225.0    261.1     2.6   162.2    16.5    43.6     0.0    0.54
   port-trunk-unit-unit_tree-unit               18    242.2    262.0     2.6   162.1    43.8    33.7     0.0    0.00
   port-trunk-unit-register                     47    232.5    237.6     2.6   200.8    12.2     0.0    16.9    2.04
   port-trunk-unit                               8    235.7    239.0     2.6   206.5    26.7     0.0     0.0    0.00
   port-trunk                                   40    217.7    220.3     2.6   215.1     0.0     0.0     0.0    0.00
   port-trunk-register                         128    230.5    239.5     2.6   212.6     0.0     0.0    15.3    2.15
   clock pclk, fast
   port-trunk-register                          80     59.0     61.2     7.4    34.4     0.0     0.0    17.3    0.00
   port-trunk                                   10     53.6     53.9     6.7    46.9     0.0     0.0     0.0    0.00

The main path kind arrives at 325.5 ps at SS (325.6 ps in release 1.2), and the trunk takes 211.4 ps of it against the 170 ps
budget of ``doc/physical_plan.rst`` (211.7 ps). The tree is release 1.2's; the skew at SS (93.2 ps, against 82.9 ps) comes
from the latest branches, 58.0 ps above the mean (53.3 ps in release 1.2).

Quarter-load power, routed
--------------------------

``make power-ratio`` in the clean run (``POWER_UNITS=1``, extracted parasitics of the final database) printed::

   standard-cell power of final.odb at the typical corner, extracted parasitics: idle 7.8% (limit 15%), quarter 42.3% (limit 45%) of full load 24.323 mW, 100.0% of pins annotated: met

The table by unit (``build/checks-phys/power/units.txt``, its two summary rows left out), grouped as in release 1.2, in mW at
TT (full, quarter, idle)::

   sharing units (6)                43,741   7.790, 1.932, 0.151
   slot-gate trees (6)                 544   5.443, 1.936, 0.062
   lane-gate trees (2)                 163   1.539, 1.259, 0.018
   clock gates                       1,546   2.405, 1.244, 0.139
   other clock and delay buffers       534   1.773, 1.500, 1.103
   other logic and hold buffers     47,843   5.375, 2.429, 0.413
   total                            94,371   24.325, 10.300, 1.886
   share of full load                        quarter 42.3%, idle 7.8%

The groups' sums differ from the printed full load in the last digit by rounding.

Run figures
-----------

The clean run's ``/usr/bin/time -v`` printed ``Elapsed (wall clock) time (h:mm:ss or m:ss): 3:53:23`` and ``Maximum resident set
size (kbytes): 34413072``, exit status 2 (``make signoff`` fails while any check fails). Global route took about an hour of it
(the first route's overflow iterations, the design repair on global-route parasitics and the two rounds), and detailed routing
from about 11:50 to 13:58 UTC. Its own checks: scan shift 9 of 9, four-state 0 unknown samples, SLVT share 22.2%, outline met,
slot-gate check 11 of 11, power ratio met; clock-tree check missed at SS (383.5 ps, 93.2 ps) and met at FF; view check failed,
since it compared release 1.2's committed views with this database; ``make view-check`` on the views committed from this run
then passed: 242 port figures within 5 ps or 3% at SS, TT and FF, and 394 early-table figures within at SS and FF. ``--record`` wrote ``runs/signoff.csv`` from this run, and
the layout picture is ``runs/routed.png`` (``scripts/layout_picture.py`` on the clean run's final DEF).
