=====================================================================
Release 1.7 work: clock insertion by a shallower clock path
=====================================================================

Release 1.6's clean run (commit 1ad591c, ``--release`` SIGNOFF PASS at fa766c3) meets every target of its plan except cell
area and full-load power, and one target of the specification stays in ``signoff/pending``: the clock insertion of ``clk`` at SS
reads 358.4 ps against 350 ps (skew 75.8 ps, met). The reading below was made on that run's routed block before any trial of
this release.

The reading
===========

Every figure is from release 1.6's ``final.odb`` with the sign-off's ``SS.spef`` at SS (late derate 1.05 on cells and nets, as
in the insertion budget), or with the power dumps of ``make power-ratio`` at TT. Three new reports made them:

- ``make clock-branches`` (``scripts/clock_branches.tcl``) walks each sink of ``clk`` to the port with the level rules of
  ``scripts/clock_levels.tcl`` and splits each level into cell delay (input to output of the level's cells) and wire delay
  (output to the next input). Each sink's parts must add up to its arrival within 0.01 ps. It also lists the branch of each of
  the latest 1% of sinks.
- ``make clock-costs`` (``scripts/clock_costs.tcl``) reads every driving cell of the clock network with its load, delay and
  output slew, every sink's wire delay against its Manhattan distance and routed length, and the clock nets' length by layer.
- ``make power-split SPLIT_LEVELS=1`` splits the clock rows of ``scripts/power_split.tcl`` by clock level, with a sum check
  against the analyser's clock group.

Each stops with ``FAIL`` on an unrouted database (``cts.odb``), a missing database and a missing SPEF or dump; those failures
were run once each. ``SPLIT_TEST=idle`` had never run: the register clock-pin check rejected an idle dump, in which stilling
the data pins changes nothing. It now fails only where the stilled figure is zero, larger than before, or unchanged while
some data pin still toggles.

Per-level delay
---------------

The main path kind (10,671 registers behind a unit-gate copy and a register-gate copy) agrees with ``make clock-levels`` to
0.1 ps: mean 317.3 ps, latest 358.4 ps.

====================================  ========  =======  =======  ==============  =======  =======
level, main path kind, SS             cells     cell     wire     latest 1%:      cell     wire
                                      in        (ps)     (ps)     cells in        (ps)     (ps)
                                      series                      series
====================================  ========  =======  =======  ==============  =======  =======
port pin to the port buffer           0         0.0      4.4      0               0.0      4.4
port buffer, wire to the root, trunk  5.00      145.2    56.5     5.00            149.2    69.3
unit-gate copy                        1.00      23.1     0.6      1.00            26.0     0.7
unit tree                             2.31      55.9     3.3      2.95            69.7     3.2
register-gate copy to the clock pin   1.00      27.2     1.1      1.00            27.5     1.9
arrival                                         251.4    65.9                     272.4    79.5
====================================  ========  =======  =======  ==============  =======  =======

Delay cells are counted in the cell column of their level (0.3 ps in the trunk, 0.7 ps in the unit tree on the mean; 2.1 ps in
the unit tree for the latest 1%). The clock path is 79% cell delay, and all but 5 ps of its wire delay lies in the trunk. The
latest 1% of the main kind (107 sinks, mean 351.7 ps) stand 34.4 ps above the mean: 12.8 ps of trunk wire and 4.3 ps of trunk cells, 12.4 ps of
unit-tree cells (three tree buffers where the mean has 2.31), 2.9 ps in the unit-gate copy and 1.0 ps below.

The latest 1% of all sinks (116) are all of the main kind, and they hang on three unit-gate copies, each behind its own trunk leaf:

===================================================  ======================  ======  ========  =============  ==============
unit-gate copy                                       trunk leaf              late    sinks of  tree buffers,  copy's mean
                                                     (``BUFx16f``)           sinks   the copy  delay cells    arrival (ps)
===================================================  ======================  ======  ========  =============  ==============
``g_lane_gate[0].u_gate/u_cell_clone4``              ``clkbuf_leaf_13_clk``  85      182       3, 0           349.3
``u_loader_gate/u_cell_clone6``                      ``clkbuf_leaf_3_clk``   26      170       3, 0           345.4
``g_lane[0].u_lane/g_slot[2].u_slot_gate/u_cell``    ``clkbuf_leaf_8_clk``   5       20        2, 2           334.3
===================================================  ======================  ======  ========  =============  ==============

The two large copies are late at every level: trunk wire 9 to 14 ps over the mean, trunk cells 4 ps, the copy 3 ps and the
three-buffer tree 12 to 14 ps. The five latest sinks (358.4 ps) are slot 2's seed registers, whose two-buffer tree carries two
``BUFx2`` delay cells (44 ps) from the balancing walk. The late sinks' last nets are short (4.3 um from driver to pin) and their
clock-pin slew is 28.2 ps on average, 36.1 ps at most.

Unit costs
----------

One clock buffer at its typical load costs 21 to 23 ps at SS: ``BUFx24`` below the unit gates (679) 23.1 ps at 5.6 fF (a line
of 22.0 ps plus 0.197 ps/fF), ``BUFx16f`` below (104) 20.6 ps at 10.7 fF. The trunk's ``BUFx16f`` (51) take 28.9 ps because
their input slew is 64 ps at the end of the long trunk nets, and the four at 66 fF take 30.9 ps. The port buffer reads 23.9 ps
at 20.5 fF. A ``BUFx2`` delay cell is 21 to 24 ps.

=========  ===========  ============  ===================  ===============  =================================
gate       count        load (fF)     CLK to GCLK (ps)     GCLK slew (ps)   delay by load (ps)
           (kind)       p10/p50/p90   p10/p50/p90          p50              
=========  ===========  ============  ===================  ===============  =================================
``ICGx2``  698 (reg.)   0.8/3.0/6.0   14.7/20.5/27.9       19.5             12.8 + 2.50 ps/fF
``ICGx3``  174 (reg.)   4.5/6.3/8.4   22.3/25.3/28.7       26.7             15.7 + 1.52 ps/fF
``ICGx4``  149 (unit)   2.5/5.2/25.2  20.3/24.1/43.6       19.3             18.4 + 1.06 ps/fF; 45.3 at 20-40 fF
``ICGx5``  499 (reg.)   8.2/9.4/11.4  26.7/28.6/31.0       26.8             19.7 + 0.95 ps/fF
=========  ===========  ============  ===================  ===============  =================================

The clock-pin capacitance at SS is 2.20 fF for ``ICGx4`` and ``ICGx5``, 5.94 fF for ``ICGx6p67DC`` and ``ICGx8DC``, and 2.35 fF
for ``BUFx24`` and ``BUFx16f`` (the SLVT SS Liberty).

Wire delay on the clock nets, rising at SS, by the driver-to-sink Manhattan distance:

==========================  ============  =======  ===================  ====================  ======================
nets                        distance      sinks    median delay (ps)    ps per 10 um          ps per 10 um (routed
                            (um)                                        (Manhattan)           length)
==========================  ============  =======  ===================  ====================  ======================
trunk                       25 to 50      47       9.5                  2.7                   2.2
trunk                       50 to 100     8        18.3                 3.0                   2.8
port buffer to the root     135           1        26.7                 2.0                   2.0
below the gates             0 to 10       13,403   0.9
below the gates             10 to 25      601      1.7
==========================  ============  =======  ===================  ====================  ======================

The port net (135 um, 75% on M4, 24% on M5, 17.6 fF of wire, one ``BUFx24`` input at its end) fits an Elmore figure of
18.3 ohm/um and 0.130 fF/um to within 1 ps, and the budgets below use those two numbers for a wire with its far-end load. The
trunk and unit-tree nets run 80 to 85% on M4 and M5. The register-gate copies' nets, 18.3 mm in all, run 82% on M2 and M3,
although ``MIN_CLK_ROUTING_LAYER`` is M4; why the router puts them there was not read.

Clock power by level
--------------------

``make power-split SPLIT_LEVELS=1`` at TT on the three dumps gives the totals of ``runs/closing_1_6.rst``: 24.290 mW at full
load, 10.059 mW at quarter load (41.4%) and 1.718 mW at idle (7.1%).

==============================================  =======  ===========  ==============  ===========
level of ``clk``                                cells    full (mW)    quarter (mW)    idle (mW)
==============================================  =======  ===========  ==============  ===========
port buffer                                     1        0.020        0.020           0.020
trunk buffers                                   122      1.078        1.078           1.078
trunk delay cells                               109      0.144        0.144           0.144
unit-gate copies                                133      0.351        0.192           0.068
tower-memory gates                              4        0.016        0.016           0.002
unit trees                                      980      8.111        3.645           0.108
delay cells below unit gates                    140      0.115        0.042           0.000
bank memory gates                               12       0.080        0.024           0.001
register gates on the trunk                     27       0.015        0.015           0.012
register gates below unit gates                 1,344    1.927        0.958           0.053
delay cells below register gates                7        0.010        0.006           0.000
register clock pins, gated                      11,505   3.854        1.842           0.000
register clock pins, ungated                    39       0.037        0.038           0.039
``pclk``, every level                           105      0.015        0.015           0.015
clock network and register clock pins           14,528   15.773       8.034           1.542
==============================================  =======  ===========  ==============  ===========

At idle the unit trees, their delay cells, the bank memory gates, the register gates below unit gates and every gated clock pin
draw leakage only. What still runs is the trunk (port buffer, trunk buffers and trunk delay cells, 1.242 mW at every load), the
unit-gate copies' clock pins (0.062 mW), the 27 register gates on the trunk, the tower-memory gates, the 39 ungated registers
and ``pclk``: 1.393 mW of the 1.718 mW. The trunk alone is 72% of the idle figure.

Trials
======

The budget and the choice of candidate (a) are in ``doc/physical_plan.rst`` ("Seventh attempt: gates at the source"), committed in
b2e3d12 before any trial. The trials run in clones of their own with their own build folders, at the committed ten threads,
with ``CTS_UNIT_SOURCE=1`` on the command line. Since the change lies in the tree stage, each starts from release 1.6's
``detail_place.odb`` (``make build/flow/global_route.odb -o build/flow/detail_place.odb``). A trial is judged at global route;
one whose tree stage shows the structure was not built as planned is stopped there.

t1 (commit b2e3d12), stopped at the tree stage
----------------------------------------------

The eleven gates and the root buffer were placed at the source point (114.3, 58.3 um), but after the builder they stood at
their own trees' roots, up to 65 um away: the builder moves each tree's driver to the tree's root. The source buffer's net then
ran to eleven places across the die, and the main path kind read 350.9 ps on the mean (379.6 ps at the latest sink) at the tree
stage, with 165.5 ps in the trunk against the budget's 86.1 ps. The fix (e7eece2) returns the gates and the root buffer to the
source point after the builder, so that each gate drives the wire to its tree's root, as the budget has it.

t2 (commit e7eece2), stopped at the tree stage
----------------------------------------------

The gates stayed at the source point, and their trees took three or four levels (the builder's path depth: loader and reduce
4, slots 2 to 4, lanes 3, each with a two-level register tree beside it), as budgeted. The main path kind read 319.1 ps on
the mean and 344.1 ps at the latest sink on the tree stage's estimate (release 1.6 at the same stage: 323.3 and 351.5 ps):
trunk 126.6 ps, unit gate 44.6 ps, unit tree 115.4 ps, register gate 27.8 ps. ``clock_root_net``, however, got no tree, and its
141 sinks read 473.1 ps on the mean. The builder skips a net whose driver is one of its own buffers marked as inserted by timing
(CTS-0105, which a session with that net alone printed), and ``insert_buffer`` marks its buffers so. The fix (1659903) marks
the root buffer as the netlist's own. A session with it built the net's trees (31 gate sinks, 39 registers).

The trunk read 40.5 ps over its budget on the tree stage's estimate, which puts every clock wire on M5 at its Steiner length:
the 148 um port wire read 53.1 ps (the Elmore figure of the reading, 32.4 ps) and the source buffer 46.4 ps (28.2 ps) behind
that wire's slew. Release 1.6's trunk read 206.6 ps at the same stage and 201.7 ps routed; the trials are judged on the
global-route estimate, which carries the routed layers.

t3 (commit 1659903), judged at global route
-------------------------------------------

The root buffer's net got its trees (macro sinks depth 3, registers 2), and the tree stage read 319.0 ps on the mean and 344.1
ps at the latest main-kind sink; the 141 sinks behind the root buffer read 320.8 ps on the mean. The tree repair ended at
+99.8 ps of setup and +13.3 ps of hold. Global route ran all ten closing rounds: from round 2 on, one signal pin (an
``AND5x1`` of ``g_lane[0].u_lane/g_slot[0].u_share``, which has no larger size) read 238.9 to 240.8 ps of slew at SS against the
stage's target of 235 ps, which ``repair_design`` found and did not mend, so the rounds did not close on it. Setup, hold and
overflow met their floors from round 2. The figures were read on ``global_route.odb`` with the stage's estimate by ``make
cell-kinds``, ``make clock-tree-check CTS_ESTIMATE=global_route``, ``make estimate-spef`` with ``make power-ratio``, the first
step of ``make hold-near-critical``, and a probe session at TT for the clock-pin slew (worst ``slew_max`` over the register
clock pins). Release 1.6's column is its trial t1, whose global route equalled its clean run's.

=============================================  =====================  =====================  =====================
figure at the end of global route              release 1.6            t3                     target
=============================================  =====================  =====================  =====================
``clk`` at SS, estimate                        405.6 ps, skew 75.6    362.3 ps, skew 74.6    382 ps, 75 ps: met
``clk`` at FF, estimate                        291.4 ps, skew 56.6    260.4 ps, skew 59.0    375 ps, 75 ps: met
clock-pin slew at TT                                                  39.8 ps                60 ps: met
setup at SS (stage's end line)                 +100.6 ps              +100.1 ps              97 ps: met
hold at FF (stage's end line)                  +14.0 ps               +14.0 ps               14 ps: met
overflow                                       none                   none                   met
hold cells on a path under 100 ps              none                   none (nearest 176.6)   met
cells                                          86,149                 85,193
cell area                                      12,886.9 um2           12,605.5 um2
buffers and delay cells                        1,478.1 um2            1,234.9 um2
of which in the clock network                  1,122, 376.9 um2       666, 186.5 um2
clock gates                                    1,526, 451.6 um2       1,404, 414.3 um2
hold cells                                     4,779                  4,428
full-load power, estimate                      25.077 mW              20.202 mW              25.29 mW: met
quarter load, idle                             41.8%, 7.8%            38.5%, 4.4%            43%, 13%: met
closing rounds                                 2                      10 (not closed)
=============================================  =====================  =====================  =====================

Every condition of the global-route targets is met. By the smallest offset of releases 1.4 to 1.6 (-47.2 ps), the insertion
would route to about 315 ps. The clock network took 666 buffers and delay cells against 1,122, so the power came out 4.9 mW
under release 1.6's estimate rather than 0.2 mW over it: the budget took the unit trees' leaf buffers as unchanged in number,
and one tree across each unit needed fewer than the 133 small trees under the copies.

Clean run
=========

Commit 6658312 (gates at the source by default) ran ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` from an empty
``build/``, ten flow threads and eight sign-off threads, from 01:37 to 05:26 UTC: 3 h 49 min 31 s wall time, peak resident
memory 33.0 GB, exit status 2 (``rebuilt``, below). Global route took 41 min and detailed routing 1 h 32 min. Synthesis wrote release 1.6's netlist byte for byte
(``1_2_yosys.v``), and the tree stage's level table equals t3's, so the run continued t3's trial. Global route ran its ten rounds
and ended as t3 did (+100.1 ps, +14.0 ps, no overflow, the one ``AND5x1`` pin over the stage's slew target). Detailed routing
ended with no marker after 12 passes. The ECO plan read +38.4 ps of setup at SS and +0.3 ps of hold at FF on the routed block,
swapped 5 cells for hold and moved 12,350 cells from SLVT to LVT in the passes over 400, 300 and 200 ps (the pass over 150 ps
would have taken setup from 39.2 to 22.9 ps and was undone).

The sign-off (``--record``) passed 28 checks and failed ``rebuilt`` alone: the LEF, Liberty and early views committed were
release 1.6's, and the new tree moves every clock figure in them (``clk`` to output at SS 250.6 ps in release 1.6's view against
224.0 ps). The new views were then committed (see Release).

=============================================  ============================  ============================  =====================
figure                                         release 1.6                   release 1.7                   target
=============================================  ============================  ============================  =====================
``make clock-tree-check``, ``clk``, SS         358.4 ps, skew 75.8 ps        329.5 ps, skew 74.4 ps        350 ps, 80 ps: met
``make clock-tree-check``, ``clk``, FF         252.0 ps, skew 55.5 ps        241.2 ps, skew 65.2 ps        350 ps, 80 ps: met
clock-pin slew at TT (``clocks``)              33.5 ps                       32.6 ps                       60 ps: met
port-register skew (``clocks``)                23.2 ps                       27.2 ps                       62.5 ps: met
setup at SS, ``func`` (``slack``)              +107.3 ps                     +39.2 ps                      +54.2 ps: missed
setup at SS, ``scan``                          +874.6 ps                     +875.5 ps                     met
hold at SS, TT, FF                             +18.9, +10.6, +5.2 ps         +20.1, +12.2, +2.1 ps         met
cells, cell area                               86,149, 12,886.9 um2          85,193, 12,605.5 um2          12,860.9 um2: met
buffers and delay cells                        1,478.1 um2                   1,234.9 um2                   1,600 um2: met
of which in the clock network                  1,122 cells, 376.9 um2        666 cells, 186.5 um2
clock gates                                    1,526, 451.6 um2              1,404, 414.3 um2
hold cells                                     4,779                         4,428                         6,000: met
SLVT share                                     10.9%                         6.4%                          22.1%: met
worst slew at SS, worst load                   0.301 ns, 17.3 fF             0.296 ns, 17.5 fF             limits: met
IR drop, VDD and VSS                           1.10%, 1.27%                  0.92%, 1.24%                  2.4%: met
routing, DRC, LVS                              pass                          pass                          met
scan chains, outputs after reset               9 of 9, pass                  9 of 9, pass                  met
outline                                        1.980, 60.5%                  1.980, 59.5%                  met
=============================================  ============================  ============================  =====================

The cell-area target is release 1.6's area less the budget's 26 um2.

Setup at SS
-----------

Setup at SS in ``func`` fell from +100.1 ps at global route to +38.4 ps routed, where release 1.6 gained 6.7 ps. ``make
setup-drift`` (global-route estimate against the routed block with the ECO plan's extraction, 142 endpoints under 150 ps):

=====================================  =======  =======  =======  =======  =======
drift (ps, routed minus estimate)      mean     median   p99      p99.9    worst
=====================================  =======  =======  =======  =======  =======
endpoint slack                         +8.2     +14.0    -55.7    -66.2    -66.2
launch clock arrival                   +35.0    +35.3    +26.0    +26.0    +26.0
capture clock arrival                  -35.7    -34.9    -45.8    -45.8    -45.8
cell delay                             +18.5    +22.3    -21.8    -26.5    -26.5
wire, repeated long nets               -4.8     -4.2     -18.4    -18.4    -18.4
wire, other nets                       -0.8     0.0      -16.1    -18.6    -18.6
=====================================  =======  =======  =======  =======  =======

The tail is one path family: ``u_reducer/held[0]`` and ``held[1]`` to ``u_reducer/stage_*`` through the centroid table and back
(17 endpoints, mean drift -40.2 ps and -39.7 ps; every other startpoint -20.4 ps or better). On its worst endpoint,
``stage_x[6]`` (+104.6 ps at global route, +38.4 ps routed), the two clock arrivals drift nearly alike (+26.0 and -30.6 ps), and
the loss is in the data path: 26.5 ps of cells and 14.1 ps of wire, on the centroid table's 26-load ``INVx2`` net ``_01096_``
(+16.0 ps of wire) and a ``NAND2x1`` at the end that drives 19.6 fF to the reducer at 224 ps of slew. Both ends hang on the
reduce gate, but the launch registers sit on its register tree behind four ``BUFx2`` cells of the balancing walk (95 ps,
``runs/paths_1_7.rst``), and the capture registers behind a register gate on its gate tree, so the capture clock arrives 38.8 ps
before the launch clock (249.5 against 288.3 ps) and this path starts with 38.8 ps against it, and the 100 ps margin, sized on release 1.5's drift outside one register's
cone, did not cover a drift of 66 ps on it. The fix, not made in this release, is at the path: the centroid table's long nets
and the end driver at global route, or a capture-side delay on the reducer's ``stage_*`` registers.

Clock by level
--------------

``make clock-branches`` on the final database with the sign-off's ``SS.spef`` (main path kind, 10,671 registers; cell and wire
apart, delay cells in the cell figure):

=============================================  ================  ================  ================  ================
level at SS (ps, cell + wire)                  1.6 mean          1.7 mean          1.7 latest 1%     cells in series,
                                                                                                     1.7 mean
=============================================  ================  ================  ================  ================
port pin to the port buffer                    0 + 4.4           0 + 4.4           0 + 4.4           0
trunk: port buffer, wire (and source buffer)   145.2 + 56.5      64.7 + 30.6       64.7 + 30.5       2 (1.6: 5)
unit gate                                      23.1 + 0.6        29.6 + 11.9       27.4 + 4.3        1
unit tree                                      55.9 + 3.3        98.8 + 17.1       115.6 + 48.8      3.44 (1.6: 2.31)
register gate to the clock pin                 27.2 + 1.1        27.0 + 1.1        30.0 + 1.4        1
arrival                                        317.3             285.1             327.2             7.44 (1.6: 9.31)
=============================================  ================  ================  ================  ================

The latest 1% stand 42.1 ps above the mean (34.4 ps in release 1.6), 48.5 ps of it in the unit tree (31.7 ps of wire) and -9.7
ps at the gate. All 116 of the latest 1% of sinks hang on the reduce gate, under 13 register-gate copies of the centroid table,
four tree levels deep; their last nets are short (4.6 um) and their clock-pin slew is 32.0 ps on average. The latest sink's path:
``clock_port`` 24.4 + 29.4 ps, ``clock_source`` 40.4 + 1.1 ps (90.4 ps of input slew), ``u_reduce_gate`` 27.4 + 4.3 ps, then
``clkbuf_0_reduce_clk``, ``clkbuf_1_0_0``, ``clkbuf_3_2_0`` (52.7 fF, 30.5 ps of wire) and ``clkbuf_leaf_23`` (99.1 ps of input
slew), 30.8 ps each at most. ``make clock-levels`` gives the same mean and the other path kinds: the 693 registers behind a unit
gate without a register gate 287.4 ps, the 18 bank memory pins 300.1 ps, the 141 sinks of the root buffer's register gates 289.0
ps, the 39 ungated registers 296.5 ps.

Power of the clock network by level at TT (``make power-split SPLIT_LEVELS=1`` on ``make power-ratio``'s dumps; release 1.6 from
the reading):

==============================================  ======  ========  ========  ======  ========  ========
level of ``clk``                                1.6     1.6 full  1.6       1.7     1.7 full  1.7
                                                cells   (mW)      quarter   cells   (mW)      quarter
==============================================  ======  ========  ========  ======  ========  ========
port buffer                                     1       0.020     0.020     1       0.022     0.022
buffers above the gates                         122     1.078     1.078     37      0.312     0.312
delay cells above the gates                     109     0.144     0.144     23      0.040     0.040
unit gates                                      133     0.351     0.192     11      0.052     0.028
tower-memory gates                              4       0.016     0.016     4       0.016     0.016
unit trees                                      980     8.111     3.645     774     4.396     2.033
delay cells below unit gates                    140     0.115     0.042     134     0.152     0.055
bank memory gates                               12      0.080     0.024     12      0.080     0.024
register gates above any unit gate              27      0.015     0.015     27      0.015     0.015
register gates below unit gates                 1,344   1.927     0.958     1,344   1.924     0.954
delay cells below register gates                7       0.010     0.006     1       0.000     0.000
register clock pins, gated and ungated          11,544  3.891     1.880     11,544  3.890     1.880
``pclk``, every level                           105     0.015     0.015     105     0.015     0.015
clock network and register clock pins           14,528  15.773    8.034     14,017  10.916    5.394
==============================================  ======  ========  ========  ======  ========  ========

In release 1.7 the "buffers above the gates" are the source buffer, the root buffer and the root buffer's tree. The cell counts
include the builder's dummy loads. The clock network's buffers and delay cells take 186.5 um2 (376.9 um2) and its gates 414.3 um2
(451.6 um2) (``make cell-kinds``). Full load fell by 5.0 mW against the budget's +0.21 mW: the eleven unit trees draw 4.396 mW
where the 133 small trees under the copies drew 8.111 mW, since the builder took fewer and lighter-loaded buffers for one tree
across a unit than for the copies' trees, which the budget had taken as unchanged. At idle, ``make power-ratio`` reads 0.682 mW
(3.5%) against 1.718 mW. The idle split by level did not run: ``scripts/power_split.tcl``'s check that leakage by threshold
flavour sums to the standard-cell leakage failed at idle by 0.0003 mW (0.2363 against 0.2360 mW, over its 0.1% tolerance), and
the report was not mended in this release.

The tree's picture is ``runs/clock_tree_1_7.png`` (``make clock-picture`` on the final database: port buffer and the buffers
above the gates in red with their routed wires, unit and memory gates, unit trees in blue, delay chains in orange, register gates
in green).

Release
=======

At commit eed6784, which holds this run's views and records and no stage input changed since 6658312, ``signoff run
signoff/clu.toml --release`` on the clean run's build printed ``SIGNOFF PASS clu: 30 passed; not applicable: frozen, antenna,
levels, faults`` (``runs/release.rst``), and the commit is tagged ``v1.7``. ``.ci/run`` on a clean clone of eed6784 with an empty
HOME passed in 22 min. The clock row has left ``signoff/pending``; the ``early_views`` row stays, since ``write_timing_model``'s
help in OpenROAD 26Q2 and sta 3.1.0 was read again on 2026-12-27 and is unchanged, and the rebuilt Liberty views again carry one
set of clock-to-output arcs. ``runs/paths_1_7.rst`` holds the worst paths (``scripts/paths_record.py``, which now takes the
release's name), and ``runs/routed.png`` the routed layout.

What was not done
-----------------

- Setup at SS in ``func`` is +39.2 ps against the plan's +54.2 ps. Its cause is read (above), and no fix was made.
- Global route did not close its rounds on one ``AND5x1`` pin (240.8 ps of slew at SS against the stage's 235 ps target, under
  the 320 ps limit), in t3 and in the clean run, so the stage ran all ten rounds (41 min against 24 min in release 1.6).
- The idle split by clock level did not run (``scripts/power_split.tcl``'s leakage check, above).
- The register-gate copies' nets run 82% on M2 and M3 although the clock layers start at M4 (the reading). Why was not read.
- The budget took the unit trees' leaf buffers as unchanged in number; they were fewer, so its power and area changes were
  pessimistic by about 5 mW and 190 um2.
- The offset from global route to routing on this structure: 362.3 to 329.5 ps at SS (-32.8 ps, against the -47.2 ps taken from
  releases 1.4 to 1.6) and 260.4 to 241.2 ps at FF (-19.2 ps, against -39.4 ps); skew 74.6 to 74.4 ps and 59.0 to 65.2 ps.
