=====================
clu physical plan
=====================

``clu`` is implemented as one flat ASAP7 block with a die of 230.904 x 116.640 um. Data flows from west to east. The tower stream
and ``clk`` enter on the west edge, the cluster stream leaves on the east edge, and the APB and scan ports sit on the south edge.
Lane 0 and its macros take the north half of the core and lane 1 the south half. Signals route on M2 to M7, and M8 and M9 carry a
power mesh that is fed from bumps on a 40 um pitch over the block. The implementation uses ``CANDIDATES`` = 3, so the block holds
ten macros: four ``fakeram7_128x64`` tower memories and six ``fakeregfile_64x64`` partial-sum banks.

Figures marked "whole sign-off run" come from ``signoff run signoff/clu.toml -D stage=prelim --record`` on the first pass's
detailed-route database, recorded in ``runs/signoff.rst``, and figures marked "first pass" from other checks on that database.
Layout coordinates were read from the same database unless a section names another. Coordinates are in um from the die's lower
left corner.

Outline
=======

``flow/floorplan.tcl`` sets the outline from the frozen synthesized netlist. Every plain flop is counted at the area of the scan
flop that replaces it, the macros at their LEF size, and the sum is divided by the starting utilization of 54%. The core height is
rounded to whole rows of 0.27 um and the width to whole sites of 0.054 um, at a height over width of 0.5.

===========================================================  =========================================
quantity                                                     value
===========================================================  =========================================
standard cells as synthesized (79,034 cells)                 10,445.3 um2
11,626 flops counted at the scan flop's area                 11,292.9 um2 (847.5 um2 more)
macros, 4 x 16.72 x 21.60 and 6 x 8.36 x 28.00 um            2,849.1 um2
cells with scan flops and macros                             14,141.9 um2
core area at 54%                                             26,188.8 um2
rows, round(sqrt(26,188.8 x 0.5) / 0.27)                     424 rows, 114.480 um
width, round(26,188.8 / 114.48 / 0.054) sites                4,236 sites, 228.744 um
core                                                         26,186.6 um2, 54.00%, aspect 1.998
die, with a margin of 1.08 um (four rows) on each side       230.904 x 116.640 um, 26,932.6 um2, aspect 1.980
===========================================================  =========================================

The figures above are those of the netlist at RTL freeze (``runs/rtl_freeze.rst``). ``FROZEN_AREA`` in ``flow/config.mk`` holds
their sum, 14,142 um2, and the floorplan stage sizes the core on it in place of the netlist it reads, which gives the same rows
and sites. The outline therefore stays the same whatever the later RTL changes add or remove. The sign-off holds the die to at
most 27,200 um2, about 1% above this outline. After placement, repair, the clock tree and routing the block holds 90,531 cells at
59.3% of the core (whole sign-off run).

Floorplan
=========

Macros
------

The macros are placed by ``flow/floorplan.tcl``, which finds each by its master and takes its lane, parity or slot from its
instance name. Their pins sit on the left edge of the unrotated views, on M4. Each lane's two tower memories stand at the west end
of its half, at the core edge, and its three banks stand along the same core edge further east. Macros stand in pairs mirrored
about a channel that both pin edges face. With three slots a lane, the third bank stands alone, and its pin edge faces the open
core to its east. Lane 1's macros mirror lane 0's about the core's horizontal centre line, to within a track. Every macro is FIRM
after the floorplan stage.

===============================================================  =================  =================  ======  ===============
instance                                                         x                  y                  orient  pin edge faces
===============================================================  =================  =================  ======  ===============
``g_tower[0].g_parity[0].u_ram/u_macro``                         1.080 - 17.800     93.936 - 115.536   MY      east, channel
``g_tower[0].g_parity[1].u_ram/u_macro``                         28.600 - 45.320    93.936 - 115.536   R0      west, channel
``g_tower[1].g_parity[0].u_ram/u_macro``                         1.080 - 17.800     1.080 - 22.680     R180    east, channel
``g_tower[1].g_parity[1].u_ram/u_macro``                         28.600 - 45.320    1.080 - 22.680     MX      west, channel
``g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro``            73.116 - 81.476    87.552 - 115.552   MY      east, channel
``g_lane[0].u_lane/g_slot[1].u_share/u_bank/u_macro``            92.286 - 100.646   87.552 - 115.552   R0      west, channel
``g_lane[0].u_lane/g_slot[2].u_share/u_bank/u_macro``            156.222 - 164.582  87.552 - 115.552   MY      east, open core
``g_lane[1].u_lane/g_slot[0].u_share/u_bank/u_macro``            73.116 - 81.476    1.112 - 29.112     R180    east, channel
``g_lane[1].u_lane/g_slot[1].u_share/u_bank/u_macro``            92.286 - 100.646   1.112 - 29.112     MX      west, channel
``g_lane[1].u_lane/g_slot[2].u_share/u_bank/u_macro``            156.222 - 164.582  1.112 - 29.112     R180    east, open core
===============================================================  =================  =================  ======  ===============

The banks are spread over the stretch between the tower memories and a strip of 8% of the core width (18.3 um) kept at the east
edge for the output unit. That stretch is split into two halves of 83.1 um. Slots 0 and 1 form the pair centred on the first half,
and slot 2 takes the west place of the pair centred on the second half.

Channels and keep-outs
----------------------

========================================  =======================================================================
setting                                   value
========================================  =======================================================================
channel between facing pin edges          10.8 um (``MACRO_CHANNEL``)
halo around every macro                   2.16 um (``MACRO_HALO``), rows cut by ``cut_rows``
soft placement blockage in each channel   6.48 um wide (channel less two halos), over the macros' height
========================================  =======================================================================

The soft blockages sit at x = 19.960 to 26.440 (both tower channels), 83.636 to 90.116 (both bank channels) and 166.742 to 173.222
(east of both lone banks). They keep global placement out of the channels, so that the hold buffers of the macro inputs (about
five an input) find room beside the pins. They are soft because the legalizer treats a partly covered site as blocked.

Logic
-----

The standard cells are not fenced. Global placement finds their positions from the macros and pins, and the placement picture of
``runs/placement.rst`` shows the plan's arrangement: the loader, seed finder and lister at the west edge between the two lanes'
tower memories, lane 0 along the north half and lane 1 along the south half, the event records and the centroid table on the
centre line, the dividers east of the table, and the APB registers beside their pins on the south edge. The centre band between
the two lanes' banks (y = 29.1 to 87.6) holds no macro, which keeps the sharing units' six table reads and the reducer's bank
reads short.

Both global placement passes stop at an overflow of 0.2, and detailed placement legalizes from there. Below 0.2 the placer diverged
in every pass on this block, its wire length rising by half or more within ten iterations, and its own divergence check reverted
only some of those passes. One that was not reverted left the repair stage 7,723 buffers to place where a converged pass needed
1,551 (``runs/closing_1_8.rst``).

Pins
----

``flow/pins.tcl`` confines each interface to a stretch of its edge that clears the macros by 2 um. Pins are placed once at the
floorplan and once more after a first global placement, next to their logic within the stretch, so the order of bits along an edge
follows the logic and may change from one build to the next. The north edge has no signal pin.

=====  ===================================================  ========  ==========================  =====================
edge   ports                                                layer     stretch                     placed
=====  ===================================================  ========  ==========================  =====================
west   ``clk``, ``rst_n``, tower stream (37 pins)           M4        y = 24.68 to 91.96          y = 57.228 to 91.884
east   cluster stream (51 pins)                             M4        y = 24.68 to 91.96          y = 54.444 to 82.476
south  ``pclk``, APB, ``scan_en``, scan chains (98 pins)    M5        x = 47.32 to 71.12          x = 47.340 to 71.052
=====  ===================================================  ========  ==========================  =====================

The west and east stretches lie between the two lanes' tower-memory rows, and the south stretch between lane 1's tower memories
and its first bank. Every signal pin is 0.084 um deep and 0.024 um wide. The position of each pin is listed in :doc:`integration`.

Rows, taps and layers
---------------------

The core holds 424 rows of the ``asap7sc7p5t`` site, cut into 1,273 segments around the macros' halos. Tap cells
(``TAPCELL_ASAP7_75t_L``) stand every 25 um and at the row ends. The whole sign-off run found the farthest cell 12.42 um from a
tap, against its limit of 30 um. Signals route on M2 to M7 (M1 carries cell pins only) and clock nets on M4 to M7. M8 and M9 carry
power alone.

Clock structure
===============

``clk`` enters at the west edge (y = 91.884, M4) and reaches sinks up to 225 um east. Clock gating is hierarchical, so that with
no region arriving only ``clu_control``, the stream interface, the crossings and the APB registers are clocked. A register sits
behind at most two gates, a unit gate and a register gate.

====================  ==========================================================  ===============================
level                 cells                                                       drives
====================  ==========================================================  ===============================
port buffer           ``BUFx24_ASAP7_75t_SL`` at the ``clk`` pin                  the 148 um wire to the source
                                                                                  point
source buffer         ``BUFx24``, SLVT, at the source point                       the unit gates and the root
                                                                                  buffer
unit gates (11)       loader, lane 0, lane 1, one per sharing slot, reduce,       each its own builder tree across
                      output, ``ICGx4`` SLVT, one each, at the source point       its unit
root buffer           ``BUFx24``, SLVT, at the source point                       a builder tree to the 39 ungated
                                                                                  registers, the 27 register gates
                                                                                  on ``clk`` and the 4 tower-memory
                                                                                  gates
unit and root trees   the builder's ``BUFx8`` to ``BUFx24``, SLVT, three or four  register-gate copies, bank gates
                      levels to the gate and macro sinks, two to the registers    and registers
memory gates (16)     one per tower memory on the root tree, a read and a write   one macro clock pin each
                      gate per bank below its slot's gate, ``ICGx4`` SLVT
register gates        inferred by synthesis from the RTL's enables, cloned to     their registers directly
                      at most 16 registers within 24 um, ``ICGx2`` to ``ICGx5``
delay chains          ``BUFx2`` chains, LVT, one in front of each early branch,   the early branch
                      and a matched chain in front of each register gate on
                      the root tree
registers             11,622 scan flops, 11,532 on ``clk`` and 90 on ``pclk``
====================  ==========================================================  ===============================

The source point is the mean position of the unit gates' sinks, (114.3, 58.3 um), near the die's centre. The gates there are
single, so the eleven trees below them replace both the trunk that releases 1.0 to 1.6 shared below the root and the small
trees under up to 133 gate copies, and the main path crosses eight cells (port buffer, source buffer, unit gate, about four
tree levels, register gate) where it crossed nine. A whole unit tree stops when its unit's enable is low. The source buffer
keeps the port wire's far end to one input: with the eleven gates' clock pins there, the wire would read about 110 ps instead of
about 32 ps.

The unit gates and memory gates are written in the RTL as ``clu_clock_gate`` (an RVT ``ICGx2``), and ``flow/cts.tcl`` swaps them
to ``ICGx4`` in the tree's SLVT flavour. The register gates are cloned: the sinks of a gate's output are halved across their
longer side until each part is small enough, and each part gets a copy of the gate at its centre, with the same clock, enable and
test enable, so all copies gate exactly as the original. A register-gate copy drives its registers without buffers, which keeps
the clock-pin slew low. The builder moves each tree's driver to its tree's root, so the flow returns the unit gates and the root
buffer to the source point after the build, and each gate then drives the wire to its tree's root. ``insert_buffer`` marks the
root buffer as a timing buffer, and the builder skips a net so driven (CTS-0105), so the flow marks it as the netlist's own.
``scan_en`` drives the test enable of every gate, so all gates are open during shift. ``pclk`` enters on the south edge
(x = 53.196, M5).

The builder runs with its insertion-delay model. After the build, the register gates on the root tree, which skip the unit-gate
level, each take a chain as long as the difference between their mean arrival and that of the register gates behind unit gates.
``flow/cts.tcl`` then walks the tree from the port and puts one chain of ``BUFx2`` delay cells in front of the highest cell whose
whole subtree arrives more than the balancing window below the target, or in front of a net's early registers where their
siblings are not early. The target is the 97th percentile of all clock-pin arrivals at SS, so that a single late register does
not set it. Each chain is as long as the deficit divided by the delay of one cell, and no chain is stacked on another. The
memories' clock pins are balanced in the same walk, through their gates.

With ``CTS_UNIT_SOURCE = 0`` the flow builds release 1.6's structure: the builder's trunk from a root among the sinks down to
copies of each unit gate, cloned to at most 24 sinks within 48 um, each with a small tree.

Tree settings
-------------

==============================  ===============================================  ==========================
setting                         value                                            ``flow/config.mk``
==============================  ===============================================  ==========================
clock buffers                   ``BUFx8``, ``BUFx12f``, ``BUFx16f``, SLVT        ``CTS_BUF_LIST``
root buffer                     ``BUFx24``, SLVT                                 ``CTS_ROOT_BUF``
wire estimate during the build  M5                                               ``CTS_CLOCK_LAYER``
builder options                 ``-sink_clustering_enable``,                     ``flow/cts.tcl``
                                ``-repair_clock_nets``, ``-balance_levels``
                                (obsolete, no effect)
trunk rule                      off; double width and spacing on M4 to M7        ``CTS_TRUNK_NDR``
                                when on
register-gate copies            at most 16 registers within 24 um                ``CTS_DIRECT_SINKS``,
                                                                                 ``CTS_DIRECT_SPAN``
unit gates                      single, at the source point, ``ICGx4``           ``CTS_UNIT_SOURCE``,
                                                                                 ``CTS_SOURCE_GATE``
unit-gate copies (with          at most 24 sinks within 48 um, with a tree       ``CTS_UNIT_SINKS``,
``CTS_UNIT_SOURCE = 0``)                                                         ``CTS_UNIT_SPAN``,
                                                                                 ``CTS_UNIT_TREE``
balancing                       window 45 ps below the 99th percentile at SS,    ``CTS_BALANCE_WINDOW``,
                                24 ps a delay cell, one pass                     ``CTS_BALANCE_PERCENTILE``,
                                                                                 ``CTS_DELAY_STEP``,
                                                                                 ``CTS_BALANCE_PASSES``
insertion and skew limits       350 ps and 80 ps                                 ``CTS_LATENCY_LIMIT``,
                                                                                 ``CTS_SKEW_LIMIT``
==============================  ===============================================  ==========================

Insertion budget
----------------

With the gates at the source, the budget is that of the seventh attempt below: 281.5 ps on the mean of the main path kind and
320.1 ps at the latest sink at SS. The release 1.7 clean run (``make clock-levels`` and ``make clock-branches`` on its final
database, sign-off parasitics at SS; ``runs/closing_1_7.rst``) reads 285.1 ps on the mean and 329.5 ps at the latest sink, with
74.4 ps of skew.

=============================================  ================  ================  ================  ================
level, main path kind, SS (ps)                 budget            t3, global        1.7 clean run,    1.7 clean run,
                                                                 route (stage)     routed            routed, latest
                                                                                                     1% (107 sinks)
=============================================  ================  ================  ================  ================
port pin to the port buffer                    4.4               5.2               4.4               4.4
port buffer, wire, source buffer               86.1              107.1             95.3              95.3
unit gate and its wire                         34.7              52.2              41.5              31.7
unit tree                                      128.0             128.7             115.9             164.4
register-gate copy to the clock pin            28.3              29.2              28.0              31.4
mean arrival                                   281.5             322.4             285.1             327.2
=============================================  ================  ================  ================  ================

The source buffer reads 40.4 ps against the budget's 28.2 ps, since the 148 um port wire reaches it at 90 ps of slew. The unit
trees came in under their budget on the mean, and the latest sinks all hang on the reduce unit's tree, four levels deep, where one
``BUFx16f`` drives 52.7 fF over 30.5 ps of wire to a leaf that it reaches at 99 ps of slew. The releases before 1.7 budgeted the
nine-cell structure, as follows.

The limits are an insertion delay of at most 350 ps and a skew of at most 80 ps over every register and macro clock pin, at SS and
FF with the late derate, so that the top level can balance 24 copies without padding. The clock-pin slew must stay within 60 ps at
TT. Every register behind a register gate sees the same levels: the port and its buffer, the trunk from the root to the unit
gates, a unit-gate copy, its small tree, and a register-gate copy that drives the clock pin. The budget below is for the mean
arrival of those registers at SS. It leaves 60 ps between the mean and the insertion limit for the spread of the latest branches,
and the skew limit bounds the spread below the mean.

The measured columns are the mean share of each level over the 10,624 registers of that kind, read by ``report_clock_levels``
(``scripts/clock_levels.tcl``), which splits each sink's latest rising arrival at the input of each level's first cell. The
global-route columns are from the clean runs' stage logs, and the routed columns from their final databases with the sign-off
views' parasitics at SS (``make clock-levels``, ``runs/closing_1_1.rst`` and ``runs/closing_1_2.rst``).

=============================================  ===========  ===============  ===============  ===============  ===============
level                                          budget (ps)  1.1 clean run,   1.1 clean run,   1.2 clean run,   1.2 clean run,
                                                            global route     routed           global route     routed
=============================================  ===========  ===============  ===============  ===============  ===============
port pin to the port buffer                    5            5.1              4.4              5.1              4.4
port buffer, wire to the root and the trunk    170          252.6            227.3            238.0            211.7
unit-gate copy                                 25           24.4             23.4             24.4             23.4
unit tree                                      60           59.6             57.4             59.9             57.7
register-gate copy to the clock pin            30           29.7             28.5             29.6             28.4
mean arrival                                   290          371.4            340.9            357.0            325.6
=============================================  ===========  ===============  ===============  ===============  ===============

The trunk is the level over its budget, by 41.7 ps on the routed clean run of release 1.2. It holds the ``BUFx24`` at the pin, about 115 um of wire to the root among the sinks,
and four levels of the tree builder's buffers down to the unit gates, about 28 ps of cell delay each. The closing run of
release 1.1 gave its 63 nets a rule of double width and spacing (``clock_trunk``), which the tree stage's estimate on M5 does not
model. The detailed router then left Rect Only markers on M4 to M6 that it cleared by only a tenth a pass, so the rule is off
(``CTS_TRUNK_NDR = 0``). Holding the trunk's nets to M6 and M7 without a width rule read 187 to 191 ps at the tree stage, and
global route did not converge with it, so the trunk stays on M4 to M7. The tree stage moves each leaf buffer of the builder to
the centre of its sinks, which took 15.6 ps out of the routed trunk in release 1.2. The register gates that hang on the trunk
take a matched delay in front of their clock pin. The trunk's depth is the builder's, whose ``-balance_levels`` option is
obsolete in the installed version (CTS-0132) and was never in effect.

Fifth attempt: no unit trees (release 1.5 trials)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the fifth attempt every register behind a register gate sees seven cells from the pin: the port buffer, the root, the builder's
three levels, a unit-gate copy and a register-gate copy. Releases 1.0 to 1.4 add two levels of the builder's buffers under each
unit-gate copy (nine cells), and their routed mean stayed at 316.7 to 340.9 ps at SS against a 290 ps budget. The budget below
was written from release 1.4's routed levels and the tree-stage trials of ``runs/closing_1_5.rst`` (t1 to t4, placement
estimate), before the global-route trial. The trunk is unchanged, so its budget is what it routed in release 1.4; the unit tree's
57.8 ps goes, and the unit-gate copy, which now drives up to 24 sinks over 48 um, takes about 20 ps more.

=============================================  ===========  ===============  ================
level, main path kind, mean at SS              budget (ps)  1.4 clean run,   1.5 trial t1c,
                                                            routed           tree stage
=============================================  ===========  ===============  ================
port pin to the port buffer                    5            4.4              4.7
port buffer, wire to the root and the trunk    205          202.6            214.0
unit-gate copy                                 45           23.5             44.3
unit tree                                      0            57.8             0.0
register-gate copy to the clock pin            33           28.5             33.0
mean arrival                                   288          316.7            296.0
latest sink above the mean                     50           58.6             24.7
=============================================  ===========  ===============  ================

The budget leaves 12 ps between the latest sink (mean plus 50 ps) and the 350 ps limit, and the skew limit of 80 ps then puts the
earliest sink at 258 ps or later; the balancing walk pads every branch that arrives more than 45 ps below its target. Release
1.4's routed latest sink stood 58.6 ps above the mean, and its tree-stage estimate 28.9 ps, so the spread grows in routing by
about 30 ps; the trial's 24.7 ps at the tree stage is the figure that has to hold it.

At global route (trial g1, ``runs/closing_1_5.rst``) the same structure read 331.7 to 441.9 ps at SS (skew 110.3 ps) and 234.8
to 331.3 ps at FF (skew 96.5 ps) on the project's estimate, against targets of 390 ps and 90 ps at SS, and 350 ps and 80 ps at
FF: the trunk read 280.4 ps of a 368.4 ps mean, against 246.0 ps of 366.3 ps for release 1.4's tree, and the clock-pin slew at TT
reached 86.2 ps on registers that a unit-gate copy drives over its span. Taken through detailed routing as a trial, it read
278.5 to 391.0 ps at SS (skew 112.5 ps) and 196.5 to 290.4 ps at FF (skew 93.9 ps) with extracted parasitics: mean 312.7 ps,
trunk 231.0 ps, unit-gate copy 44.2 ps, register-gate copy 33.1 ps, latest 74.5 ps above the mean. The attempt missed, and the
flow keeps release 1.4's structure (``CTS_UNIT_TREE = 1``).

Designed trunk: sixth attempt (budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth attempt's trunk read 214.0 ps at the tree stage and 231.0 ps routed, because the tree stage estimates every clock net
on M5 at its Steiner length while global route gave the trunk's nets M4 and M5 with detours (``runs/closing_1_5.rst``). In the
sixth attempt the project decides the trunk's layers and lengths: ``flow/trunk.tcl`` plans an H-tree from the die's centre,
the tree stage places and fixes its buffers, and the global-route stage replaces the router's routes of its nets by the planned
runs before the first estimate, so that the estimate, the saved guides and the detailed router take the plan. This budget was
written before any trial of the attempt ran. It comes from ``make trunk-budget`` (``scripts/trunk_budget.tcl``), which times
the plan without a database: a netlist of the port buffer, the trunk's buffers and a model of the builder's part below each tap,
with each wire an RC ladder on its planned layer and length at the project's layer RC (``flow/route_rc.tcl``, the global-route
estimate's values, fitted to release 1.3's extraction), the SDC's port drive (``BUFx4`` on ``clk``) and its late derate of 1.05.

Topology. The port buffer at the pin drives one net east on M6 at the pin's height (y = 91.88, 113.5 um) and then south on M7
at x = 115.45 (33.6 um) to the root at the die's centre. The root drives an M6 run of 2 x 57.7 um to two first-level buffers,
each an M7 run of 2 x 28.9 um to two second-level buffers, each an M6 run of 2 x 28.9 um to two taps: eight taps, one in each
region of 57.7 um by 58.3 um. Each run's centre line lies in a band between the power straps (M6 pairs every 5.4 um, M7 pairs
every 10.8 um), at least 0.3 um from a strap's edge, and a pair of runs about their driver is symmetric to a track, so the two
halves of every level have the same length. Every sink of the port buffer (the unit-gate copies, memory gates, the register
gates and registers that hang on the trunk) goes to its nearest tap, which is the tap of its region; the tree stage's log lists
what each tap drives.

===================  ===============  =======================  =======================  ========  ======  ======
level                cell             place (um)               run it drives            length    SS      FF
                                                                                         (um)      (ps)    (ps)
===================  ===============  =======================  =======================  ========  ======  ======
port pin             (``BUFx4``)      (0, 91.88)               to the port buffer                 4.0     2.3
port buffer          ``BUFx24`` SL    (2.0, 91.88)             M6 east, M7 south        147.0     54.6    43.2
root                 ``BUFx24`` SL    (115.45, 58.32)          M6, both ways            116.5     99.2    74.1
first level (2)      ``BUFx16f`` SL   x = 57.18, 173.72        M7, both ways            57.7      127.3   92.5
second level (4)     ``BUFx16f`` SL   y = 29.45, 87.19         M6, both ways            57.7      152.8   109.2
tap (8)              ``BUFx24`` SL    x = 28.32, 86.05,        the builder's tree       (model)   187.1   132.5
                                      144.86, 202.58
builder's leaf       ``BUFx16f`` SL   model: 4 a tap, 29 um    five copies at 10 um     (model)   215.4   150.6
===================  ===============  =======================  =======================  ========  ======  ======

Each arrival is at the input of the cell on the next row: the port buffer's input at 4.0 ps, the root's at 54.6 ps, and so on;
the last row's is at the unit-gate copies' clock pins. Four levels of ``BUFx24`` read 222.7 ps at the copies; the smaller
first and second levels, which load the runs less, read 215.4 ps. Three levels with 16 taps read 240.0 ps and two with four taps
218.5 ps on the same model (each level costs a buffer, and fewer taps leave the builder a larger region). The budget takes the
three-level plan with the ``BUFx16f`` levels. The builder's part is a model, not a plan: 4 leaf buffers a tap at a quarter of the
region's half-perimeter on M4/M5, each driving five copies at 10 um. Below the copies the budget takes release 1.4's routed
levels (``runs/closing_1_4.rst``): unit-gate copy 23.5 ps, unit tree 57.8 ps, register-gate copy 28.5 ps at SS (14.6, 39.4 and
17.4 ps at FF).

=============================================  ===========  ===========  ===========  ===========  ===============
main path kind, SS                             tree stage   global       routed       limit        release 1.4,
                                                            route                                  routed
=============================================  ===========  ===========  ===========  ===========  ===============
port and trunk, to the copies' clock pins      238.9        215.4        215.4                     207.0
copy, unit tree and register-gate copy         109.8        109.8        109.8                     109.8
mean arrival                                   348.7        325.2        325.2                     316.7
latest sink at release 1.4's spread above the  377.6        396.8        383.8        350          375.3
mean at the same point                         (+28.9)      (+71.6)      (+58.6)
spread above the mean that the limit leaves    1.3          24.8         24.8
=============================================  ===========  ===========  ===========  ===========  ===============

The tree stage estimates the trunk's runs on M5 (``make trunk-budget BUDGET_TREE_STAGE=1``); from global route on, the estimate
uses the planned runs at the layer RC, which is the budget's own model, so the trunk should not drift between global route and
the routed database beyond the pins' vias and jogs and the coupling that extraction adds. The drift that remains applies to the
tree below the taps: the builder's nets and the unit trees, which the router still routes.

At FF the budget gives a mean of 222.0 ps (150.6 ps to the copies and 71.4 ps below them) and, at release 1.4's spread (+45.1
ps), a latest sink of 267.1 ps: 82.9 ps under the limit. At SS the budget does not leave margin: the trunk alone reaches the
copies 8.4 ps later than release 1.4's routed trunk (207.0 ps with the port), so the mean stands at 325.2 ps, and the insertion
limit is met only if the latest sink stands at most 24.8 ps above the mean, where release 1.4's routed tree stood 58.6 ps above
it. The skew limit of 80 ps then leaves the earliest sink at 270 ps or later. The attempt can meet the target only by a smaller
spread below the taps than release 1.4 had; the trials measure it.

Layers and rules. The runs use M6 and M7 at the default width (0.032 um) and spacing. The width table of both layers allows
0.16 um and wider, which would cut the runs' resistance, but the sign-off's extraction rules (``rcx_patterns.rules``) and the
project's estimate hold one width a layer, so neither would show a wider run as it is; the budget does not count on one. This
avoids two earlier failures. Release 1.1's trunk rule gave the trunk 0.064 um on M4 to M7, which is no width of the M6 and M7
width tables and drew wide wires against narrow vias; the detailed router then left Rect Only markers (the LEF's RECTONLY on M2
to M7) that it cleared by a tenth a pass. The planned runs are straight, of the default width, with no rule for the router to
meet. The fourth attempt held every non-leaf clock net to M6 and M7, several hundred nets down to the unit trees' first level,
whose pins all had to climb through the crowded lower layers; global route did not end. Here only the trunk's 8 nets (23 pins)
take M6 and M7, and their routes are set, not searched.

Buffers. ``trunk::place_at`` puts each buffer with its output pin at the nearest site to its planned place on a row segment,
which the floorplan cut around the macros' halos, and marks it FIRM and dont_touch, with its net dont_touch too. The legaliser
then moves the cells under it. The repair stages after the tree, the hold repair and the ECO stage may neither move nor resize
the trunk's buffers, nor buffer its nets; the balancing walk puts no delay chain on them.

Below the taps. The builder builds below the taps only (``clock_tree_synthesis -clk_nets`` with the taps' nets, the unit-gate
copies' nets and ``pclk``), with release 1.4's unit trees (``CTS_UNIT_TREE = 1``) and its balancing walk (one pass, 24 ps a
cell). The scan chains are stitched after global placement (``flow/scan_stitch.tcl``), by gate net and location, before the
tree exists; the trunk changes no gate net, so the chains' order is the one that stage gives, and a shift path between the
regions of two taps crosses the trunk where its two halves are planned equal.

Designed trunk: what the trials read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials of the sixth attempt (``runs/closing_1_5.rst``, "Sixth attempt") built the plan above with ``CTS_TRUNK=1``. The
builder's own trees on the taps' nets took a root buffer and two or three levels of their own (s6t1), so the flow puts a leaf
buffer at each group of at most six sinks within 30 um of a tap (``CTS_TRUNK_LEAF_SINKS``, ``CTS_TRUNK_LEAF_SPAN``; 74 leaves)
and the builder builds the unit trees and ``pclk`` only. On global-route trial s6g1's database, with the global-route estimate,
the eight taps' inputs read 166.3 to 166.9 ps at SS, 13.8 ps behind the budget, which the pins' vias and jogs account for; the
taps' nets to their leaves, which the router routes, read 58.6 ps on the mean against the model's 34.3 ps, and the copies'
clock pins 259.9 ps on the mean against the budget's 215.4 ps. ``make clock-tree-check CTS_ESTIMATE=global_route`` read 324.6
to 418.7 ps with 94.1 ps of skew at SS and 221.7 to 306.2 ps with 84.4 ps at FF, against targets of 355 ps and 85 ps: missed at
SS. The latest sink took 82.3 ps on its tap's net, which the router had routed with detours, so trial s6g2 routed the taps'
nets to their leaves as combs as well (``CTS_TRUNK_TAP_COMB = 1``: an M6 spine at the tap's height and an M5 tooth to each
leaf). It read 325.0 to 388.2 ps with 63.2 ps of skew at SS and 218.9 to 264.8 ps with 45.8 ps at FF: the skew met, the
insertion missed by 33.2 ps, with the main path kind's mean at 351.7 ps. Its detailed route, run as the attempt's probe, had not ended when this work stopped, so no routed figure of the designed trunk exists. The flow keeps release 1.4's tree
(``CTS_TRUNK = 0``); the designed trunk and the combs stay behind their options.

Seventh attempt: gates at the source (budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six earlier attempts changed the trunk, its layers and the spread below the unit gates, and none changed how many cells the
clock crosses: nine on the main path kind of release 1.6 (port buffer, root, three builder levels, unit-gate copy, 2.31 unit-tree
buffers, register-gate copy), 317.3 ps on the mean at SS. The budgets below are built from the unit costs of
``runs/closing_1_7.rst`` ("The reading"):

- a clock buffer, ``BUFx24``: 22.0 ps plus 0.197 ps/fF of load;
- a unit gate, ``ICGx4``: 18.4 ps plus 1.06 ps/fF; its clock pin is 2.20 fF;
- a wire with a load at its far end: Elmore delay at 18.3 ohm/um and 0.130 fF/um, which gives the routed port net's 26.7 ps;
- a level of a builder's tree across a unit: 32 ps (27 ps cell, 5 ps wire), between the unit trees' 25.6 ps and the lower
  trunk levels' 37.8 ps, since a unit spans about half the die's width.

The candidates:

- (a) Gates at the source. The eleven unit gates on ``clk`` that lead more than one sink (six slots, two lanes, loader, reduce,
  output) are not cloned. They stand together at the mean of their sinks (114.3, 58.3 um, the die's centre), and each drives
  its own builder tree across its unit. The port buffer drives the 148 um wire to one source buffer there, so that the wire's
  far end carries one input and not eleven gates' clock pins (31.6 fF with the root buffer and the local wire, which would take
  the wire from 32.4 ps to 111.6 ps, against the source buffer's 29.2 ps). The source buffer
  drives the gates and a root buffer, whose net takes ``clk``'s other 70 sinks (the ungated registers, the register gates on
  the trunk and the tower-memory gates) and the builder's tree. Two gates stay on every gated path, and with no region
  arriving every unit tree stops.
- (b) The present structure with its latest branches mended: the three unit-gate copies of the reading split so that their
  trees take two buffers, and the trunk leaves above them moved.
- (c) Gates at the port: as (a), but the gates stand beside the port buffer, so that the 148 um wire is gone and each gate
  drives its own wire to its unit's tree.

====================================================  ======================  ======================  ======================
level at SS, main path kind (ps, cell + wire)         (a) mean                (a) latest sink         (c) latest sink
====================================================  ======================  ======================  ======================
port pin to the port buffer                           0 + 4.4                 0 + 4.4                 0 + 4.4
port buffer, wire to the source buffer (148 um)       24.5 + 32.4             24.5 + 32.4             27.8 + 1.0
source buffer (11 gate pins and a root buffer)        28.2 + 1.0              28.2 + 1.0              none
unit gate, wire to its tree's root                    28.6 + 6.1 (56 um)      34.7 + 16.2 (100 um)    54.7 + 83.8 (248 um)
unit tree, four levels                                108.0 + 20.0            108.0 + 20.0            108.0 + 20.0
spread inside a tree: a fifth buffer, routed wire                             12.4 + 10.0             12.4 + 10.0
register-gate copy to the clock pin                   27.2 + 1.1              27.2 + 1.1              27.2 + 1.1
total                                                 281.5                   320.1                   350.4
cells in series                                       8                       8 to 9                  7 to 8
====================================================  ======================  ======================  ======================

The mean gate wire of (a) is the distance from the source point to each unit's sink centroid, weighted by its sinks (56 um);
the latest sink hangs on lane 1's slot 2, whose centroid is 100 um away. With three tree levels, which the builder took for a
die-wide tree of about 200 sinks, (a) reads 249.5 ps on the mean and 288.1 ps at the latest sink. The skew follows from the
balancing walk, which pads every subtree more than 45 ps below the 97th percentile: the earliest sinks stand at about the mean
less 15 ps, so the skew budget is 320.1 less 266.5, 53.6 ps, and 70 ps with the spread of release 1.6's earliest branches.

Candidate (b) keeps 317.3 ps on the mean, since no level changes, and even a tail brought within 30 ps of the mean leaves the
latest sink at 347.3 ps, over the 335 ps that the budget allows. Candidate (c) gains on the mean (261.6 ps) but puts the far
units behind an ``ICGx4`` that drives 248 um of wire (34.6 fF, above the 20 to 40 fF at which release 1.6's gates already read
71.5 ps of output slew), and its latest sink reads 350.4 ps. Only (a) meets the budget's conditions: the latest sink at most
335 ps at SS (15 ps below the limit for the drift from the estimate) and the skew at most 75 ps.

Power of (a), at TT, from the levels of ``runs/closing_1_7.rst`` (mW):

=====================================================  ===========  ===========  ===========
change                                                 full         quarter      idle
=====================================================  ===========  ===========  ===========
release 1.6                                            24.290       10.059       1.718
trunk buffers and trunk delay cells removed            -1.222       -1.222       -1.222
133 unit-gate copies become 11 gates                   -0.296       -0.167       -0.062
source buffer, root buffer and the root net's tree     +0.135       +0.135       +0.135
the unit trees' upper levels at the units' duty        +1.590       +0.716       0
predicted                                              24.497       9.521        0.569
share of full load                                                  38.9%        2.3%
=====================================================  ===========  ===========  ===========

The upper levels of the eleven unit trees cover the regions that the trunk covered, with overlap where units interleave, and
are counted at 1.3 times the trunk's 1.222 mW. They run at the units' duty: 1.0 at full load (an upper bound) and 0.45 at
quarter load, the unit trees' own ratio in release 1.6 (3.645 of 8.111 mW). The 11 gates draw their clock-pin power and their
56 um output wires (9.6 fF) at the units' duty. With the overlap at 1.0 instead of 1.3, full load reads 24.129 mW. Idle and
quarter load stand 12.7 and 6.1 points inside their 15% and 45% limits. The budget's change for the new clock cells is +0.21 mW
of full-load power and -26 um2 of area: 122 fewer ``ICGx4`` copies (-37.3 um2), two ``BUFx24`` (+0.9 um2), the unit trees'
upper levels (+6.2 um2) and the root net's tree (about ten ``BUFx24``, +4.4 um2), with the unit trees' leaf buffers taken as
unchanged in number.

(a) is chosen. Its trial runs with ``CTS_UNIT_SOURCE = 1`` (``flow/cts.tcl``, "gates at the source"). Release 1.4 to 1.6's
routed figures stood below their global-route estimate (``make clock-tree-check CTS_ESTIMATE=global_route``) at SS by 62.6,
49.9 and 47.2 ps of insertion and by 17.9, 13.0 and -0.2 ps of skew, and at FF by 53.5, 50.4 and 39.4 ps and by 17.1, 22.4
and 1.1 ps. The global-route targets take the smallest of these offsets:

====================================  =====================  ====================================================
figure at global route                target                 from
====================================  =====================  ====================================================
insertion of ``clk`` at SS            at most 382 ps         335 ps plus 47.2 ps
skew at SS                            at most 75 ps          75 ps, the skew offset being -0.2 ps at worst
insertion and skew at FF              375 ps and 75 ps       350 ps plus 39.4 ps less 15 ps; skew as at SS
clock-pin slew at TT                  at most 60 ps          the limit, on the estimate
setup at SS, hold at FF (stage)       +97 ps, +14 ps         the floor and the hold margin of the flow
overflow                              none
full-load power, estimate             at most 25.29 mW       release 1.6's estimate of 25.077 mW, plus 0.21 mW
quarter load and idle, estimate       at most 43% and 13%    the limits less two points
====================================  =====================  ====================================================

The offsets were read on a tree whose long wires were the trunk's. Under (a) the same wires lie in the units' upper levels,
on the same layers, which is why the offsets are taken over, but no run has measured them on this structure.

Figures
-------

=====================================  ==========  ===========================  ==========================================
figure                                 limit       value                        run
=====================================  ==========  ===========================  ==========================================
``clk`` arrival at SS, closing run     350 ps      240.2 to 371.3 ps            ``make clock-tree-check``, closing run's
                                                                                final database (``runs/closing.rst``)
``clk`` skew at SS, closing run        80 ps       131.1 ps                     same
``clk`` arrival at FF, closing run     350 ps      165.5 to 260.1 ps            same
``clk`` skew at FF, closing run        80 ps       94.7 ps                      same
clock-pin slew at TT, closing run      60 ps       met                          closing run (``clocks``)
port-register skew, closing run        62.5 ps     73.6 ps at SS, TT and FF     closing run (``clocks``)
                                                   met
``clk`` arrival at SS, built tree      350 ps      275 to 443 ps, skew 169 ps   first pass, clock-tree stage, placement
                                                                                estimate (``runs/clock_tree.rst``)
``clk`` arrival at SS, routed          350 ps      298.7 to 615.2 ps            ``make clock-tree-check``, routed database
                                                                                of the whole sign-off run
``clk`` skew at SS, routed             80 ps       316.5 ps                     same
``clk`` arrival at FF, routed          350 ps      177.2 to 431.4 ps            same
``clk`` skew at FF, routed             80 ps       254.1 ps                     same
``clk`` mean register arrival          none        417 ps SS, 336 ps TT,        whole sign-off run (``clocks``)
                                                   295 ps FF
``pclk`` arrival at SS, routed         not judged  54.2 to 107.0 ps             ``make clock-tree-check``, routed database
clock-pin slew at TT                   60 ps       191.6 ps on 734 of 11,626    whole sign-off run (``clocks``)
                                                   pins
=====================================  ==========  ===========================  ==========================================

None of the ``clk`` limits is met. The latest sinks of the first pass's routed tree were the centroid table's registers behind
register gates that drove up to 48 registers without a tree. Their edges were slow once routed, which the build's estimate on M5
did not show, and the same pins carried the slew failures.

Power grid and bumps
====================

Grid
----

``flow/grid.tcl`` builds one grid for the core and one for the macros. Followpin rails on M1 and M2 feed straps on M5, M6 and M7.
M8 and M9 form the mesh under the bumps and carry power alone, and the M9 straps are the block's supply pins. VDD and VSS
alternate within each layer's pitch.

=====  ==========  ==========  ============  ==========  =======================  ===========================
layer  direction   width (um)  spacing (um)  pitch (um)  straps per net           share of the layer
=====  ==========  ==========  ============  ==========  =======================  ===========================
M1     horizontal  0.018                     0.54        followpins               rails on the row boundaries
M2     horizontal  0.018                     0.54        followpins               rails on the row boundaries
M5     vertical    0.120       0.072         5.4         99, with the macro grid  4.4%
M6     horizontal  0.288       0.096         5.4         22                       10.7%
M7     vertical    0.544       0.288         10.8        21                       10.1%
M8     horizontal  2.000       1.040         6.08        19 VDD, 19 VSS           66%
M9     vertical    2.000       1.040         6.08        37 VDD, 38 VSS           66%
=====  ==========  ==========  ============  ==========  =======================  ===========================

M9 has a sheet resistance of 0.4 ohm a square, so its straps under the bumps set the drop at the memories. M8 and M9 therefore
take the deck's widest metal, 2 um, at a little over its 1 um spacing. The first pass had 1.6 um straps on an 8 um pitch (40% of
the layer). Vias join M1 to M2, M2 to M5, and each layer to the next from M5 up. The via arrays from M6 upwards use cut pitches of
0.078 um (M6 to M7, M7 to M8) and 0.114 um (M8 to M9), since the default arrays break the cut spacing rules. The macros' supply
pins are stripes on M4. Over each macro the macro grid adds M5 straps at a pitch of 2.16 um (0.12 um wide), which the core grid's
M6 straps pick up.

The M9 straps run the height of the core, VDD centred at x = 6.12 + 6.08k and VSS at x = 3.08 + 6.08k, and the M8 straps the
width of the core, VSS centred at y = 3.08 + 6.08k and VDD at y = 6.12 + 6.08k. The positions and the strap counts were read from
the grid that ``runs/ir.rst`` rebuilt on the first pass's routed database. They follow from the core outline alone.

Bump map
--------

``scripts/bump_map.tcl`` (``make bump-map``) places the chip's 40 um bump array over the die and writes the sign-off's feed points
to ``signoff/clu.bumps.toml`` and the name, net, position and pad of every bump to ``build/checks-phys/clu_bumps.csv``. A bump
belongs to the block when its centre lies on the die. VDD takes the bumps whose row and column indices add up to an even number,
so the rails alternate in a checkerboard. Rows are lettered from south to north and columns numbered from west to east.

Each bump is a round pad 16 um across (``BUMP_PAD``). It feeds every M9 strap of its net that crosses the pad, one point a micron
along the strap's centre line inside the pad outline. A single point a bump would leave the thin M9 to spread each bump's current
along one strap.

The array's phase over the die is the top level's. Unless ``BUMP_PHASE`` gives it, the script searches one period of the VDD
lattice (80 um across, 40 um up) in steps of 0.5 um for the phase with the smallest distance from any memory outline to a pad of
either rail, counting only pads that lie wholly on the die. The memories draw the densest current, and those on the south and
north edges lie furthest from a bump row when the rows are centred on the die.

================================  ===========================================================================
quantity                          value
================================  ===========================================================================
pitch, pad                        40 um, 16 um across
phase                             a VDD bump at (8, 14), chosen for a memory reach of 22.2 um
rows                              A, B, C at y = 14, 54 and 94, over the south and north memory rows
columns                           1 to 6 at x = 8, 48, 88, 128, 168 and 208
bumps                             9 VDD and 9 VSS, A1 on VDD
feed points                       293 on VDD, 300 on VSS
================================  ===========================================================================

When the top level gives another phase, ``make bump-map BUMP_PHASE="x y"`` writes the map at that phase, and the static drop is
checked again on it.

Static drop
-----------

The specification limits the static drop to 3% of the supply on each rail at 1.25 times full-load power. The static drop of a
resistive grid fed from fixed sources is proportional to the current drawn, so the limit at full-load power is 3% / 1.25 = 2.4%.
The sign-off judges each rail at the power of the workload's full-load window against 2.4%, with each ``fakeram7_128x64`` counted
at 3 mW and each ``fakeregfile_64x64`` at 2 mW on top of the macros' own Liberty clock energy.

=================================================  ================================  =========================================
quantity                                           value                             source
=================================================  ================================  =========================================
supply                                             0.70 V                            the typical corner
drop allowed at full load                          16.8 mV (2.4%)                    3% / 1.25
power at full load                                 63.49 mW, 42.15 mW of it macros   whole sign-off run (``power``), estimate
current per rail                                   90.7 mA, 10.1 mA a bump on        63.49 mW / 0.70 V over nine bumps
                                                   average
effective resistance allowed, bumps to worst cell  0.185 ohm                         16.8 mV / 90.7 mA
=================================================  ================================  =========================================

The grid and the map were settled in the trials of ``runs/ir.rst``, which rebuilt the grid on the first pass's routed database.
Each ran ``signoff run ... --only ir`` with its own ``--out``.

========================================  =============  ======  ======  =================================  ====================
bump map                                  M8 and M9      VDD %   VSS %   worst place                        run
========================================  =============  ======  ======  =================================  ====================
one point a bump, centred 6 x 3 array     1.6 um, 8 um   2.67    2.43    VDD lane 1 slot 0 bank, VSS        whole sign-off run
                                                                         south-west tower memory            (``ir``)
pads, phase (8, 14)                       1.6 um, 8 um   1.25    1.52    VDD north tower memory, VSS        ``so-ir-b16``
                                                                         lane 1 slot 1 bank
pads, phase (39, 39.5)                    1.6 um, 8 um   3.23    2.93    west tower memories                ``so-ir-w16``
pads, phase (8, 14)                       2 um, 6.08 um  0.93    1.25    lane 0 slot 1 bank                 ``so-ir-after``
pads, phase (79, 39.5)                    2 um, 6.08 um  1.98    1.98    west tower memories                ``so-ir-g1p79395``
========================================  =============  ======  ======  =================================  ====================

The fourth row is the committed grid and map. Its worst point on both rails lies at lane 0's slot 1 bank (96.5, 101.5), 6.5 mV on
VDD and 8.75 mV on VSS. The phase (79, 39.5) um was the worst of the phases tried, which were chosen as the furthest from the
memories by the search's own measure. With a phase above 36.6 um only two bump rows fall on the die, and the 1.6 um straps then
missed the limit. This set the wider straps. At the worst phase found, 0.42% of the 2.4% is left for the drop that the top level
adds in front of the bumps, and at the committed phase 1.47% on VDD and 1.15% on VSS. Phases between those tried were not run. The
figures are estimates, since the macros' power rests on their typical-only views and the stated figures.

Timing budgets
==============

Corners and modes
-----------------

=======  =====================  ==============================================
corner   conditions             sets the limit for
=======  =====================  ==============================================
SS       0.63 V, 100 C          setup, clock insertion and skew
TT       0.70 V, 25 C           power, static drop, clock-pin slew
FF       0.77 V, 0 C            hold, clock insertion and skew
=======  =====================  ==============================================

The sign-off times setup and hold in both modes at all three corners with extracted parasitics. Placement and repair see SS and
FF. The macros have one typical view (0.70 V, 25 C), which is used at every corner.

=====  ========  ==========  =====================  ====================
mode   clock     period      setup uncertainty      hold uncertainty
=====  ========  ==========  =====================  ====================
func   ``clk``   1.25 ns     38 ps                  10 ps
func   ``pclk``  10 ns       300 ps                 10 ps
scan   both      10 ns       300 ps                 10 ps
=====  ========  ==========  =====================  ====================

In ``func`` (``constraints/clu_func.sdc``) ``scan_en`` is held at 0 by case analysis, and in ``scan``
(``constraints/clu_scan.sdc``) at 1, so that only the shift paths through the scan inputs are timed. Both modes derate every cell
and net delay by 5%, late 1.05 and early 0.95. The macros have a typical view only, so their cell delays get twice that margin
(0.90 and 1.10). A register-to-register path on ``clk`` at SS therefore has 1,212 ps after the setup uncertainty, and the late
derate takes about 58 ps of it on a path that uses the whole period.

Ports
-----

Port budgets count from the mean clock arrival at the block's registers. Each input and output delay is referred to the clock pin
of a register whose arrival is nearest that mean. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output sees 10 fF. Minimum
delays are 0 on every port. The internal share is the period less the external budget and the setup uncertainty.

==========================================================  ====  =====  =============  =============
ports                                                       mode  clock  external (ps)  internal (ps)
==========================================================  ====  =====  =============  =============
``tower_valid``, ``tower_data``, ``tower_last``, ``rst_n``  func  clk    600            612
``tower_ready``                                             func  clk    600            612
``cluster_ready``                                           func  clk    500            712
``cluster_valid``, ``cluster_data``, ``cluster_last``       func  clk    500            712
APB inputs and ``presetn``                                  func  pclk   4,000          5,700
``prdata``, ``pready``, ``pslverr``                         func  pclk   4,000          5,700
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``            func  clk    250 (20%)      962
``scan_in[8]``, ``scan_out[8]``                             func  pclk   2,000 (20%)    7,700
every port                                                  scan  own    2,000 (20%)    7,700
==========================================================  ====  =====  =============  =============

The sign-off also holds the spread of clock arrival over the port registers within 5% of the period around the mean (62.5 ps on
``clk`` in ``func``). The whole sign-off run read 90.2 ps at SS, 92.1 ps at TT and 97.0 ps at FF on ``clk``, so this check is
missed, and 33.9 ps at SS on ``pclk``.

Crossings
---------

``clk`` and ``pclk`` are asynchronous. The synchronizers' first stages and the bundle registers taken under the two handshakes are
bounded by ``set_max_delay 1250 -ignore_clock_latency`` in each direction, and their hold checks against the other clock are
removed. This holds in both modes. The whole sign-off run found 62 crossings, every one listed.

Repair margins
--------------

Each repair works to a margin above zero slack and below the electrical limits.

======  ======================================  =========  ==============================  ==================================
check   stages                                  margin     ``flow/config.mk``              parasitics
======  ======================================  =========  ==============================  ==================================
setup   repair after placement, clock-tree      100 ps     ``SETUP_SLACK_MARGIN``          placement, then global-route
        repair, global route, first hold pass                                              estimates
setup   end of global route                     97 ps      ``ROUTE_SETUP_FLOOR``           global-route estimates
setup   ECO                                     5 ps       ``ECO_SETUP_MARGIN``            extracted
hold    clock-tree repair                       14 ps      ``HOLD_SLACK_MARGIN``           placement estimates
hold    global route                            14 ps      ``ROUTE_HOLD_MARGIN``           global-route estimates
hold    ECO                                     2 ps       ``ECO_HOLD_TARGET``             extracted
slew    clock-tree repair, global route         27%        ``REPAIR_SLEW_MARGIN``          placement, then global-route
                                                                                           estimates
cap     clock-tree repair, global route         20%        ``REPAIR_CAP_MARGIN``           as above
wire    clock-tree repair, global route         100 um     ``REPAIR_MAX_WIRE_LENGTH``      Steiner estimate
slew    end of global route                     235 ps     ``ROUTE_SLEW_TARGET``           global-route estimates with
                                                                                           ``flow/route_rc.tcl``
hold    end of global route                     9 ps       ``ROUTE_HOLD_FLOOR``            global-route estimates
======  ======================================  =========  ==============================  ==================================

The setup margin is derived below ("Setup margin"). The ECO stage extracts the routed block, reads the parasitics into both corners and repairs only if either check
misses. It needs only a small margin, since it works on extracted parasitics. Hold repair may use the platform's delay cells
``HB1xp67`` to ``HB4xp67``, which its don't-use list otherwise bars. They are freed for each hold repair and barred again after
it.

Setup margin
~~~~~~~~~~~~

The setup margin covers the target at SS in mode ``func`` (+54.2 ps, release 1.4's routed figure) and the drift of setup
slack from the global-route estimate to the routed block, read on release 1.5's clean run (commit dbf7958) with ``make
setup-drift`` over the 550 endpoints under 150 ps on either side (``runs/closing_1_6.rst``, "Setup drift"). Until release 1.5
it was 40 ps, the loss of the first pass.

=============================================  ========  ========  ========
drift, routed minus estimate (ps)              p90       p99       p99.9
=============================================  ========  ========  ========
every endpoint                                 -82.1     -102.2    -109.6
every startpoint but ``process_parity``        +3.7      -42.4     -51.6
=============================================  ========  ========  ========

The tail is ``process_parity``'s cone, whose two causes are removed at their source: its register is copied by consuming unit
in the RTL (``runs/rtl_freeze.rst``), so that no copy's tree crosses the die, and its loads leave the port-register branch that
launched them 26 ps off the estimate. Global route therefore repairs setup to the target plus the 99th percentile of the drift
outside that cone, 54.2 + 42.4 = 96.6 ps, rounded up to 100 ps (``SETUP_SLACK_MARGIN``); an endpoint that leaves global route
at the margin keeps the target once routed unless it drifts further than 99 in 100, and keeps positive slack up to the 99.9th
percentile (51.6 ps). On release 1.5's tables, every endpoint raised to 100 ps at global route with its own drift gives 58.9 ps
at worst outside the cone, against 33.5 ps at 55 ps and 47.5 ps at 80 ps. The closing rounds end once setup at SS is at or above
96.6 ps rounded up, 97 ps (``ROUTE_SETUP_FLOOR``). The placement and tree stages repair to the same margin, since global route
read release 1.5's tree-repair database 56 ps worse and repairs best from a block already close to it.

The hold repair walks each short path from its launching register towards the endpoint and puts its cell at the first driver
whose moved loads keep ``-setup_margin``, so a pass without one took the launching register first, in front of every load of
the net (``process_parity``'s three hold buffers). Each hold repair now runs a first pass at the setup margin, which refuses any
point that would leave a path under 100 ps at the stage's estimate and moves on towards the endpoint, and then the stage's
own pass, which mends the endpoints that no point of their path could take at that margin, such as the memory inputs whose
paths read 41 to 64 ps at global route after their cells.

Hold margin
~~~~~~~~~~~

Each hold margin covers the drift of hold slack at FF from the estimate on which it is repaired to the routed block, read on
release 1.4's clean run (commit 8040cf4) with ``make hold-drift``: each database in a session with the fast libraries alone,
as the sign-off times one corner at a time, with the cells identical on both sides, over the 8,217 endpoints under 50 ps
routed (``runs/closing_1_5.rst``, "Hold drift").

==================================  ==========================================  ======  ======  =====  =====  ======
margin                              estimate, against                           worst   p99.9   p99    mean   set to
==================================  ==========================================  ======  ======  =====  =====  ======
``ROUTE_HOLD_MARGIN``               global route, routed (ECO plan's            22.47   13.18   8.42   0.63   14 ps
                                    extraction)
``ROUTE_HOLD_FLOOR``                as above                                    22.47   13.18   8.42   0.63   9 ps
``HOLD_SLACK_MARGIN``               placement, routed (same cells)              42.13   33.03   19.29  0.43   14 ps
``ECO_HOLD_TARGET``                 ECO plan's extraction, sign-off's           1.31    n/a     n/a    -0.32  2 ps
==================================  ==========================================  ======  ======  =====  =====  ======

Global route repairs to the 99.9th percentile of its drift, 13.2 ps, rounded up: an endpoint that leaves global route at its
margin stays above zero once routed unless it is one of the eight in 8,217 that drift further. Its closing rounds stop once
hold at FF is at or above the 99th percentile, 8.4 ps, rounded up. The worst drift, 22.5 ps on ``u_control/reduce_active/SI``,
was mostly its data net, which the estimate loaded with 61% more capacitance than the extraction; the few endpoints that
drift that far are left to the ECO plan, whose threshold swaps on extracted parasitics raised release 1.4's routed hold from
+9.9 ps to +18.5 ps. The ECO plan works to the largest difference between its extraction and the sign-off's (1.31 ps) and
the residue of its two-corner session against one corner (0.40 ps, T8), 1.7 ps rounded up. The placement estimate drifts
mostly in clock skew and widely both ways, but its mean is 0.4 ps, so the tree repair works to global route's margin and
global route corrects both tails. Release 1.2's margin of 20 ps rested on one worst endpoint (15.5 ps, mean 0.9 ps) and
padded 9,933 endpoints of release 1.4 at FF, 730 of which need a cell at the SDC's own uncertainty.

Each stage repairs setup, then hold, then setup again. The last setup pass keeps the hold buffers (``-skip_buffer_removal``
and ``-skip_size_down``), since in release 1.2 it removed buffers that the hold pass had just placed and global route ended at
-17.9 ps at FF. A last hold pass that may not cost setup follows it. The timing passes, the legalization and the reroute
after them leave some nets over the slew margin and some endpoints under the hold margin again, so the tree repair then runs
the design repair, a setup pass that keeps the hold buffers and that hold pass once more. Global route then runs closing
rounds, each a setup pass that keeps the hold buffers, the setup-keeping hold pass, and the design repair last, so that it
also repairs the round's own hold buffers and resized drivers, followed by the round's incremental route. With the design
repair first, release 1.3's rounds rerouted nets after their last slew repair and ended global route with pins over 0.32 ns.
The rounds stop once the rerouted block has no pin over the slew target (``ROUTE_SLEW_TARGET``, below), hold at FF at or
above 9 ps (``ROUTE_HOLD_FLOOR``) and setup met, or after ten rounds
(``ROUTE_CLOSING_ROUNDS``), when the stage prints that it is not closed. Each stage prints its worst setup and hold and the
count of endpoints under the hold margin at its end, and global route after each round.

Slew, capacitance and wire length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's clean run routed 278 pins over the 0.32 ns slew limit at SS. On the same pins, the routed slew (the ECO plan's
extraction, equal to the sign-off's at SS) read 0.95 to 1.36 times the global-route figure, 1.20 in the median and 1.30 at the
95th percentile; the highest ratios were the gate copies' enables on a shared ``OR2x2`` and a few ``OR3x1`` nets. Global route
therefore repairs to 0.32 ns / 1.36 = 235 ps, a slew margin of 27%. The worst routed capacitance used 65% of its pin's limit
(14.9 of 23.0 fF), so a capacitance margin of 20% costs little and keeps a routed overshoot of the same size clear.

The maximum wire length follows from the signal layers' RC at SS (the platform's layer figures) and the same 235 ps. Of M2 to
M7, M2 has the highest product of resistance and capacitance: 46.2 ohm/um by 0.185 fF/um, 8.53e-3 ps/um2. A wire of length L
driven by a repeater of the smallest size that repair inserts (``BUFx2``, whose output transition at SS rises by 7.08 ps/fF)
reaches its far end with a transition of about

    7.08 ps/fF x 0.185 fF/um x L + 0.9 x 8.53e-3 ps/um2 x L^2,

the first term the driver charging the wire, the second the distributed line's own 10-to-90% rise. The sum reaches 235 ps at
L = 109.5 um; the flow uses 100 um.

The limit measures the longest path from the driver to any one load along the net's Steiner tree, built from the pins'
placed positions (the resizer's ``maxLoadWireLength`` of the buffered net in ``repair_design``). It measures neither the
global or detailed route nor the net's total wire. A net with many loads in a row, or one that global route detours round
crowded tracks, can carry far more wire than its limit sees. In release 1.3's clean run the nets behind the 11 pins over the
limit were of that kind:

==============================  ===============  =====  ===============  =================  ============  ===========
net (``u_centroid_table/``)     driver           loads  farthest load    half-perimeter     global route  routed
==============================  ===============  =====  ===============  =================  ============  ===========
``_03961_``                     ``BUFx4f``       10     72.1 um          74.9 um            234.8 um      174.6 um
``_04886_``                     ``BUFx3``        10     74.4 um          76.1 um            199.5 um      145.4 um
``_02731_``                     ``BUFx2``        5      42.5 um          44.1 um            228.0 um      163.4 um
==============================  ===============  =====  ===============  =================  ============  ===========

The farthest load is the Manhattan distance from the driver (the Steiner path is at least that and, for loads in a row, about
that), global route is its reported length and routed the sign-off layout's. Each net's Steiner path stayed under 100 um, so
the length limit did not split them; their slew is repaired by the slew margin on global-route parasitics, and only if that
repair runs after the last change to the net's route (below).

Global-route estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rc-correlation`` reads a run's ``global_route.odb`` with global-route estimates and its final database with the
sign-off's extracted SPEF, each at SS in a session of its own, and compares every signal net with over 40 um of routed wire
(``scripts/rc_correlation.tcl``, ``scripts/rc_correlation.py``). On release 1.3's clean run (commit cdefb40) that is 3,227 nets.
The platform's R and C per micron are the values that the estimate uses. The extracted values per routed micron are a least-
squares fit of each net's extracted resistance and capacitance on its routed length by layer and its vias by cut layer; the
resistance fits to 0.02% (median), the capacitance to about 6%, since coupling depends on the neighbours.

R in ohm/um and C in fF/um, release 1.3's clean run:

=====  ==========  ==========  ============  ============  ==========  ==========
layer  platform R  platform C  extracted R   extracted C   own R       own C
=====  ==========  ==========  ============  ============  ==========  ==========
M2          46.23      0.1845         29.70        0.1545       40.72      0.1773
M3          36.33      0.1540         31.29        0.1265       38.99      0.1509
M4          20.31      0.1894         18.02        0.1725       24.33      0.2214
M5          19.30      0.1716         18.98        0.1562       19.36      0.2009
M6          11.86      0.1761         11.86        0.1664       12.49      0.1881
M7          12.53      0.1470         12.50        0.1718       11.59      0.2108
=====  ==========  ==========  ============  ============  ==========  ==========

The layer values differ from the extraction by more than a few percent: the platform's resistance is 56% high on M2 and 16%
high on M3, and its capacitance 6 to 22% high on M2 to M6 and 14% low on M7. Yet the extracted net capacitance is 11% above the
estimate in the median. The estimate has no capacitance at vias and pin access, which the extraction finds (0.10 to 0.12 fF a
via on V4 and V5 in the same fit), and the estimate's own wire reads 0.911 of the global-route length that ``report_wire_length`` gives. A median
ratio above one on every layer but M2 is a bias, not spread.

The project's values (``flow/route_rc.tcl``, written by ``make rc-correlation RC_WRITE=1``) are therefore fitted per
global-route micron: each net's extracted capacitance and resistance on its global-route length by layer (the resistance with
the global-route via count as a further term), weighted so that the relative error counts, centred on the median, and divided
by the estimate's 0.911. They take in the via and pin-access capacitance that the estimate cannot hold, so they stand above
the extraction's per-micron figures on M4 to M7. Vias take the extraction's resistance by cut layer. The global-route stage
sources the file after the platform's and uses it for every ``estimate_parasitics -global_routing``; the other stages keep the
platform's figures with placement estimates.

Extracted over estimated net capacitance, and routed over estimated slew on the pins that routed over 200 ps at SS,
median / worst, by the layer that carries most of each net, release 1.3's clean run:

=====  =====  ============  ============  =====  ============  ============
layer  nets   C platform    C own         pins   slew platf.   slew own
=====  =====  ============  ============  =====  ============  ============
M2       107   0.97 / 1.40   0.98 / 1.44     11   0.94 / 0.94   0.92 / 0.93
M3       532   1.05 / 1.53   1.02 / 1.52    136   1.16 / 1.39   1.12 / 1.33
M4      1242   1.10 / 1.45   1.00 / 1.36    569   1.16 / 1.46   1.08 / 1.34
M5       380   1.15 / 1.42   1.02 / 1.31    257   1.19 / 1.38   1.09 / 1.29
M6       866   1.10 / 1.48   1.01 / 1.37    377   1.17 / 1.37   1.10 / 1.28
M7       100   1.19 / 1.75   0.96 / 1.24     58   1.23 / 1.54   0.99 / 1.22
all     3227   1.11 / 1.75   1.00 / 1.52   1408   1.17 / 1.54   1.08 / 1.34
=====  =====  ============  ============  =====  ============  ============

With the project's values the net capacitance is centred (median 1.00), and of the 1,408 pins that routed over 200 ps the
routed slew reads at most 1.34 times the estimate, where the platform's values left 1.54. The fit and this reading are of the
same run. On release 1.2's clean run (commit c71879c), which the fit did not use, with its detailed-route database and the ECO
plan's extraction (the same rules): net capacitance median 1.11 with the platform's values and 1.01 with the project's; of its
3,385 pins over 200 ps, slew ratio median 1.15 and worst 1.53 with the platform's values, 1.06 and 1.35 with the project's.

The slew target at global route is 0.32 ns over the worst ratio left, 1.35: 237 ps, taken as 235 ps
(``ROUTE_SLEW_TARGET``), which the slew margin of 27% (233.6 ps) meets. With the platform's values the same reading would
have asked for 208 ps. The estimate still reads short nets high: in a separate reading of the same files, nets under 5 um of
routed wire carry 0.57 of the estimated capacitance once extracted with the platform's values and 0.59 with the project's. On
paths of short nets global route therefore reads setup low and hold high; the hold margin above covers the latter.

On release 1.4's clean run (commit 8040cf4), whose global route used the project's values and which the fit did not use, the
same reading over 3,206 nets gave net capacitance median 1.11 with the platform's values and 1.01 with the project's; of its
922 pins over 200 ps, slew ratio median 1.19 and worst 1.64 with the platform's values, 1.12 and 1.57 with the project's
(``runs/closing_1_4.rst``). The worst ratio, 1.57, is on four pins of one net that read 132 ps at global route and 208 ps
routed; every other pin is at or under 1.36. Of the 692 pins that read over 200 ps at global route the worst ratio is 1.25,
and of the 233 over 220 ps 1.21, so no pin reached 0.32 ns.
The target rests on the worst ratio of two runs, and a third gave a higher one on low-slew pins: the margin is not proven for
a net that leaves global route near 235 ps with that net's ratio.

The copies of one clock gate share its enable. Where ``flow/cts.tcl`` makes the copies, the enable's driver takes the
strongest size of its own cell and threshold flavour that repair may use, up to a drive of 6 (``GATE_ENABLE_MAX_SIZE``; an
``OR2x2`` becomes an ``OR2x6``), so that the enable's span has a strong driver before any estimate is read. A ``BUFx6f`` at
the centre of each set of copies was tried first (trial t8, ``runs/closing_1_3.rst``) and cost the centroid table's gate
enables 180 ps of setup at global route.

Margins reached
---------------

==============  =================  =================
mode, corner    setup slack (ps)   hold slack (ps)
==============  =================  =================
func, SS        -32.3              -48.1
func, TT        +191.6             -43.0
func, FF        +250.0             -69.4
scan, SS        +715.2             -48.1
scan, TT        +863.8             -43.0
scan, FF        +940.9             -69.4
==============  =================  =================

All figures are from the whole sign-off run, before the ECO stage, whose hold repair on extracted parasitics has not run on that
database. The setup miss at SS is four endpoints of the centroid table from ``u_control/process_parity``. Hold misses on 464
endpoints at FF, the worst of them into the centroid table, and the worst at SS is ``scan_in[4]`` into the reducer. None of the 15
worst setup paths at SS passes through a macro, and every path that does is an estimate.

Area and power
==============

Release 1.4 placed 94,717 cells with 13,524.4 um2 of cell area, 2,357.2 um2 of it in 9,108 buffers and 10,847 delay cells, and
drew 24.361 mW of standard-cell power at full load at TT. The causes are read in ``runs/closing_1_5.rst`` ("Area and power
recovery: the reading"). Two groups carry most of the area that does not serve the clock: synthesis's buffer chains (5,301
cells, 428.3 um2, 1.085 mW) and hold cells (10,916, 1,155 um2, 0.511 mW), nine tenths of which pad endpoints that meet hold
without them at the SDC's own uncertainty.

Recovery plan
-------------

============================  ==================================================================================================
cause                         change
============================  ==================================================================================================
ABC's ``buffer -c`` chains    the placement stage removes synthesis's buffers before placing, and the repair stage builds each
                              high-fanout net's tree again by location (``repair_design``, then setup repair)
hold margin of habit          each hold margin from the drift that release 1.4's databases measure ("Hold margin", below), once
                              the flow reads hold at FF as the sign-off does
SLVT cells with slack         the ECO plan moves logic cells whose outputs keep ample setup slack at SS from SLVT to LVT, in
                              passes from 400 ps down to 150 ps, each undone if it costs worst setup or hold slack
============================  ==================================================================================================

The hold cells stay where the resizer puts them. Of the 10,916, 52 lie on paths within 100 ps of the setup limit and none within
50 ps, so their position costs setup on few paths; the one at ``older_hit``'s output pads the bank's write data, and with the
chain gone its paths are judged afresh. The scan order stays as it is: it already follows the register-gate nets and location,
and the crossings that pad hops come from the tree stage's gate copies, which split a gate's registers after stitching.

Targets
-------

The targets are set before the first trial, from the reading's figures.

Hold cells. Without its hold cells, release 1.4's global-route database has 1,786 endpoints under 10 ps at FF and 5,057 under
16 ps, so about 3,970 under a margin of 14 ps, against 9,933 under 20 ps. The 14 ps is the 99.9th percentile of release
1.4's hold drift at FF from global route to the routed block (13.2 ps, ``runs/closing_1_5.rst``) rounded up; it is set in the
flow once the flow reads hold at FF as the sign-off does (``doc/design_review.rst``, T8). At release 1.4's 1.10 cells an endpoint
that is 4,360 cells, about 445 um2. Global route's own rounds add cells after each reroute (618 of release 1.4's functional
hold cells), so the target allows 6,000 hold cells.

Buffers and delay cells. Removing synthesis's 5,324 buffers takes 427.6 um2 away, and the trees built again in their place are
taken at about a third to a half of that, 150 to 250 um2. With the hold cells at 445 um2 the sum is 2,357.2 - 427.6 + 250 -
(1,155 - 445) = 1,470 um2 at most; the target is 1,600 um2, stricter than a cut of a quarter (1,770 um2).

Power. The cells removed carry 4.4% of full-load power (synthesis's buffers, 1.063 mW) and 1.3% (three fifths of the hold
cells' 0.511 mW). The trees that replace the chains switch the same nets with fewer, better-placed buffers, taken at 40% of the
chains' power (1.7%). The net share of the removed cells is 3.9%, so full-load power must be at most 24.361 x (1 - 0.039) = 23.41
mW. Threshold recovery comes on top of that: leakage is 0.386 mW at TT, 89% of it in SLVT cells.

Quarter load. The same cells carry 0.303 mW (synthesis's buffers) and 0.135 mW (hold cells) of the 10.322 mW quarter-load power
(``make power-split SPLIT_TEST=quarter``), since they switch with the data. The removal then takes 0.182 mW and 0.081 mW off
quarter load, against 0.638 mW and 0.307 mW off full load, so the ratio rises from 42.4% to (10.322 - 0.263) / (24.361 - 0.945)
= 43.0%, under the limit of 45%. Idle load, 1.899 mW, loses almost nothing, so its ratio rises from 7.8% to about 8.1%.

SLVT share. Of synthesis's buffers, 4,461 are SLVT, and the hold cells are RVT. With the chains' trees all taken as SLVT (2,000
cells) the share is (20,960 - 4,461 + 2,000) / (94,717 - 5,324 - 6,560 + 2,000) = 21.8% before the ECO's threshold passes,
which lower it.

=============================================  ====================  =========================================================
figure                                         release 1.4           target of the clean run
=============================================  ====================  =========================================================
hold cells                                     10,916                at most 6,000
buffers and delay cells                        2,357.2 um2           at most 1,600 um2
cell area                                      13,524.4 um2          below 13,524.4 um2 by at least the cut in buffers and
                                                                     delay cells
full-load standard-cell power, TT              24.361 mW             at most 23.41 mW
quarter-load power, share of full load         42.4%                 at most 45% (predicted 43.0%)
idle power, share of full load                 7.8%                  at most 15% (predicted 8.1%)
setup at SS, func                              +54.2 ps              at least +54.2 ps, no 13-deep chain on the worst paths
setup at SS, scan                              +766.6 ps             met
SLVT share of cells                            22.1%                 at most 22.1%
hold at SS, TT, FF, both modes                 +33.9, +24.3, +16.7   met
=============================================  ====================  =========================================================

Everything else release 1.4 met stays a target: slew and capacitance, IR drop, routing, DRC and LVS, the nine scan chains, the
outputs after reset, the outline and die area, port-register skew and the clock-pin slew. The clock tree is release 1.4's, so
its insertion and skew at SS stay the open row of ``signoff/pending``.

The release 1.5 clean run (commit dbf7958) met the area targets (1,434.4 um2 of buffers and delay cells, 4,561 hold cells,
12,595.6 um2 of cells), the SLVT share (7.8%), quarter and idle load (41.1%, 7.0%), hold and every check that release 1.4 met.
It missed two: full-load power, 23.501 mW against 23.41 mW, since the chains' nets still switch at their drivers, and setup at
SS, +6.4 ps against +54.2 ps, on the ``process_parity`` net's repeaters and three hold buffers at its driver
(``runs/closing_1_5.rst``, "Release 1.5 clean run").

Release 1.6 targets
-------------------

These targets are set before the first trial of release 1.6, from the reading of release 1.5's databases
(``runs/closing_1_6.rst``, "The reading").

Setup. Release 1.5's worst path lost 77.5 ps in the three hold buffers at ``process_parity``'s output and 103 ps of drift from
global route to routing, 26 ps of it skew and 54 ps the wire of the register's repeaters. With twelve copies of the register, none
over 64 loads, and the hold cells kept off paths under the setup margin, the path's hold buffers and most of its repeated wire
go. The setup margin of 100 ps ("Setup margin") predicts 58.9 ps at worst outside the cone on release 1.5's drift. The target is
the plan's own, +54.2 ps at SS in mode ``func``, and setup met in mode ``scan``.

Hold cells near critical paths. No hold cell may sit at the driver of a net with over 64 loads on a path within 100 ps of the
setup limit at SS, routed (``make hold-near-critical``). Release 1.5 had three.

Power. The tree stage's balancing target at the 97th percentile takes the replayed chain cells from 537 to 352 on release 1.5's
tree, 185 cells at 0.83 uW, 0.15 mW at full load. ``process_parity``'s tree drew 1.2 uW, so the copies change power by almost
nothing. Full load is then 23.501 - 0.15 = 23.35 mW before the setup margin's repairs, which may add at most 0.06 mW to meet
the target of 23.41 mW. The balancing chains sit mostly behind the unit gates, so they switch about half as often at quarter
load: the quarter-load share is predicted at (9.659 - 0.075) / 23.35 = 41.0% and idle at 1.645 / 23.35 = 7.0%, against 41.1% and
7.0%.

Area. The twelve copies add twelve scan flops and their toggles, about 6 um2. The chain cells removed take 16 um2 (185
``BUFx2``). The limit is release 1.5's 12,595.6 um2 plus the copies' area as synthesized.

=============================================  ====================  =========================================================
figure                                         release 1.5           target of the clean run
=============================================  ====================  =========================================================
setup at SS, func                              +6.4 ps               at least +54.2 ps
setup at SS, scan                              +986.1 ps             met
hold cell at the driver of a net of over 64    3                     none
loads on a path within 100 ps, SS, routed
full-load standard-cell power, TT              23.501 mW             at most 23.41 mW
quarter-load power, share of full load         41.1%                 at most 45% (predicted 41.0%)
idle power, share of full load                 7.0%                  at most 15% (predicted 7.0%)
buffers and delay cells                        1,434.4 um2           at most 1,600 um2
hold cells                                     4,561                 at most 6,000
cell area                                      12,595.6 um2          at most 12,595.6 um2 plus the copies' area
SLVT share of cells                            7.8%                  at most 22.1%
hold at SS, TT, FF, both modes                 +21.7, +16.6, +5.8    met, with the hold margins of release 1.5
``make clock-tree-check`` at SS                361.7 ps, 69.9 ps     at most 361.7 ps, skew at most 80 ps
=============================================  ====================  =========================================================

Everything else release 1.5 met stays a target: slew and capacitance, IR drop, routing, DRC and LVS, the nine scan chains, the
outputs after reset, the outline and die area, port-register skew and the clock-pin slew.

The release 1.6 clean run (commit 1ad591c) met the setup target (+107.3 ps at SS in mode ``func``, +874.6 ps in mode ``scan``),
kept every hold cell off paths within 100 ps, met the clock (358.4 ps, 75.8 ps of skew), the buffers and delay cells (1,478.1
um2), the hold cells (4,779), the SLVT share (10.9%), the power ratios (41.4%, 7.1%) and every check release 1.5 met. It missed
two: cell area, 12,886.9 um2 against 12,600.6 um2, and full-load power, 24.290 mW against 23.41 mW. Both were read first at
global route, where their causes lie outside the fixes: synthesis mapped the unchanged sharing units 46.5 um2 larger each after
the change to the control unit and the event record, and the tree on the new placement took 62 more gate copies and 55 more
buffers (``runs/closing_1_6.rst``, "Release 1.6 clean run").

The release 1.7 clean run (commit 6658312, gates at the source) met the clock at SS and FF (329.5 ps and 74.4 ps, 241.2 ps and
65.2 ps), cell area (12,605.5 um2) and full-load power (19.290 mW) under release 1.6's figures, the power ratios (38.1%, 3.5%),
the buffers and delay cells (1,234.9 um2), the SLVT share (6.4%) and every check release 1.6 met but one: setup at SS in mode
``func`` read +39.2 ps against +54.2 ps, on the reducer's round trip through the centroid table, which drifted 66 ps from global
route (``runs/closing_1_7.rst``, "Setup at SS").

The release 1.8 clean run (commit 882d305, the status bundle without a reset and global placement stopped at an overflow of 0.2)
met setup at SS in ``func`` at +99.5 ps and kept the clock within both limits at SS and FF (338.6 ps and 79.8 ps, 250.3 ps and
68.5 ps), with full-load power 19.429 mW, cell area 12,621.7 um2 and the SLVT share 10.7% (``runs/closing_1_8.rst``).

Scan
====

Every flop is a scan flop (``SDFHx1`` to ``SDFHx3``), with its scan enable on ``scan_en`` or its buffer tree. ``flow/scan.tcl``
swaps the flops after the grid and taps, and ``flow/scan_stitch.tcl`` stitches the chains after global placement. Chains do not
cross a clock.

=======  ========  =====================  ===============  ================
chain    clock     flops                  input            output
=======  ========  =====================  ===============  ================
0 to 7   ``clk``   1,441 or 1,442 each    ``scan_in[N]``   ``scan_out[N]``
8        ``pclk``  90                     ``scan_in[8]``   ``scan_out[8]``
=======  ========  =====================  ===============  ================

Each scan flop is traced through the clock gates to its clock port. The flops of each clock are grouped by the clock net that
drives them before the tree, since the flops of one branch arrive together and the shift paths between them need no hold buffers.
The groups are ordered by their centres in bands 21.6 um high, and the flops of each group in bands 5.4 um high, running west to
east and back.

Each chain ends on a flop that its clock's reset clears, so that its ``scan_out`` is known after reset in functional mode. Such a
flop is clocked straight from the clock port, and its D input is the reset itself (the core reset for ``clk``, ``presetn`` for
``pclk``) or a gate in which the reset is a single AND term. A synchronizer's first stage never ends a chain, since the crossings
check would fail it. These flops are taken out of the ordered list first, and the rest is cut into chains of equal length. Each
chain then ends on the cleared flop nearest its last flop, and the cleared flops left over join the shortest chains just ahead of
their tails. The chains of one clock therefore differ in length by at most one. The order is written to
``build/flow/scan_chains.tsv``.

The ``scan_out`` ports take the chains' last flops through the buffers that synthesis left on them. The repair stage then puts a
buffer at the pin of every port that switches (``buffer_ports``). ``scan_en`` is held by case analysis in both modes, so repair
lifts it while it builds the port buffer and the buffer tree to the scan enables by slew, capacitance and fanout, and sets it
again afterwards.

The kit's scan flop has only ``QN``, so every link inverts. A chain of even length returns ``scan_in[N]`` at ``scan_out[N]`` after
exactly the chain's length, and a chain of odd length returns its complement. ``make scan-shift`` takes the polarity of each chain
from its length in ``build/flow/scan_chains.tsv``. Shift runs at 10 ns on both clocks with ``scan_en`` high, which also opens
every clock gate.

The grouping by clock branch halved the hold repair after the clock tree in the first pass (``runs/scan.rst``,
``flow/cts_repair.tcl`` at FF with placement parasitics):

=================================  ====================  ====================  ====================
scan order                         hold endpoints        hold buffers          hold left (ps)
=================================  ====================  ====================  ====================
location only                      9,197                 15,439                -93.6
clock branch, then location        4,259                 6,872                 -27.6
=================================  ====================  ====================  ====================

In the first pass ``make scan-shift`` shifted a pattern through all nine chains of the routed netlist
(``FIGURE scan_chains_passed 9 of 9``, whole sign-off run). That pass had no buffer on ``scan_en``, which reached 11,977
scan-enable pins with 578 ns of slew at SS, and six of its chains ended on a flop whose synchronous clear is not the core reset,
so their ``scan_out`` stayed unknown after reset (``make four-state``). The stitch and the repair above answer both, and neither
has been checked on the closing run yet.
