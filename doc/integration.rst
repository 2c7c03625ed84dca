=======================
clu integration notes
=======================

The chip time-multiplexes crossings over 24 copies of ``clu``, each taking one region every 24 crossings. Every copy is the same
hard block of 230.904 x 116.640 um with ten memory macros, its own ``clk``, ``pclk``, resets, APB port and scan chains, and its
own bumps on a 40 um pitch. The sizes, budgets and margins quoted here are derived in :doc:`physical_plan`.

The block is not signed off. Figures marked "whole sign-off run" come from ``signoff run signoff/clu.toml -D stage=prelim
--record`` on the detailed-route database, recorded in ``runs/signoff.rst``. Pin and bump positions were read from the same
database. Coordinates are in um from the lower left corner of a copy in R0.

Views
=====

``make views`` builds every hand-off view into ``build/views`` from the final stage's database.

==============================  ===========================================================================================
view                            content
==============================  ===========================================================================================
LEF abstract                    outline, signal pins on M4 and M5, supply pins on M9
Liberty, SS, TT and FF          timing model of the block at one corner each, written in a timing session that holds that
                                corner alone, from an SDC without ``set_driving_cell``
SPEF, SS, TT and FF             extracted parasitics of the routed block at each corner
netlist for timing              final netlist without the physical-only cells
netlist for LVS                 final netlist with the physical-only cells that the layout holds
GDS                             the block streamed with the platform's layer map
SDC, ``func`` and ``scan``      constraints of each mode
bump map                        name, net and position of every bump, as ``make bump-map`` writes it
==============================  ===========================================================================================

The timing models are written without a driving cell, so that their input arcs start at the pin and the top level times its own
driver and wire into the pin once. The kit has no layout for ``fakeram7_128x64`` and ``fakeregfile_64x64``, so the GDS holds them
as empty cells and LVS treats them as black boxes. Copies of the LEF, Liberty, SDC and bump map are committed under ``views/``.
GDS, netlists and SPEF are handed over from ``build/views`` and are never committed.

Placing copies
==============

A copy can stand in R0 or MX. R0 is the designed orientation, with the tower stream and ``clk`` on the west edge, the cluster
stream on the east edge and the APB and scan ports on the south edge. MX moves the APB and scan ports to the north edge and keeps
the bump map unchanged, because the bump rows and the checkerboard are symmetric about the block's horizontal centre line. MY and
R180 swap the west and east edges and move every bump to a bump of the other net, so they are not used.

The block's signals use M1 to M7 and its power mesh uses M8 and M9, so no top-level wire crosses a copy. Top-level signals run in
the channels between copies.

On a chip bump array of 40 um in the same checkerboard, each copy must stand so that its bump A1, at (15.452, 18.320) in R0, lands
on a chip VDD bump. Two copies then both keep the checkerboard when their origins differ by whole bump pitches, and the number of
pitches along x plus the number along y is even. Copies cannot abut, since the die is 5.77 pitches wide and 2.92 pitches high.
Copies 240 um apart along x (six pitches) leave 9.096 um between dies. Rows 160 um apart (four pitches) leave 43.36 um, and rows
120 um apart (three pitches) leave 3.36 um but must also be offset by 40 um along x.

Pins
====

Signal pins are 0.084 um deep and 0.024 um wide, on M4 on the west and east edges and on M5 on the south edge. The positions below
are the centres of the pins along their edge. The pins of a bus are not in bit order, since each pin stands next to its logic, and
the LEF gives the position of every pin. A rebuild can move a pin within its edge's stretch (:doc:`physical_plan`, Pins).

=====  ====================  =====  =====  =====================
edge   port                  pins   layer  position
=====  ====================  =====  =====  =====================
west   ``clk``               1      M4     y = 91.884
west   ``rst_n``             1      M4     y = 78.540
west   ``tower_valid``       1      M4     y = 81.324
west   ``tower_ready``       1      M4     y = 81.420
west   ``tower_last``        1      M4     y = 81.612
west   ``tower_data``        32     M4     y = 57.228 to 89.292
east   ``cluster_valid``     1      M4     y = 77.388
east   ``cluster_ready``     1      M4     y = 77.292
east   ``cluster_last``      1      M4     y = 77.484
east   ``cluster_data``      48     M4     y = 54.444 to 82.476
south  ``pclk``              1      M5     x = 53.196
south  ``presetn``           1      M5     x = 56.268
south  ``psel``              1      M5     x = 55.596
south  ``penable``           1      M5     x = 55.980
south  ``pwrite``            1      M5     x = 55.500
south  ``paddr``             8      M5     x = 47.340 to 68.172
south  ``pwdata``            32     M5     x = 47.532 to 59.244
south  ``prdata``            32     M5     x = 55.692 to 69.612
south  ``pready``            1      M5     x = 57.516
south  ``pslverr``           1      M5     x = 57.036
south  ``scan_en``           1      M5     x = 49.068
south  ``scan_in``           9      M5     x = 49.164 to 49.932
south  ``scan_out``          9      M5     x = 70.284 to 71.052
=====  ====================  =====  =====  =====================

The north edge has no signal pin. The supply pins are the M9 straps, 1.6 um wide and running from y = 1.071 to 115.880, 28 for VDD
centred at x = 5.88 + 8k and 29 for VSS centred at x = 3.08 + 8k.

Clock
=====

``clk`` and ``pclk`` each reach the block at one pin, and the block's own tree takes them to every register and memory clock pin.
The top level balances 24 copies by bringing ``clk`` to each copy's pin at the same time, since every copy carries the same tree.
Against the top level's other sinks, a copy's registers see the edge one insertion delay after its pin.

=======  ========================  ==========  ===========  ========================  ===========
corner   ``clk`` arrival           ``clk``     ``clk``      ``pclk`` arrival          ``pclk``
         (ps)                      skew (ps)   mean (ps)    (ps)                      mean (ps)
=======  ========================  ==========  ===========  ========================  ===========
SS       298.7 to 615.2            316.5       417          54.2 to 107.0             84
TT       not measured in the       not         336          not measured in the       64
         whole sign-off run        measured                 whole sign-off run
FF       177.2 to 431.4            254.1       295          35.8 to 68.9              54
=======  ========================  ==========  ===========  ========================  ===========

Arrivals and skew come from ``make clock-tree-check`` on the routed database of the whole sign-off run, over every register and
macro clock pin with extracted parasitics and the 5% late derate. The mean arrivals over the registers come from the whole
sign-off run (``clocks``). The specification holds the ``clk`` insertion delay to 350 ps and its skew to 80 ps at SS and FF, so
that the top level can balance the copies against its own sinks without padding. The routed tree misses both. Until it meets them,
the top level must delay its own sinks on paths to and from the block, or carry the difference in its timing, by up to 265 ps at
SS against the latest sink.

Resets
======

Both resets are synchronous and active low, each on its own clock. Each may be asserted alone, at any time, and a copy's two
resets need not be released together.

===========  ========  ===========================  ==================================================================
reset        clock     minimum length               effect
===========  ========  ===========================  ==================================================================
``rst_n``    ``clk``   16 ``clk`` cycles (20 ns)    registered at the pin, then a two-stage pipeline, resets the core
                                                    and both crossings
``presetn``  ``pclk``  2 ``pclk`` cycles (20 ns)    resets the APB registers directly and both crossings
===========  ========  ===========================  ==================================================================

The minimum lengths come from the specification (:doc:`specification`, Resets). While the logic behind a port is in reset the port
accepts nothing: ``tower_ready``, ``cluster_valid`` and ``pready`` are low. After ``rst_n`` rises, ``tower_ready`` stays low until
the first configuration copy has landed from the APB side. ``rst_n`` must meet the tower stream's budget and ``presetn`` the APB
budget below, so a reset that several copies take from one source is timed to every copy's pin like any other input.

Port budgets
============

Every budget counts from the block's mean register clock arrival at each corner (the mean columns above), not from its clock pin.
An input may arrive up to its budget after that reference edge, and the logic outside may take up to its budget from an output to
the next edge. Minimum delays are 0, so an input may change no earlier than the reference edge, and an output may change as soon
as it. The block's constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each output.

================================================  ====  =====  ===========================
ports                                             mode  clock  external budget, in and out
================================================  ====  =====  ===========================
tower stream and ``rst_n``                        func  clk    600 ps
cluster stream                                    func  clk    500 ps
APB and ``presetn``                               func  pclk   4 ns
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  func  clk    250 ps (20% of the period)
``scan_in[8]``, ``scan_out[8]``                   func  pclk   2 ns (20% of the period)
every port                                        scan  own    2 ns (20% of the period)
================================================  ====  =====  ===========================

``clk`` and ``pclk`` are asynchronous inside the block, and every crossing between them is internal. No port is timed against the
other clock.

Fifty-one ports meet logic without a buffer (whole sign-off run, ``electrical``), among them ``cluster_ready`` and ``paddr``, and
``scan_en`` reaches 11,977 scan-enable pins directly. Their input capacitance in the model is that of the logic behind them, and
``scan_en`` presents the load of all its pins until the block buffers it. Both items are open in ``signoff/pending``.

Power and bumps
===============

A copy draws 63.49 mW at full load at TT, 42.15 mW of it in the memories (whole sign-off run, ``power``), or 90.7 mA per rail at
0.70 V. The 24 copies draw 1.52 W at full load. The memories' share rests on their typical-only views and on the stated 3 mW and 2
mW per macro, so the figures are estimates.

==========  ==========  ==========  ==========  ===========  ===========  ===========
row (y)     1 (15.452)  2 (55.452)  3 (95.452)  4 (135.452)  5 (175.452)  6 (215.452)
==========  ==========  ==========  ==========  ===========  ===========  ===========
C (98.320)  VDD         VSS         VDD         VSS          VDD          VSS
B (58.320)  VSS         VDD         VSS         VDD          VSS          VDD
A (18.320)  VDD         VSS         VDD         VSS          VDD          VSS
==========  ==========  ==========  ==========  ===========  ===========  ===========

The columns are headed by their x coordinate. Bump A1 sets the phase of the map, VDD at an even sum of row and column indices. The
sign-off feeds each bump as one point of 1.6 x 1.6 um on the M9 strap of its net nearest to the bump.

The block's drop limit covers the drop from its bumps to its cells: 2.4% on each rail at full-load power, which is the
specification's 3% at 1.25 times full load. The whole sign-off run read 2.67% on VDD and 2.43% on VSS, both missed, and both
estimates for the reason above. Any drop in front of the bumps, in the package and the bumps themselves, adds to the block's and
falls to the chip's own budget.

Scan
====

Each copy has nine chains, each from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to 7 run on ``clk`` with 1,442 flops each, and
chain 8 runs on ``pclk`` with 90 flops. Shift runs at up to 100 MHz on both clocks with ``scan_en`` high, which also opens every
clock gate, and ``scan_en`` must be low in functional mode. Every chain has an even length, so ``scan_out[N]`` repeats
``scan_in[N]`` with the same polarity after exactly the chain's length. The order of each chain is written by the scan stitch
stage to ``build/flow/scan_chains.tsv``.

Six chains end on a flop whose synchronous clear is not the core reset, so their ``scan_out`` is unknown after a functional reset
until a shift has run (``make four-state``, whole sign-off run). This item is open in ``signoff/pending``.

Memories with typical-only timing
=================================

``fakeram7_128x64`` and ``fakeregfile_64x64`` are the kit's abstract memories. Each has a single Liberty view at 0.70 V and 25 C,
which the flow, the sign-off and the block's timing models use at SS, TT and FF alike.

=============================  ============================================
figure, both macros            value in the single view
=============================  ============================================
clock to read data             218 ps, independent of slew and load
setup and hold of inputs       50 ps each
minimum clock period           157 ps
energy per clock edge          1.345 pJ
=============================  ============================================

The constraints derate the memories' delays by 10% each way (0.90 early, 1.10 late), twice the 5% of every other cell, which
stands in for the missing corners but does not replace them. A slow view would lengthen the read path beyond 240 ps at SS, and a
fast view would shorten it below 196 ps at FF, by amounts that no view states. Every path that starts or ends at a memory pin is
therefore an estimate at SS and FF, and so is every margin that rests on one: the setup and hold slack of such paths, the block's
Liberty arcs that pass through them, the insertion delay at the 16 memory clock pins, and the power and static drop. In the whole
sign-off run none of the 15 worst setup paths at SS and none of the 10 worst hold paths at FF touches a memory, so the worst
slacks reported do not pass through a memory, although views for the real corners could change that.
