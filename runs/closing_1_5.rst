==========================================================
Release 1.5 work: the fifth and sixth clock attempts
==========================================================

Release 1.4's clean run (commit 8040cf4) printed ``SIGNOFF PASS`` under ``signoff run --release`` and missed one target of the
specification, the clock insertion delay and skew at SS (``make clock-tree-check``: 375.3 ps and 87.7 ps against 350 ps and 80
ps; 268.9 ps and 69.3 ps at FF, met). The work for release 1.5 was the fifth attempt at that target and then the sixth, a
designed trunk (below, "Sixth attempt: a designed trunk"). Both missed, so there is no clean run and no release 1.5; release
1.4 stays the latest release. The fifth attempt's structure differs from the four attempts in ``signoff/pending``: the
unit-gate copies drive their sinks without the builder's tree below them, so a register sees seven cells from the pin instead
of nine.

What limits the tree (release 1.4, routed, SS)
==============================================

``make clock-levels`` on release 1.4's final database (``runs/closing_1_4.rst``, "Clocks by level"): the main path kind covers
10,624 registers, mean 316.7 ps, latest 375.3 ps (58.6 ps above the mean). Its parts are the port 4.4 ps, the trunk 202.6 ps
(the port buffer, about 140 um of wire to the root, the root and three builder levels), the unit-gate copy 23.5 ps, the unit tree
57.8 ps and the register-gate copy 28.5 ps.

A walk of release 1.4's tree database (``cts.odb``) from the port gave the trunk's shape: the port buffer at (1.2, 91.3) um
drives the root ``clkbuf_0_clk`` at (110.4, 59.7) um and a chain of four of the builder's ``delaybuf`` cells; the root drives two
``BUFx16f`` at (75.3, 59.7) and (145.7, 59.7); each drives two more, which drive 10 or 11 leaf buffers; each leaf drives four or
five unit-gate copies. On the tree-stage estimate the clock reaches the first level 103 ps after the pin, the leaves at 171 to
183 ps and the unit-gate copies at 208 to 226 ps.

Option (a) of the plan (no per-copy trees) and two parts of option (c) (a repeater on the port-to-root wire, larger trunk buffers)
were judged at the tree stage; a trunk placed and routed by the project's own script was not built. Option (b), one gating stage
in series, is an RTL change to the gate structure; it was not taken, since option (a) removes the same two levels without one
(``runs/rtl_freeze.rst``).

Level budget
============

The budget for the new structure is in ``doc/physical_plan.rst`` ("Fifth attempt: no unit trees"): mean 288 ps at SS, of which the trunk
205 ps (what release 1.4 routed), the unit-gate copy 45 ps, no unit tree, the register-gate copy 33 ps, and the latest sink no
more than 50 ps above the mean. It was written after the tree-stage trials below had been read, from their figures and release
1.4's, and before the global-route trial.

Trials at the tree stage
========================

Each trial ran ``flow/cts.tcl`` from release 1.4's ``detail_place.odb`` (the netlist is unchanged) in a clone of its own at four
threads, and ``make clock-tree-check`` on its ``cts.odb`` (placement estimate, clock wires on M5). Release 1.4's own tree
database, read by the same check, is the first row. Delay cells are the balancing chains' cells. Trials named a and b were
changed and run again in the same clone.

======  ===============================================================  ==================  ==================  ======  ======
trial   structure                                                        ``clk`` at SS (ps)  ``clk`` at FF (ps)  mean    delay
                                                                         arrival, skew       arrival, skew       SS      cells
======  ===============================================================  ==================  ==================  ======  ======
1.4     unit-gate copies with a two-level tree (release 1.4's database)  295.2-352.8, 57.7   205.2-250.1, 44.9   323.6   356
t1a     no unit tree, copies left at ``ICGx4``                           270.0-364.0, 94.0                       327.2   524
t2      no unit tree, copies sized by sinks (``ICGx4``, ``ICGx6p67DC``   256.3-332.9, 76.6                       294.4   270
        up to 16, ``ICGx8DC`` above), one balancing pass, 24 ps a cell
t3a     t2 with ``BUFx24`` in the builder's list, 34 ps a cell           270.1-330.2, 60.1   191.0-234.3, 43.3   304.1   172
t1b     t2, 34 ps a cell, balancing repeated (three passes)              261.2-320.7, 59.5                       295.7   363
t4a     t1b with a repeater halfway between the port buffer and the      stopped (a)
        root, six passes
t1c     t1b with six passes (taken)                                      273.3-320.7, 47.4                       296.0   387
t3c     t1c with a balancing window of 30 ps                             232.1-323.2, 91.2   165.0-223.8, 58.8   301.6   815
t4b     t1c with the four trunk buffers that drive six or more buffers   stopped (b)
        upsized to ``BUFx24``
t1d     t1c with unit-gate copies of at most 12 sinks within 32 um       271.1-334.5, 63.4   193.5-231.0, 37.5   298.1   131
        (271 copies)
t4c     t1c with copies of at most 16 sinks within 40 um (199 copies),   268.9-319.3, 50.4   186.4-227.4, 41.0   290.1   529
        ``ICGx8DC`` above 10 sinks
======  ===============================================================  ==================  ==================  ======  ======

(a) Stopped in its balancing passes: its target, the 99th percentile of the arrivals at SS, read 329.0 ps against t1c's 320.3 ps.
(b) Stopped in its balancing passes: its target read 320.6 ps against 320.3 ps.

FF figures were not read where the cell is empty: the check's log of t1a, t2, t1b and t1c was overwritten by the next trial in the
same clone. The mean is that of the main path kind (``make clock-levels``' table in the stage log).

What the trials showed:

- Without its tree a unit-gate copy left at ``ICGx4`` drives up to 24 sinks over 48 um too slowly (t1a): the register gates behind
  it moved only 9.4 ps earlier. Sized by its sinks (t2), the copy takes 42.8 ps where the copy and its tree took 81.8 ps, and the
  mean fell by 29 ps.
- The balancing chains overshot: at 24 ps a cell, two ``BUFx2``/``BUFx4`` cells added about 70 ps where 50 were asked (t2's latest
  sinks, 326 to 333 ps against a 320.3 ps target). A chain cell with its wire reads 30 to 38 ps at SS, so the step is 34 ps.
- One balancing pass left registers early: registers behind ``u_event_record/_3894_`` read 256 ps, below the 275 ps under which
  the walk pads, because chains in front of the gate's other registers unloaded it after the walk had planned. In the attempt
  the walk is repeated with the first pass's target; in t1c it planned 164, 114, 63, 17, 5 and 2 cells in its six passes, and the earliest
  sink rose from 256.3 to 273.3 ps.
- A repeater on the port-to-root wire (t4a) and larger buffers in the trunk (t3a, t4b) did not shorten it: the 99th percentile rose
  by 8.7 ps with the repeater, the trunk by 10 ps with ``BUFx24`` in the builder's list, and upsizing the wire-bound level gained
  nothing. Neither is in the flow.
- Smaller unit-gate copies (t1d, t4c) move delay from the copy into the trunk, which then drives more sinks: t1d's trunk read
  232.4 ps against 214.0 ps, for the same mean. t4c was within 1.4 ps of t1c's insertion and 3 ps of its skew, with 142 more delay
  cells, so t1c's groups (24 sinks within 48 um, as in release 1.4) were kept.
- A balancing window of 30 ps (t3c) did not converge: 815 chain cells, and registers as early as 232 ps.

The structure taken to global route (commit f5aefd3): ``CTS_UNIT_TREE = 0``, the unit-gate copies sized by their sinks, the balancing walk repeated
up to six passes (``CTS_BALANCE_PASSES``), 34 ps a delay cell (``CTS_DELAY_STEP``).

Targets at global route
=======================

``make clock-tree-check`` reads a global-route database on the estimate that its closing rounds use (``CTS_ESTIMATE=global_route``:
the routes saved in the database, with the project's layer RC of ``flow/route_rc.tcl``). It was seen to stop on a routed
database (release 1.4's ``final.odb``) and on an unknown estimate name.

The drift of ``clk`` from global route to routed, as the releases measured it:

=================  =============  =======================  ======================  ==========================
run                estimate at    global route (ps)        routed (ps)             drift, routed minus
                   global route                                                    global route (ps)
=================  =============  =======================  ======================  ==========================
1.1 clean run, SS  platform's RC  mean 371.4, max 410.8    mean 340.9, max 387.5   mean -30.5, max -23.3
1.2 clean run, SS  platform's RC  mean 357.0               mean 325.6, max 378.9   mean -31.4
1.4 clean run, SS  project's RC   332.2-437.9, skew 105.6  287.6-375.3, skew 87.7  max -62.6, earliest -44.6,
                                  (mean 366.3)             (mean 316.7)            skew -17.9, mean -49.6
1.4 clean run, FF  project's RC   236.0-322.4, skew 86.4   199.6-268.9, skew 69.3  max -53.5, skew -17.1
=================  =============  =======================  ======================  ==========================

The 1.1 and 1.2 figures are the stage logs' level tables (``runs/closing_1_1.rst``, ``doc/physical_plan.rst``); their global-route
maximum and earliest sink were not recorded for 1.2 and 1.3, and release 1.3's global-route clock figures not at all. Release
1.4's global-route figures were read in this release by ``make clock-tree-check CTS_ESTIMATE=global_route`` on its
``global_route.odb``. Release 1.4 is the only run whose global route used the committed estimate; the project's layer RC reads
more capacitance on M4 to M7 than the platform's (``doc/physical_plan.rst``), so its clock drift is about twice the earlier
runs'.

Targets for the global-route trial, on the project's estimate:

- SS: insertion at most 390 ps and skew at most 90 ps. By release 1.4's drift (-62.6 and -17.9 ps) these route to about 327 ps
  and 72 ps, 23 ps and 8 ps inside the limits. With the platform-estimate drift of release 1.1 (-23.3 ps), 390 ps would route to
  367 ps; that drift belongs to the other estimate and is not used, and this is the weakness of a target set on one run.
- FF: insertion at most 350 ps and skew at most 80 ps, the limits themselves, as the specification holds the tree to both at FF.
- Clock-pin slew at TT at most 60 ps, read on the same estimate; port-register skew (62.5 ps) is the sign-off's ``clocks`` figure
  and is read on the routed block only.

Global-route trial g1
=====================

Trial g1 took t1c through ``flow/cts.tcl``, ``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` at the committed ten threads,
from release 1.4's ``detail_place.odb``, in a fresh clone at commit 8b3ac4c (the stage scripts of that commit; it also reads the
port constraints again at global route, below). Its tree stage repeated t1c's balancing passes (164, 114, 63, 17, 5 and 2 cells, 387 in all) and the main path kind's latest sink at 320.7 ps at SS.
After the tree repair it read setup +43.5 ps and hold +18.8 ps with 18 endpoints under 20 ps (release 1.4: +32.3 and +19.6 ps,
21 endpoints), with 9,802 and 283 hold buffers in the repair's two hold passes (release 1.4: 9,761, 406 and 1). Global route
started at 03:14 UTC, had no overflow on its first route (750,293 um, release 1.4 755,054 um) and closed in its fifth round at
04:02 UTC (0 pins over 235 ps, hold +20.0 ps, setup +41.4 ps).

``make clock-tree-check CTS_ESTIMATE=global_route`` on g1's ``global_route.odb``, beside release 1.4's (same check, same estimate):

=====================  =============================  =============================  ===========================
figure                 target at global route         release 1.4, global route      g1, global route
=====================  =============================  =============================  ===========================
``clk`` at SS          390 ps, skew 90 ps             332.2-437.9 ps, skew 105.6     331.7-441.9 ps, skew 110.3
``clk`` at FF          350 ps, skew 80 ps             236.0-322.4 ps, skew 86.4      234.8-331.3 ps, skew 96.5
clock-pin slew, TT     60 ps                          39.4 ps, no pin over           86.2 ps, 2 of 11,632 pins over
=====================  =============================  =============================  ===========================

The clock-pin slew was read by a probe session at TT on the same estimate (worst ``slew_max`` over the register clock pins), not
by the sign-off. g1 missed every target at global route, and was worse than release 1.4's tree on each. By the rule of the
attempt, no clean run was started and release 1.4 stays the latest release.

The stage log's levels at SS (main path kind): mean 368.4 ps, latest 441.9 ps, port 5.2, trunk 280.4, unit-gate copy 48.4,
register-gate copy 34.4 ps, against release 1.4's global route (mean 366.3 ps, trunk 246.0, unit copy 24.9, unit tree 60.6,
register copy 29.6 ps). The 29 ps that the tree stage gained on the mean are gone at global route, because the trunk reads 66.6
ps more than at the tree stage (release 1.4: 37.0 ps more).

Pictures of the two trees, written by ``make clock-picture`` (``scripts/clock_picture.tcl`` and ``scripts/clock_picture.py``;
the PNGs are generated files): ``runs/clock_tree_g1.png`` from g1's ``global_route.odb`` and ``runs/clock_tree_1_4.png`` from
release 1.4's final database. Red: the port buffer's and the builder's trunk buffers with their wires, drawn from driver to cell
along x and then y; blue: unit-gate copies; light blue: the buffers of a unit-gate copy's own tree (release 1.4 only; 885 of
them); orange: delay chains; green: register-gate copies; grey: the memories. The check was seen to stop on a table without its
die line and on one without trunk cells.

Why the trunk is slower at global route
---------------------------------------

Arrivals at each cell's input on the global-route estimate, at SS, along the latest path of each database (probe session, the
project's layer RC):

======================================  ==========================================  ==========================================
cell input                              g1, ``g_lane[0].u_lane/clear``              1.4, ``g_lane[1]...g_slot[0]...centroid_x[0]``
======================================  ==========================================  ==========================================
root ``clkbuf_0_clk``                   81 ps                                       80 ps
first level ``clkbuf_1_0_0_clk``        152 ps                                      129 ps
second level ``clkbuf_2_*``             192 ps                                      163 ps
leaf buffer                             270 ps                                      252 ps
unit-gate copy                          344 ps                                      339 ps (two delay cells before it)
======================================  ==========================================  ==========================================

The trunk's cells stand where release 1.4's stood (root at (106.7, 59.7) against (110.4, 59.7) um), so the difference is in the
trunk's routes. The global router put the root's net (to the two first-level buffers 35 um either side) on M4 and M5, with about
140 um of guides, where release 1.4's ran on M6 with about 70 um; M4 has twice M6's resistance in the project's values (24.3
against 12.5 ohm per um, ``flow/route_rc.tcl``). ``clknet_leaf_11_clk``, which drives five unit-gate copies of
``g_lane_gate[0]``, took about 210 um of guides, 165 um of them on M5, against about 100 um for the corresponding leaf in
release 1.4. The unit-gate copies, now ``ICGx8DC`` and ``ICGx6p67DC``, load the leaves more than ``ICGx4`` did, and their own
nets run 48 um to up to 24 sinks without a buffer: the two registers over 60 ps of clock-pin slew at TT hang on such a net
(``g_lane[0].u_lane/valid[12]``, 86.2 ps). The tree stage's estimate (every clock net on M5, Steiner lengths) sees neither the
layer the router gives a trunk net nor its detours, so the attempt's gain at the tree stage did not carry to global route.

Hold at FF: why sessions read different figures
===============================================

Release 1.4 recorded that on trial t12's database the fast corner's worst hold read +16.0 ps in some sessions and +20.0 ps in
others (``runs/closing_1_4.rst``). t12's database no longer exists. On release 1.4's ``global_route.odb``, which shows the same
kind of difference (the judging session's +18.7 ps against the flow's +20.0 ps at the end of the closing rounds), probe sessions
with the project's layer RC and ``estimate_parasitics -global_routing`` read:

=======================================  =====================  ================================  =========================
session                                  worst hold at FF       ``scan_in[4]`` to ``u_reducer/``  ``clk`` reference pin
                                                                ``held_sum[243]/SI``              of the port delays
=======================================  =====================  ================================  =========================
fast corner alone, SDC read at load      +18.67 ps (that path)  +18.67 ps                         ``u_divider_y/``
                                                                                                  ``divisor_one[33]``
both corners, SDC read at load           +20.03 ps (another)    +22.55 ps                         ``g_lane[0]...g_slot[1]``
                                                                                                  ``...bank_word[0]``
fast corner alone, SDC read again        +18.24 ps (that path)  +18.24 ps                         ``g_lane[1]...g_slot[0]``
                                                                                                  ``...column_offset[3]``
both corners, SDC read again             +18.01 ps (that path)  +18.01 ps                         ``u_divider_y/``
                                                                                                  ``divisor_one[52]``
=======================================  =====================  ================================  =========================

The cause: the SDC's port delays count from a reference register clock pin (``-reference_pin``) that the sign-off's
``at_mean_arrival`` picks when the SDC is read, as the pin nearest the mean arrival over the corners loaded, with the parasitics
then in place. The flow's stages read the SDC at load, before any estimate and with both corners, and picked a pin that arrives
later at FF than the one a one-corner session picks, so every port path read more hold: 3.9 ps more on ``held_sum[243]/SI``, the
chain head of ``scan_in[4]`` and the sign-off's worst hold path in release 1.4 (+16.7 ps). That also accounts for the sign-off's
worst hold standing 1.8 ps under the ECO plan's in release 1.4. Read again after the estimate, the two sessions agree within
0.23 ps.

The fix is in the flow (commit 8b3ac4c): ``read_port_constraints`` in ``flow/load.tcl`` reads the SDC again, and the global-route
stage calls it after its first estimate and the ECO plan after its extraction, so the closing rounds' hold floor and the ECO's
plan judge port paths from a reference chosen on the parasitics in use. Trial g1 ran with it: its hold before the global-route
repair read -37.9 ps with 592 endpoints, against -18.5 ps and 393 in release 1.4's clean run, and its rounds closed at +20.0 ps.
No clean run has used the fix yet.

A second cause, for internal paths. t12's endpoint, ``distance_x[3]`` of lane 1, slot 2, is not a chain head (position 1,308
of chain 3 in release 1.4's ``scan_chains.tsv``, the same chains as t12's), so its 4.4 ps of data arrival difference is not the
port delay. t12's database is gone, but trial g1's global-route database shows the same on its neighbour in slot 0: its worst
hold at FF, ``g_lane[1].u_lane/g_slot[0].u_share/distance_x[3]/D``, reads +17.42 ps in a session with the fast corner alone and
+22.23 ps in the fast scene of a session with both corners (the flow's session read +20.0 ps as its worst, on another endpoint),
whether or not the SDC is read again. The one-corner session's path starts at ``centroid_x[1]`` and runs through ``_11695_``
(``AND3x1``), ``_11709_`` (``NOR2x1``, rising) and ``_11710_`` (``XNOR2x2``, falling); the two-corner session's fast scene
reports a path from ``centroid_x[7]`` through ``_11701_`` that arrives 4.8 ps later, and not the first. Every load of both
corners prints ``STA-1111`` for 28 arcs: the FF library's ``XOR2``, ``XNOR2`` and ``HAxp5`` cells carry an unconditional
``non_unate`` arc from each input besides the conditional ones, and the SS library's cells have only the conditional arcs, so
with both corners loaded the cells take the SS library's arc set and the fast scene loses the FF library's unconditional arcs.
The sign-off reads one corner at a time and sees them. This cause is not fixed: the global-route stage repairs and judges both
corners in one session, and its closing rounds' hold floor (16 ps) and the ECO plan's hold are judged in such a session, so a
hold path through an ``XOR``, ``XNOR`` or half adder can read up to about 5 ps more slack in the flow than at sign-off. It is
listed as a weakness; the fix would judge hold at FF in a session of the fast corner alone, at global route and in the ECO plan.

g1 through detailed routing
===========================

To see whether the global-route estimate alone had failed the attempt, g1's ``global_route.odb`` was taken through
``flow/detail_route.tcl`` at ten threads (04:51 to 06:11 UTC, 1 h 20 min; release 1.4's detailed route took 2 h 2 min). The router
ended with no violation. This is a trial database before the ECO stage, not a clean run. On it, with the stage's own placement
estimate, setup read +45.2 ps and hold +8.7 ps (release 1.4's clean run: +54.2 and +9.9 ps at the same point, ECO plan's
extraction). ``make clock-tree-check`` and ``make clock-levels`` on g1's ``detail_route.odb`` (extracted parasitics):

=====================  ===========================  ===========================  ===========================
figure                 release 1.4 clean run,       g1, global route             g1, detailed route
                       routed
=====================  ===========================  ===========================  ===========================
``clk`` at SS          287.6-375.3 ps, skew 87.7    331.7-441.9 ps, skew 110.3   278.5-391.0 ps, skew 112.5
``clk`` at FF          199.6-268.9 ps, skew 69.3    234.8-331.3 ps, skew 96.5    196.5-290.4 ps, skew 93.9
main kind, mean at SS  316.7 ps                     368.4 ps                     312.7 ps
trunk                  202.6 ps                     280.4 ps                     231.0 ps
unit-gate copy, tree   23.5 + 57.8 ps               48.4 ps                      44.2 ps
register-gate copy     28.5 ps                      34.4 ps                      33.1 ps
main kind, max - mean  58.6 ps                      65.9 ps                      74.5 ps
=====================  ===========================  ===========================  ===========================

Routed, the attempt's mean is 4.0 ps under release 1.4's, but its trunk is 28.4 ps longer and its latest sinks 74.5 ps above the
mean, so it misses both limits at SS by more than release 1.4 and misses the skew limit at FF. The latest sinks are the lane-0
registers that ``g_lane_gate[0]``'s copy 3 (``ICGx8DC``, 15 sinks) drives through a two-cell delay chain (391.0 ps), the same
group that the tree stage's chains overshot (332.9 ps in t2); the earliest are the slot-2 ``valid`` registers of lane 0 (278.5
ps). Global route to routed moved the latest sink by -50.9 ps and the skew by +2.2 ps, against -62.6 and -17.9 ps in release 1.4.

Outcome of the fifth attempt
============================

The fifth attempt missed its global-route target, and the trial taken further missed the specification's limits routed, so no
clean run was made and release 1.4 (``v1.4``) stays the latest release. ``signoff/pending`` records the attempt with its figures,
its cause and the next attempt. The flow on main keeps release 1.4's tree; the attempt's code stays behind ``CTS_UNIT_TREE``,
``CTS_BALANCE_PASSES`` and ``CTS_DELAY_STEP``, and main reads the port constraints again at global route and in the ECO plan.

Cause, as read: removing the unit trees took 29 ps off the mean at the tree stage, but the estimate there gives every clock net
M5 and its Steiner length. Global route gave the trunk's nets M4 and M5 with detours, and the routed trunk kept 28 ps of that;
the unit-gate copies, driving up to 24 sinks over 48 um with a delay chain in front of some of them, spread their registers by
74.5 ps above the mean where release 1.4's copies with trees spread them by 58.6 ps. Holding every clock net to the upper layers
does not converge in global route (attempt 4 on M6 and M7, g2 on M5 to M7).

Next attempt: a designed trunk. The project's own script places the root and the trunk's buffers (an H-tree from the die's
centre, or a spine along its long axis) and routes those few nets itself on M6 and M7 before global route, so that the router
takes them as routed and neither their layers nor their lengths depend on its layer assignment; the builder then builds only
below the trunk's taps, with the unit trees of release 1.4, and the tree is judged at global route against the targets above.

Sixth attempt: a designed trunk
===============================

The sixth attempt (the next attempt that ``signoff/pending`` named) gives the trunk layers and lengths that the project
decides: ``flow/trunk.tcl`` plans an H-tree from the die's centre on M6 and M7, the tree stage places and fixes its buffers,
and the global-route stage replaces the router's routes of its nets by the planned runs. Its budget, written before any trial
(commit 7126f5c), is in ``doc/physical_plan.rst`` ("Designed trunk: sixth attempt (budget)"): the copies' clock pins at 215.4
ps at SS and 150.6 ps at FF on the planned runs, a mean of 325.2 ps at SS with release 1.4's levels below the copies, so that
the 350 ps limit holds only if the latest sink stands at most 24.8 ps above the mean (release 1.4 routed: 58.6 ps). The budget
leaves no margin at SS; the trials measure the spread.

Global-route targets
--------------------

Written before the first global-route trial was read. In release 1.4 the mean at SS fell from 366.3 ps at global route to
316.7 ps routed, and 44.2 ps of the 49.6 ps came from the trunk (port and trunk 251.2 to 207.0 ps), whose routes the router
chose; below the copies it fell by 5.3 ps (copy 24.9 to 23.5, unit tree 60.6 to 57.8, register-gate copy 29.6 to 28.5 ps). With
the designed trunk, the global-route estimate of the trunk is the plan at the layer RC that was fitted to the extraction, so
the drift that remains applies to the router's part: the taps' nets to the leaves, the leaves' nets, the unit trees and the
register-gate copies' nets. The targets at global route take only that drift: at SS the latest sink at most 355 ps and the skew
at most 85 ps; at FF the latest sink at most 350 ps and the skew at most 85 ps. The release 1.4 skew drift (-17.9 ps at SS)
is not counted, since it came with the trunk's reroute.

Trials at the tree stage
------------------------

Each ran ``flow/cts.tcl`` with ``CTS_TRUNK=1`` from release 1.4's ``detail_place.odb`` at four threads, and ``make
clock-tree-check`` on its ``cts.odb`` (placement estimate: every clock wire on M5 at its Steiner length). Each trial's log is
kept under its own name. Delay cells are the matched chains and the balancing walk's.

======  ===========================================================  ====================  ====================  ======  ======
trial   structure                                                    ``clk`` at SS (ps)    ``clk`` at FF (ps)    mean    delay
                                                                     arrival, skew         arrival, skew         SS      cells
======  ===========================================================  ====================  ====================  ======  ======
1.4     the builder's trunk (release 1.4's database)                 295.2-352.8, 57.7     205.2-250.1, 44.9     323.6   356
s6t1    three levels, eight taps; the builder's trees on the taps'   375.2-435.1, 59.9     lost (a)              405.6   619
        nets
s6t1c   three levels; a leaf buffer for each group of at most 6      345.9-400.2, 54.3     245.9-287.3, 41.3     370.5   282
        sinks within 30 um of a tap (74 leaves); the committed
        settings, and global-route trial s6g1's tree
s6t2    s6t1c with groups of 8 within 45 um (48 leaves)              300.7-396.7, 96.0     216.6-281.6, 65.1     366.9   193
s6t3    two levels, four taps, groups of 8 within 45 um (46 leaves)  282.5-390.8, 108.3    208.8-282.0, 73.3     358.6   337
======  ===========================================================  ====================  ====================  ======  ======

(a) the next trial overwrote the database while the fast corner's check read it; its slow corner's figures stand.

In s6t1 the builder gave each tap's net a root buffer of its own (``clkbuf_0_clock_tap_net_*``, a ``BUFx24`` a few um from the
tap) and two or three levels by the number of sinks, so the regions reached their copies at different depths and the
balancing walk padded the shallow ones with 558 delay cells to a target of 434.0 ps. With a leaf buffer for each group of
sinks (s6t1c), every sink stands the same number of cells from the port; the builder then builds only the unit trees and
``pclk``. The trunk's buffers are balanced: on s6g1's tree-stage database the eight taps' inputs read 195.4 to
196.1 ps at SS (probe session, placement estimate), the root's 83.8 ps, the first level's 138.3 to 138.7 ps and the second's
168.7 to 169.2 ps. Against the budget's tree-stage column (67.7, 118.9, 149.0, 175.8 ps) each level reads about 16 to 20 ps
more, most of it on the port's net (83.8 against 67.7 ps), where the placement estimate puts the whole 146 um wire into one
segment; the budget's ladder has 2 um sections. The copies read 275.5 ps on the mean against the budget's 238.9 ps: the
taps' nets to seven to twelve leaves over their regions take 34 to 55 ps, where the budget's model of four leaves at 29 um
took 34 ps.

At the tree stage no trial came near release 1.4's tree (mean 323.6 ps): the designed trunk has one cell more from the port to
the copies (port buffer, root, two levels, tap, leaf) and runs of 57.7 um where the builder's first level stood 35 um from its
root. The attempt is judged at global route, where the trunk's estimate is its plan on M6 and M7.

Probe and global-route trial s6g1
---------------------------------

s6g1 ran ``flow/cts.tcl``, ``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` with ``CTS_TRUNK=1`` from release 1.4's
``detail_place.odb`` at the committed ten threads, in a clone of its own (commit b48f5e7 for the global-route stage). It is also
the probe database of the attempt: the probe's steps were read on it, at global route and after detailed routing, before its
figures were judged. Two global-route starts stopped on the way:

- The first (commit 97cddbd) stopped in ``trunk::route``: the router writes the via from a pin as ``M2`` to ``M1`` as often as
  ``M1`` to ``M2``, and the script read only the second (fixed in be73ef3).
- The second stopped on the stage's own trunk check after the first estimate: all eight trunk nets read 0.000 fF of wire. The
  planned runs were whole segments with the pins' vias landing in their middle, and the estimate joins segments at their ends
  only. This is the check seen to fail on a real bad input; each run is now cut where a via lands on it (b48f5e7).

The third start ran through: the stage took 16 min 40 s, and its closing rounds closed in the first (setup +41.2 ps, hold +20.0
ps at FF, no pin over the slew target, no gcell over capacity; release 1.4's clean run needed five rounds).

Probe, global route. ``make trunk-report`` on s6g1's ``global_route.odb``, which lists each trunk net's saved guides by layer:
every net's guides follow its plan on M6 and M7 (planned M6 113.3 and M7 33.1 um for the port's net, guides M6 117.4 and M7 34.2
um; each run's guide is a gcell of 0.57 um longer at both ends), with one gcell a layer for each pin's vias on M1 to M5 and the
M5 or M6 jogs (1.1 to 5.1 um). The planned runs replaced the router's own routes: the router had given the port's net a staircase
on M2 to M5 from (2.6, 91.5) to (114.3, 57.9) um (``trunk_router.seg``). The guides lasted through the repair rounds, since no
trunk net is touched by them (dont_touch). With the global-route estimate, the stage's check and ``make clock-tree-check``
found parasitics on all eight nets at both corners. A session that removes one trunk net's guides cannot estimate at all
(``EST-0005``), so a database without a trunk net's guides stops the check rather than reading a wire of no length.

Arrivals at SS on s6g1's ``global_route.odb`` (probe session, the global-route estimate), against the budget:

===================================  ===============  ===============  ===============
input of                             budget (ps)      s6g1 (ps)        difference
===================================  ===============  ===============  ===============
port buffer                          4.0              5.2              +1.2
root                                 54.6             59.5             +4.9
first level (2)                      99.2             108.1-108.4      +9.0
second level (4)                     127.3            139.0-139.5      +12.0
taps (8)                             152.8            166.3-166.9      +13.8
leaves (74; 4 a tap in the model)    187.1            202.1-332.1,     +38.1
                                                      mean 225.2
unit-gate copies (156)               215.4            225.5-367.5,     +44.5
                                                      mean 259.9
===================================  ===============  ===============  ===============

The trunk holds its plan: the eight taps stand within 0.6 ps of each other and 13.8 ps behind the budget, which the pins' vias and
jogs (not in the budget's ladder) account for level by level. The router's part below the taps does not: the taps' nets to
seven to twelve leaves each take 58.6 ps on the mean against the model's 34.3 ps, and the leaves' nets to the copies 34.7 ps
against 28.3 ps. The latest leaves and copies carry the balancing walk's chains.

``make clock-tree-check CTS_ESTIMATE=global_route`` on s6g1's ``global_route.odb``:

=====================  =============================  =============================  =============================
figure                 target at global route         s6g1                           release 1.4, global route
=====================  =============================  =============================  =============================
``clk`` at SS          355 ps, skew 85 ps             324.6-418.7 ps, skew 94.1      332.2-437.9 ps, skew 105.6
``clk`` at FF          350 ps, skew 85 ps             221.7-306.2 ps, skew 84.4      236.0-322.4 ps, skew 86.4
=====================  =============================  =============================  =============================

The stage log's levels at SS (main path kind): mean 355.9 ps, latest 418.7 ps (62.8 ps above the mean), port 5.2, trunk 237.2
(port buffer to the copies), unit-gate copy 23.6, unit tree 60.2, register-gate copy 29.7 ps, against release 1.4's global route
(mean 366.3, trunk 246.0 with its port 5.2, copy 24.9, unit tree 60.6, register copy 29.6 ps). The latest sinks are lane 0's
divider registers (``divisor_one``, ``divisor_three``, ``remainder``) and slot 0's bank clocks; the earliest, lane 0's slot 2
``share_low`` registers. s6g1 misses both targets at SS, by 63.7 ps and 9.1 ps, and meets them at FF. By the attempt's rule it
is not taken through detailed routing as a trial, and no clean run follows.

Hold after the tree: the tree repair inserted 9,858 and then 396 hold buffers (release 1.4's clean run: 9,761, 406 and 1), and
global route 583 (release 1.4: 412, 1, 15, 2 and 3 over its rounds).

The latest sink of s6g1, ``g_lane[0].u_lane/divisor_one[127]``, reaches its tap at 166.6 ps and its leaf at 248.9 ps: 82.3 ps
on the tap's net, which the router routed (probe session, global-route estimate; the earliest, ``g_slot[2]``'s ``share_low[18]``,
took 37.6 ps from its tap to its leaf). Below the copy its unit tree has three levels where the earliest sink's has two. The
router's detours, which the fifth attempt met on the trunk, now sit one level down, on the taps' nets.

Global-route trial s6g2: the taps' nets as combs
------------------------------------------------

s6g2 routes each tap's net to its leaves as a comb as well (``CTS_TRUNK_TAP_COMB=1``, commit ecc635e): an M6 spine at the tap's
height, as long as its pins need, and an M5 tooth from the spine to each pin, put in by ``trunk::route`` with the trunk's runs.
The option changes the global-route stage only, so s6g2 ran that stage from s6g1's ``cts_repair.odb`` (the same tree), at four
threads, in a clone of its own: 20 min 28 s, closed in the first round (setup +42.4 ps, hold +20.0 ps at FF, 118 hold buffers
against s6g1's 583).

``make trunk-report`` on s6g2's ``global_route.odb``: the eight trunk nets' guides as in s6g1; seven of the eight combs kept
their M6 spine and M5 teeth (spines 39.3 to 58.1 um, teeth 95.2 to 193.2 um of M5 guides); ``clock_tap_net_6`` has guides on M4
and M5 only, since the repair rounds moved its cells and the router routed it again (the taps' nets are not dont_touch). With
the global-route estimate at SS the taps' inputs read as in s6g1 (166.3 to 166.9 ps), the leaves 204.4 to 332.6 ps (mean 221.6
ps, s6g1 225.2 ps) and the copies 227.9 to 339.6 ps (mean 252.9 ps, s6g1 259.9 ps).

=====================  =============================  =============================  =============================
figure                 target at global route         s6g2                           s6g1
=====================  =============================  =============================  =============================
``clk`` at SS          355 ps, skew 85 ps             325.0-388.2 ps, skew 63.2      324.6-418.7 ps, skew 94.1
``clk`` at FF          350 ps, skew 85 ps             218.9-264.8 ps, skew 45.8      221.7-306.2 ps, skew 84.4
=====================  =============================  =============================  =============================

The stage log's levels at SS: main path kind mean 351.7 ps, latest 378.1 ps (26.4 ps above the mean), port 5.2, trunk 233.2,
copy 23.5, unit tree 60.2, register-gate copy 29.7 ps. The latest sinks are lane 0's slot-1 bank clocks (``rclk`` 388.2 ps,
``wclk`` 387.6 ps), behind a slot gate's copy, its unit tree and the bank's memory gate (18 such sinks, mean 374.5 ps), then
the dividers' registers at 378.1 ps. s6g2 meets the skew target at SS and both targets at FF, and misses the insertion target
at SS by 33.2 ps: the mean of 351.7 ps already stands at the limit. It is the best global-route figure of any attempt
(release 1.4: 437.9 ps and 105.6 ps).

s6g2 through detailed routing (probe)
-------------------------------------

The probe's routed steps need a routed database with the designed trunk. s6g1's detailed route was started first and stopped
after 28 minutes, in its first pass, when s6g2's global route read better; s6g2's ``global_route.odb`` then went through
``flow/detail_route.tcl`` at ten threads from 09:32 UTC, as the probe's database and not as a judged trial, since s6g2 missed
its global-route target. The router's markers after each pass: 57,093, 21,549, 19,943, 9,819, 7,532 and 6,759 (release 1.4's
clean run: 38,724, 9,857, 9,004, 1,404, 613 and 390, and no marker after its 15th pass; trial g1: 37,365, 9,361, 8,577, 1,087,
380 and 238). At that pace the route would not have ended before this work had to stop, so it was stopped at 11:38 UTC, 2 h 5
min in, during its seventh pass; no routed database of the designed trunk exists. Within the first pass the two designed-trunk
databases read alike: s6g1's route, stopped in that pass, and s6g2's had 49,869 and 47,756 markers at its end, against 28,492
for release 1.4's clean run. The cause was not read. One candidate, not tested: ``grt::read_segments`` builds the router's nets
again, and if its usage map no longer holds the other nets' routes, the incremental rounds that follow would reroute their
nets onto a map that understates the congestion. Of the 19,943 markers in the report after the second
optimization pass, 10 touch a net of the trunk, a comb or a leaf (two on the port's net, one each on two taps' combs, six on
leaves' nets); the rest are end-of-line keep-out (9,023), shorts (4,497), spacing and cut spacing on M2 to M4, most of them in the
centroid table and at the supply rails. The router's extra work is not on the trunk's nets.

Probe: what was shown and what was not
--------------------------------------

================================================================  =========================================================
probe step                                                        read
================================================================  =========================================================
the trunk's nets after the script (tree stage)                    placed and fixed as planned, each buffer's output pin
                                                                  within 0.15 um of its planned place (stage log); no route
after global route                                                guides as planned on M6 and M7 (``make trunk-report``,
                                                                  s6g1 and s6g2), kept through the repair rounds
after detailed route and in ``final.odb``                         not read: s6g2's detailed route was stopped unfinished
                                                                  (6,759 markers after its sixth pass, at 11:38 UTC)
parasitics from the global-route estimate                         on all eight nets at SS and FF (stage check and
                                                                  ``make clock-tree-check``); the stage's check stopped a
                                                                  start whose runs read 0 fF
parasitics from the sign-off's extraction                         not read (no routed database)
trunk delay from extraction against the budget                    not read; against the global-route estimate, the taps
                                                                  stand 13.8 ps behind the budget
================================================================  =========================================================

Outcome of the sixth attempt
----------------------------

No trial met its global-route target at SS, so by the attempt's rule no trial was judged routed and no clean run was made;
release 1.4 (``v1.4``) stays the latest release and its routed figure (375.3 ps and 87.7 ps at SS) stays the best. The designed
trunk did what it was planned to do: its eight nets ran as planned at global route, its taps arrived within 0.6 ps of each
other, and with the taps' combs (s6g2) the skew at global route fell to 63.2 ps at SS and 45.8 ps at FF, the lowest of any
attempt. The insertion target is out of its reach: from the pin to the copies it has six cells, the copies' mean arrival stood
at 252.9 ps at global route, and the 110 ps below the copies put the mean sink at 351.7 ps, at the limit before any spread.
The budget had said as much before the first trial (a mean of 325.2 ps on the model, leaving 24.8 ps for the spread); the
trials added the pins' vias and jogs (13.8 ps at the taps) and the leaves' nets, which the router still routes. The sixth
attempt was the last one planned; the next step, not taken, would remove a clock-gating level in the RTL. The flow on main
keeps release 1.4's tree, with the designed trunk and the combs behind ``CTS_TRUNK`` and ``CTS_TRUNK_TAP_COMB``.

Pictures
--------

``make clock-picture`` now draws the routed nets of the port buffer and the trunk from their wires' path segments (M6 and M7 in
dark red, lower layers in red) rather than as driver-to-cell lines; its first version called a method that the database's Tcl
interface does not have on a routed database and stopped, and ``trunk::wire_shapes`` reads the wires through the path
iterator instead. ``runs/clock_tree_1_4.png`` is drawn again with it from release 1.4's final database (1,406 routed trunk wire
segments: the builder's trunk on M2 to M7), and ``runs/clock_tree_s6g2.png`` from s6g2's ``global_route.odb``, where the trunk
is not yet routed and is drawn from driver to cell: the port's net from the west edge to the root, the H-tree's three levels,
and the 74 leaves (red) around the eight taps. Both PNGs are generated files.

New checks and their failures
-----------------------------

- The stage's trunk check (``trunk::check_parasitics``, also in ``make clock-tree-check`` and ``make clock-levels``) stopped
  s6g1's second global-route start, whose planned runs read 0.000 fF on all eight trunk nets (above).
- ``make trunk-budget`` stopped on a plan with a cell that no library holds (``CTS_TRUNK_CELLS=BUFx99_ASAP7_75t_SL``:
  ``ORD-2013``, exit 2).
- ``make trunk-report`` stopped on release 1.4's final database, which has no designed trunk (``FAIL ... has no designed
  trunk``, exit 2). Its routed part, which compares each trunk net's wires with its plan, has not run on a routed database with
  the designed trunk, since none was made in this work.

Main's default flow after the attempt
-------------------------------------

With ``CTS_TRUNK = 0`` (main's setting), ``flow/cts.tcl`` at commit c45502c, run again from release 1.4's ``detail_place.odb``
at four threads, gave release 1.4's tree: 356 delay cells, and ``make clock-tree-check`` read 352.8 ps with 57.7 ps of skew at
SS and 250.1 ps with 44.9 ps at FF (placement estimate), release 1.4's own tree-stage figures. The global-route stage's trunk
steps do nothing on a database without the designed trunk; that stage was not run again on main's default flow in this work.
