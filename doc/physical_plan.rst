=====================
clu physical plan
=====================

``clu`` is implemented as one flat ASAP7 block with a die of 230.904 x 116.640 um. Data flows from west to east. The tower stream
and ``clk`` enter on the west edge, the cluster stream leaves on the east edge, and the APB and scan ports sit on the south edge.
Lane 0 and its macros take the north half of the core and lane 1 the south half. Signals route on M2 to M7, and M8 and M9 carry a
power mesh that is fed from bumps on a 40 um pitch over the block. The implementation uses ``CANDIDATES`` = 3, so the block holds
ten macros: four ``fakeram7_128x64`` tower memories and six ``fakeregfile_64x64`` partial-sum banks.

Figures marked "whole sign-off run" come from ``signoff run signoff/clu.toml -D stage=prelim --record`` on the detailed-route
database, recorded in ``runs/signoff.rst``. Layout coordinates were read from the same database. Coordinates are in um from the
die's lower left corner.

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

The sign-off holds the die to at most 27,200 um2, about 1% above this outline. After placement, repair, the clock tree and routing
the block holds 90,531 cells at 59.3% of the core (whole sign-off run).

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

``clk`` enters at the west edge (y = 91.884, M4) and drives a tree whose sinks lie up to 225 um east. Clock gating is
hierarchical, so that with no region arriving only ``clu_control``, the stream interface, the crossings and the APB registers are
clocked. A register sits behind at most two gates, a unit gate and a register gate.

====================  ==========================================================  ===============================
level                 cells                                                       drives
====================  ==========================================================  ===============================
port buffer           ``BUFx24_ASAP7_75t_SL`` at the ``clk`` pin                  the wire to the tree's root
root and trunk        ``BUFx24`` root, ``BUFx8`` to ``BUFx16f`` trunk, SLVT       unit-gate copies, tower-memory
                                                                                  gates, root register gates,
                                                                                  40 registers
unit gates            loader, lane 0, lane 1, reduce, output, ``ICGx4`` SLVT,     a small tree to register gates,
                      cloned to at most 24 sinks within 48 um each                bank gates and registers
memory gates (16)     one per tower memory, a read and a write gate per bank,     one macro clock pin each
                      ``ICGx4`` SLVT
register gates        inferred by synthesis from the RTL's enables, cloned to     their registers directly
                      at most 16 registers within 24 um, ``ICGx2`` to ``ICGx5``
delay chains          ``BUFx2`` chains, LVT, one in front of each early branch    the early branch
registers             11,622 scan flops, 11,532 on ``clk`` and 90 on ``pclk``
====================  ==========================================================  ===============================

The unit gates and memory gates are written in the RTL as ``clu_clock_gate`` (an RVT ``ICGx2``), and ``flow/cts.tcl`` swaps them
to ``ICGx4`` in the tree's SLVT flavour. Every gate is then cloned: the sinks of its output are halved across their longer side
until each part is small enough, and each part gets a copy of the gate at its centre, with the same clock, enable and test
enable, so all copies gate exactly as the original. A register-gate copy drives its registers without buffers, which keeps the
clock-pin slew low, and a unit-gate copy gets a small tree from the tree builder. ``scan_en`` drives the test enable of every
gate, so all gates are open during shift. ``pclk`` enters on the south edge (x = 53.196, M5).

The tree builder runs with its insertion-delay model and ``-balance_levels``. After the build, ``flow/cts.tcl`` walks the tree
from the port and puts one chain of ``BUFx2`` delay cells in front of the highest cell whose whole subtree arrives more than the
balancing window below the target, or in front of a net's early registers where their siblings are not early. The target is the
99th percentile of all clock-pin arrivals at SS, so that a single late register does not set it. Each chain is as long as the
deficit divided by the delay of one cell, and no chain is stacked on another. The memories' clock pins are balanced in the same
walk, through their gates.

Tree settings
-------------

==============================  ===============================================  ==========================
setting                         value                                            ``flow/config.mk``
==============================  ===============================================  ==========================
clock buffers                   ``BUFx8``, ``BUFx12f``, ``BUFx16f``, SLVT        ``CTS_BUF_LIST``
root buffer                     ``BUFx24``, SLVT                                 ``CTS_ROOT_BUF``
wire estimate during the build  M5                                               ``CTS_CLOCK_LAYER``
builder options                 ``-balance_levels``                              ``CTS_EXTRA_ARGS``
register-gate copies            at most 16 registers within 24 um                ``CTS_DIRECT_SINKS``,
                                                                                 ``CTS_DIRECT_SPAN``
unit-gate copies                at most 24 sinks within 48 um, with a tree       ``CTS_UNIT_SINKS``,
                                                                                 ``CTS_UNIT_SPAN``,
                                                                                 ``CTS_UNIT_TREE``
balancing                       window 45 ps below the 99th percentile at SS,    ``CTS_BALANCE_WINDOW``,
                                24 ps a delay cell                               ``CTS_BALANCE_PERCENTILE``,
                                                                                 ``CTS_DELAY_STEP``
insertion and skew limits       350 ps and 80 ps                                 ``CTS_LATENCY_LIMIT``,
                                                                                 ``CTS_SKEW_LIMIT``
==============================  ===============================================  ==========================

Insertion budget
----------------

The limits are an insertion delay of at most 350 ps and a skew of at most 80 ps over every register and macro clock pin, at SS and
FF with the late derate, so that the top level can balance 24 copies without padding. The clock-pin slew must stay within 60 ps at
TT. The deepest branch runs from the port through the port buffer, the wire to the tree's root, the trunk, a unit-gate copy and
its small tree, and a register-gate copy to the flop. The column "reached" reads the latest path of the closing placement's tree
at SS with placement estimates (``runs/clock_tree.rst``).

=========================================  ===========  ===========
stage                                      plan (ps)    reached (ps)
=========================================  ===========  ===========
port, port buffer and the wire to the root 30           86
trunk on M5 and above                      100          55
unit gate                                  35           26
unit tree to the register gate             60           65
register gate to the flop                  85           28
total                                      310          260 to 360
with the 5% late derate                    325
=========================================  ===========  ===========

The wire from the west pin to the root among the sinks is the largest single item. The register-gate copies cost less than the
plan, and the unit-gate copies' trees about as much, so the deepest branch stands about 35 ps above the plan's 325 ps.

Figures
-------

=====================================  ==========  ===========================  ==========================================
figure                                 limit       value                        run
=====================================  ==========  ===========================  ==========================================
``clk`` arrival at SS, built tree      350 ps      275 to 443 ps, skew 169 ps   clock-tree stage, placement estimate
                                                                                (``runs/clock_tree.rst``)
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

None of the ``clk`` limits is met. The latest sinks of the routed tree are the centroid table's registers behind register gates
that drive up to 48 registers without a tree. Their edges are slow once routed, which the build's estimate on M5 did not show, and
the same pins carry the slew failures.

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
M8     horizontal  1.600       1.200         8.0         14 VDD, 15 VSS           40%
M9     vertical    1.600       1.200         8.0         28 VDD, 29 VSS           40%
=====  ==========  ==========  ============  ==========  =======================  ===========================

Vias join M1 to M2, M2 to M5, and each layer to the next from M5 up. The via arrays from M6 upwards use cut pitches of 0.078 um
(M6 to M7, M7 to M8) and 0.114 um (M8 to M9), since the default arrays break the cut spacing rules. The macros' supply pins are
stripes on M4. Over each macro the macro grid adds M5 straps at a pitch of 2.16 um (0.12 um wide), which the core grid's M6 straps
pick up. The M9 straps run the full height of the die, VDD centred at x = 5.88 + 8k and VSS at x = 3.08 + 8k.

Bump map
--------

``scripts/bump_map.tcl`` (``make bump-map``) lays a 40 um bump grid over the die and writes the map and the sign-off's feed points
(``signoff/clu.bumps.toml``). The grid has as many columns and rows as keep every bump centre a quarter pitch inside the die, and
it is centred on the die. That gives six columns by three rows, spanning 200 x 80 um, with bump A1 at (15.452, 18.320). Rows are A
to C from south to north and columns 1 to 6 from west to east. VDD takes the bumps whose row and column indices add up to an even
number, so the rails alternate in a checkerboard and each has nine bumps. Each bump is modelled as one feed point of 1.6 x 1.6 um
on the M9 strap of its net nearest to the bump centre, at most 3.63 um from it.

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
VDD drop                                           18.7 mV, 2.67%                    whole sign-off run (``ir``)
VSS drop                                           17.0 mV, 2.43%                    whole sign-off run (``ir``)
=================================================  ================================  =========================================

Both rails miss the limit. The worst VDD point lies at lane 1's slot 0 bank (77.3, 15.2), 18.4 um from the nearest VDD bump (A3).
The worst VSS point lies at lane 1's parity 0 tower memory in the south-west corner (9.4, 12.3), 46.4 um from the nearest VSS
bumps (A2 and B1), since the checkerboard gives that corner a VDD bump. By the same proportion, 1.25 times full load gives 3.34%
on VDD against 3%. The figures are estimates, since the macros' power rests on their typical-only views and the stated figures.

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

Scan
====

Every flop is a scan flop (``SDFHx1`` to ``SDFHx3``), with its scan enable on ``scan_en``. ``flow/scan.tcl`` swaps the flops after
the grid and taps, and ``flow/scan_stitch.tcl`` stitches the chains after global placement. Chains do not cross a clock.

=======  ========  ======  ===============  ================
chain    clock     flops   input            output
=======  ========  ======  ===============  ================
0 to 7   ``clk``   1,442   ``scan_in[N]``   ``scan_out[N]``
8        ``pclk``  90      ``scan_in[8]``   ``scan_out[8]``
=======  ========  ======  ===============  ================

Each scan flop is traced through the clock gates to its clock port. The flops of each clock are grouped by the clock net that
drives them before the tree, since the flops of one branch arrive together and the shift paths between them need no hold buffers.
The groups are ordered by their centres in bands 21.6 um high, and the flops of each group in bands 5.4 um high, running west to
east and back. The ordered list is cut into eight equal chains. Each chain ends on a flop with a synchronous reset, so that its
``scan_out`` is known after reset, and never on a synchronizer's first stage, which the crossings check would fail. The order is
written to ``build/flow/scan_chains.tsv``. The ``scan_out`` ports take the chains' last flops through the buffers that synthesis
left on them.

The kit's scan flop has only ``QN``, so every link inverts. Every chain has an even length, so ``scan_out[N]`` repeats
``scan_in[N]`` with the same polarity after exactly the chain's length. Shift runs at 10 ns on both clocks with ``scan_en`` high,
which also opens every clock gate. ``make scan-shift`` shifted a pattern through all nine chains of the routed netlist
(``FIGURE scan_chains_passed 9 of 9``, whole sign-off run).

The grouping by clock branch halved the hold repair after the clock tree (``runs/scan.rst``, ``flow/cts_repair.tcl`` at FF with
placement parasitics):

=================================  ====================  ====================  ====================
scan order                         hold endpoints        hold buffers          hold left (ps)
=================================  ====================  ====================  ====================
location only                      9,197                 15,439                -93.6
clock branch, then location        4,259                 6,872                 -27.6
=================================  ====================  ====================  ====================

Two items stay open in ``signoff/pending``. ``scan_en`` reaches 11,977 scan-enable pins without a buffer tree (578 ns of slew at
SS), and six chains end on a flop whose synchronous clear is not the core reset, so their ``scan_out`` is unknown after reset in
functional mode (``make four-state``).
