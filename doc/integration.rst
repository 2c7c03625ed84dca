=======================
clu integration notes
=======================

The chip time-multiplexes crossings over 24 copies of ``clu``, each taking one region every 24 crossings. Every copy is the same
hard block of 230.904 x 116.640 um with ten memory macros, its own ``clk``, ``pclk``, resets, APB port and scan chains, and its
own bumps on a 40 um pitch. The sizes, budgets and margins quoted here are derived in :doc:`physical_plan`.

The block is signed off at release 1.8: ``signoff run signoff/clu.toml --release`` printed ``SIGNOFF PASS`` at tag ``v1.8``
(``runs/release.rst``). Every figure here is that release's, from its clean run (``runs/closing_1_8.rst``), its sign-off record
(``runs/signoff.csv``) or the views committed from it. Coordinates are in um from the lower left corner of a copy in R0.

Views
=====

``make views`` (``scripts/views.mk``) builds the hand-off views into ``build/views`` from the final stage's database
(``VIEWS_ODB``, ``build/flow/final.odb`` unless named), and ``make signoff`` builds them before the sign-off runs.

==================================  ==============================  ==============================================================
file                                written by                      content
==================================  ==============================  ==============================================================
``clu.lef``                         ``scripts/views_abstract.tcl``  outline, signal pins on M4 and M5, supply pins on M9, M1 to M8
                                                                    obstructed over the whole outline
``clu_lvs.v``                       ``scripts/views_abstract.tcl``  netlist with supply pins and the physical-only cells, for LVS
                                                                    at the top
``clu_ss.lib``, ``_tt``, ``_ff``    ``scripts/views_timing.tcl``    timing model at one corner, on extracted parasitics
``clu_ss.spef``, ``_tt``, ``_ff``   ``scripts/views_timing.tcl``    extracted parasitics of the routed block
``clu_func_ss.sdc`` to              ``scripts/views_timing.tcl``    the block's port constraints of each mode and corner, referred
``clu_scan_ff.sdc``                                                 to its clock ports
``clu_early_ss.tsv``, ``_ff``       ``scripts/views_early.tcl``     early figures of every signal port at one corner, timed flat
                                                                    on the corner's SPEF (Early figures below)
``clu.v``                           copy of ``build/flow/final.v``  netlist without taps, fillers and decaps
``clu.gds``                         copy of the final GDS           the block streamed with the platform's layer map
``clu.bumps.toml``                  copy of                         feed points of every bump pad, with the array's pitch, pad and
                                    ``signoff/clu.bumps.toml``      phase in its header
==================================  ==============================  ==============================================================

The LEF, the three Liberty files, the two early tables and the bump map are committed under ``views/``. The sign-off compares the
LEF, the Liberty files and the bump map with the copies in ``build/views``, and the view check compares the early tables with the
flat block. SDC, SPEF, netlists and GDS are handed over from ``build/views`` and are never committed. The committed LEF has the M9
straps of the release's grid, 2 um wide on a 6.08 um pitch, and the bump map feeds each 16 um pad through the straps under it (Power
and bumps). The kit has no layout for ``fakeram7_128x64`` and ``fakeregfile_64x64``, so the GDS holds them as empty cells and LVS
treats them as black boxes.

Timing models
-------------

Each corner is written in a session that loads that corner alone, since with several corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the top. The session reads the functional SDC without ``set_driving_cell``, since
``write_timing_model`` would count the clock port's driver into every arc, propagates the clocks and extracts the parasitics of its
corner. Input arcs therefore start at the pin, and the top level times its own driver and wire into the pin once.

The models need the following care at the top level:

- The Liberty carries late arcs only. ``write_timing_model`` writes one clock-to-output arc per output and transition, and one
  arc per input and output pair of the APB read logic, each from the latest path. Its only options are ``-scene``,
  ``-library_name`` and ``-cell_name``, and a model written with the fast corner alone holds the fast corner's late delays. The
  hold constraint of each input is the worst hold requirement and can be used as it stands.
- Hold at the top through an output must be timed with the early figures of ``views/clu_early_ss.tsv`` and
  ``views/clu_early_ff.tsv`` (Early figures below), or from the block's flat netlist and SPEF. Timed on the Liberty alone it is
  optimistic by the difference between the late arc and the early figure, given below.
- The models carry no OCV derate and no clock uncertainty. The top level adds its own.
- Each output pin carries the capacitance of the block's net behind it, which the top level sees as load in addition to its own
  wire. In the committed models this is at most 1.4086 fF (``prdata[8]``) at every corner, and 0.0925 fF on
  ``cluster_data[45]``.

Timed on the Liberty alone, a hold check through ``cluster_valid`` is optimistic by the difference between its late arc and its
early figure. At 10 fF the rising arc is 763.3 ps in the SS model and 465.5 ps in the FF model, against rising early figures of
461.9 ps and 284.4 ps with no load, so the Liberty overstates the minimum by up to 301.4 ps at SS and 181.1 ps at FF.

Early figures
-------------

``clu_early_ss.tsv`` and ``clu_early_ff.tsv`` hold the block's early figures at SS and FF, one row per port and figure with the
port, its clock, the figure and its values for a rising and a falling transition at the port, in ps. The figures are timed flat on
the final database with the corner's extracted SPEF, each corner in a session of its own, with both clocks at their ports, zero
port delays, no uncertainty or derate, ``scan_en`` low and no load beyond the block's own output pins. A minimum delay only grows
with load, so an output's figure holds for any load that the top level adds.

=========  ======  ===============================================================================================
figure     port    value
=========  ======  ===============================================================================================
early      output  minimum delay from the rising edge at the clock port to the output
through    output  minimum delay from any input of the same clock to the output, where such a path exists
hold       input   hold requirement against the rising edge at the clock port
=========  ======  ===============================================================================================

A value of ``-`` means that no path of that kind reaches the port with that transition. ``paddr[1:0]`` and ``pwdata[31:16]``
reach no register, and ``pready`` and ``pslverr`` are driven from the APB inputs alone, so their early rows hold no value. The 71
hold rows with values agree with the Liberty's hold constraints within 0.05 ps at both corners. The top level adds its own OCV
derate and hold uncertainty to every figure.

The committed tables give these ranges, each taken over the ports of a row that have a value, with the smaller of an output's
two values and the larger of an input's:

============================================  ================  ================
rows                                          SS (ps)           FF (ps)
============================================  ================  ================
early, ``cluster_valid``                      461.7             284.4
early, every output with a register path      183.3 to 575.5    105.2 to 345.8
through, ``prdata``                           87.8 to 144.0     46.0 to 76.9
hold, every input with a register path        -132.1 to 177.4   -51.4 to 136.6
============================================  ================  ================

Port constraints
----------------

``clu_func_<corner>.sdc`` and ``clu_scan_<corner>.sdc`` restate the block's port delays against its clock ports. Each input delay
is increased and each output delay reduced by the block's mean clock insertion at that corner, which is the mean over the
register clock pins midway between early and late arrival. The insertion is taken with ``scan_en`` low in both modes, since
OpenSTA passes no clock through a clock gate whose test enable is held at 1, and the tree is the same in shift. Clocks, clock
uncertainty, case analysis and the port delays are kept. Internal exceptions, derates, drivers and loads stay with the block.

=======  ==================  ===================
corner   ``clk`` (ps)        ``pclk`` (ps)
=======  ==================  ===================
SS       262.2               69.9
TT       212.8               55.3
FF       187.5               47.9
=======  ==================  ===================

These insertions are those of the release's port SDCs. The spread of the arrivals of ``clk`` is 258.8 to 338.6 ps at SS and 181.8 to
250.3 ps at FF (``make clock-tree-check``), so a top-level tree balanced to the mean sees up to 76 ps of the block's own skew at SS.

View check
----------

``make view-check`` (``scripts/view_check.tcl``) reads the committed LEF and Liberty files back against the flat block at SS, TT
and FF, each corner in its own session, and fails if any corner fails. ``make signoff`` runs it after the sign-off. The LEF must
be a BLOCK of the die's size with every port of the block at the same layer and shapes, supply pins on M9 alone, M1 to M8
obstructed over the whole outline and no obstruction on M9. The model must have one pin per port. On the tower and cluster stream
ports, the setup and hold times of the inputs and the late clock-to-output delays are timed on the model and on the flat block
with this build's SPEF, with the clock at its port, zero port delays, no uncertainty or derate and 10 fF on every output. Each
must agree within 5 ps or 3%, whichever is larger. The flat block's early clock-to-output delays are reported beside the model's
late ones and not judged, since the model has no early arc.

At SS and FF the check also reads the committed early table of the corner, and writes a fresh one from the final database with
``scripts/views_early.tcl`` in a session of its own. It fails if the committed table's first line does not name that script, if a
line is neither a comment nor a row of five tab-separated fields, if a port or figure is listed twice, if a signal port other
than ``clk``, ``pclk`` and ``scan_en`` has no row, if a row names no port of the block or a path that the flat block lacks, or if
a figure differs from the fresh one by more than 5 ps or 3%, whichever is larger. A ``-`` must match an edge without a path.

Placing copies
==============

A copy can stand in R0 or MX. R0 is the designed orientation, with the tower stream and ``clk`` on the west edge, the cluster
stream on the east edge and the APB and scan ports on the south edge. MX moves the APB and scan ports to the north edge. MY and
R180 swap the west and east edges, so they are not used.

The block's signals use M1 to M7 and its power mesh uses M8 and M9, so no top-level wire crosses a copy. Top-level signals run in
the channels between copies.

On a chip bump array of 40 um in the same checkerboard, each copy must stand so that its bump A1, at (8, 14) in the block's own
frame, lands on a chip VDD bump. The map is a checkerboard on the chip's pitch, so every other bump then lands on a bump of its
own net in any orientation. This was checked by placing the 18 bumps of the map in R0, MX, MY and R180. In MX, bump A1 stands at
(8, 102.64) from the copy's lower left corner and the bump rows at y = 22.64, 62.64 and 102.64, so an MX copy's origin stands 8.64
um lower against the chip's bump rows than an R0 copy's. Copies cannot abut, since the die is 5.77 pitches wide and 2.92 pitches
high. The closest placements that keep every bump on its net are:

=====================  ==========================  =============
copies                 step between origins (um)   gap (um)
=====================  ==========================  =============
R0 beside R0           240 along x                 9.096
R0 above R0            160 along y                 43.36
R0 above R0            120 along y, 40 along x     3.36
MX above R0            151.36 along y              34.72
R0 above MX            128.64 along y, 40 along x  12.00
=====================  ==========================  =============

Two MX copies follow the same steps as two R0 copies. In the last row the two copies' APB and scan edges face each other across
the gap.

Pins
====

Signal pins are 0.084 um deep and 0.024 um wide, on M4 on the west and east edges and on M5 on the south edge. The positions below
are the centres of the pins along their edge, read from the committed LEF. The pins of a bus are not in bit order,
since each pin stands next to its logic, and the LEF gives the position of every pin. A rebuild can move a pin within its edge's
stretch (:doc:`physical_plan`, Pins).

=====  ====================  =====  =====  =====================
edge   port                  pins   layer  position
=====  ====================  =====  =====  =====================
west   ``clk``               1      M4     y = 91.884
west   ``rst_n``             1      M4     y = 57.228
west   ``tower_valid``       1      M4     y = 58.284
west   ``tower_ready``       1      M4     y = 58.092
west   ``tower_last``        1      M4     y = 58.188
west   ``tower_data``        32     M4     y = 52.044 to 56.748
east   ``cluster_valid``     1      M4     y = 55.884
east   ``cluster_ready``     1      M4     y = 55.692
east   ``cluster_last``      1      M4     y = 55.596
east   ``cluster_data``      48     M4     y = 33.228 to 63.276
south  ``pclk``              1      M5     x = 47.628
south  ``presetn``           1      M5     x = 51.468
south  ``psel``              1      M5     x = 52.524
south  ``penable``           1      M5     x = 50.988
south  ``pwrite``            1      M5     x = 47.820
south  ``paddr``             8      M5     x = 47.436 to 53.292
south  ``pwdata``            32     M5     x = 47.532 to 54.828
south  ``prdata``            32     M5     x = 48.108 to 53.004
south  ``pready``            1      M5     x = 47.340
south  ``pslverr``           1      M5     x = 49.644
south  ``scan_en``           1      M5     x = 54.924
south  ``scan_in``           9      M5     x = 55.020 to 55.788
south  ``scan_out``          9      M5     x = 70.284 to 71.052
=====  ====================  =====  =====  =====================

The north edge has no signal pin. The supply pins are the M9 straps, 2 um wide on a 6.08 um pitch and running the height of the
core, 37 for VDD centred at x = 6.12 + 6.08k and 38 for VSS centred at x = 3.08 + 6.08k, as the committed LEF gives them.

Clock
=====

``clk`` and ``pclk`` each reach the block at one pin, and the block's own tree takes them to every register and memory clock pin.
The top level balances 24 copies by bringing ``clk`` to each copy's pin at the same time, since every copy carries the same tree.
Against the top level's other sinks, a copy's registers see the edge one insertion delay after its pin.

The figures below come from ``make clock-tree-check`` on the release's routed database, over every register and macro clock pin
with extracted parasitics and the 5% late derate.

=======  ========================  ==========  ========================
corner   ``clk`` arrival (ps)      ``clk``     ``pclk`` arrival (ps)
                                   skew (ps)
=======  ========================  ==========  ========================
SS       258.8 to 338.6            79.8        83.0 to 96.3
FF       181.8 to 250.3            68.5        53.9 to 62.5
=======  ========================  ==========  ========================

The specification holds the ``clk`` insertion delay to 350 ps and its skew to 80 ps at SS and FF, so that the top level can
balance the copies against its own sinks without padding, and the release meets both, its skew at SS by 0.2 ps. The top level balances each copy's ``clk``
pin against its own sinks with the latest sink at 338.6 ps at SS and 250.3 ps at FF. The mean insertion from which the port
budgets count is given under Views (Port constraints). Inside the block, ``clk`` runs from its pin through a port buffer to a
source buffer near the die's centre, and from there through the eleven unit gates to one tree per unit (:doc:`physical_plan`,
Clock structure).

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

After power-up the registers are unknown until ``presetn`` has acted, and a region whose first beat comes before the reset values
have landed may use them. A core released before ``presetn`` is first asserted takes the registers' power-up contents as its first
copy, which no design can tell from programmed values, so ``presetn`` must be asserted at power-up before regions are sent.

Port budgets
============

Every budget counts from the block's mean register clock arrival at each corner (Views, Port constraints), not from its clock pin.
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

Every port that switches meets a buffer at its pin, placed by the repair stage, and ``scan_en`` drives a buffer tree that the same
stage builds. The committed SS model gives ``scan_en`` an input capacitance of 1.2338 fF.

Power and bumps
===============

A copy draws 61.61 mW at full load at TT (sign-off ``power``, ``runs/signoff.csv``), or 88.0 mA per rail at 0.70 V, and the 24
copies draw 1.48 W. The memories' part rests on their typical-only views, so these figures are estimates.

Each copy has 18 bumps of the chip's 40 um array, each a round pad 16 um across, with VDD and VSS in a checkerboard.

=========  =======  ========  ========  =========  =========  =========
row (y)    1 (8)    2 (48)    3 (88)    4 (128)    5 (168)    6 (208)
=========  =======  ========  ========  =========  =========  =========
C (94)     VDD      VSS       VDD       VSS        VDD        VSS
B (54)     VSS      VDD       VSS       VDD        VSS        VDD
A (14)     VDD      VSS       VDD       VSS        VDD        VSS
=========  =======  ========  ========  =========  =========  =========

The columns are headed by their x coordinate. VDD takes the bumps whose row and column indices add up to an even number, and a
bump belongs to the block when its centre lies on the die. ``make bump-map`` chose the array's phase from the memory positions,
which puts the rows over the south and north memory rows (:doc:`physical_plan`, Bump map). The sign-off feeds each pad through
every M9 strap of its net under it, one point a micron along the strap, 293 points on VDD and 300 on VSS. If the chip's array
falls on a copy at another phase, ``make bump-map BUMP_PHASE="x y"`` writes the map for that phase, and the static drop must be
checked again with it.

The block's drop limit covers the drop from its bumps to its cells, 2.4% on each rail at full-load power (:doc:`physical_plan`,
Static drop). With the committed map the release reads 0.92% on VDD and 1.24% on VSS (sign-off ``ir``), so 1.48% and 1.16% of the
limit are left for any drop in front of the bumps, in the package and the bumps themselves, which falls to the chip's own budget.
Other phases of the array were tried only on the first pass's grid (``runs/ir.rst``), where the worst read 1.98% on each rail, so
a copy at another phase needs its own map and a new drop check. The figures are estimates for the reason above.

Scan
====

Each copy has nine chains, each from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to 7 run on ``clk`` and share its 11,544 flops,
1,443 a chain, and chain 8 runs on ``pclk`` with 90 flops. Shift runs at up to 100 MHz on both clocks with ``scan_en``
high, which also opens every clock gate, and ``scan_en`` must be low in functional mode. A chain of even length returns
``scan_in[N]`` at ``scan_out[N]`` after exactly the chain's length, and a chain of odd length returns its complement, since the
kit's scan flop has only an inverting output. The order and length of each chain are written by the scan stitch stage to
``build/flow/scan_chains.tsv``.

Each chain ends on a flop that its clock's reset clears, the core reset on ``clk`` and ``presetn`` on ``pclk``, so every
``scan_out`` is known after a functional reset (``make four-state``).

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
Liberty arcs that pass through them, the insertion delay at the 16 memory clock pins, and the power and static drop. The path of
least setup slack at SS and TT in ``func`` starts at a tower memory's read data, and the path of least hold slack at FF ends at a
tower memory's write data (``runs/paths_1_8.rst``), so both worst slacks rest on the typical-only view.
