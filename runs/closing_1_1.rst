==========================
Closing run of release 1.1
==========================

The closing run of release 1.1 is one ``make signoff`` in a clean clone (``/usr/bin/time -v make signoff``, 8 flow threads, 4
sign-off threads), with ``build/`` a link to an empty folder. It took every change listed here together: the split ECO stage
(``runs/routing_patches.rst``), a clock gate per sharing slot (``runs/rtl_freeze.rst``), the test enables of the gate copies in
the ``scan_en`` tree, hold margins set from measured differences with a second hold repair at global route, a matched delay for
register gates on the trunk, and a double-width rule on the trunk.

Starts
======

The run was started three times in the same folder. The last start reran every stage, so its result is that of one commit.

=====  ========  ================  ===================================================================================
start  commit    stopped in        cause and change
=====  ========  ================  ===================================================================================
1      df97c43   clock-tree        The matched delay put nine delay cells in front of an APB register gate on ``pclk``,
                 repair            against ``clk``'s mean arrival. A probe on the tree database read hold -95.8 ps at FF
                                   on ``u_apb_regs/threshold[14]`` (SI). Fixed in ``0a5642e``, which only ``flow/cts.tcl``
                                   changed, so the run was restarted at the tree stage.
2      0a5642e   clock-tree        Hold repair without ``-allow_setup_violations`` stopped at +0.1 ps against a 27 ps margin
                 repair            (``RSZ-0064``, 1,310 buffers), since a shift path's buffer goes at a flop output that
                                   also feeds logic. ``ffaa3e2`` allows setup cost again with a setup pass after each hold
                                   repair and sets the margin to 17 ps. ``flow/load.tcl`` and ``flow/config.mk`` feed every
                                   stage, so the run restarted from synthesis.
3      ffaa3e2   ran through       the run recorded below
=====  ========  ================  ===================================================================================

While the third start was in detailed routing, ``flow/eco_plan.tcl`` was changed (``17e8987``) and pulled into the clone
before the ECO stage began: the kit's Liberty names no cell footprints, so the planned setup repair with
``repair_timing -match_cell_footprint`` could have resized cells, which the applying session refuses. Setup is now repaired
by faster threshold flavours. The new pass was tried on release 1.0's routed database with a 60 ps target (18 swaps, setup
+45.6 to +63.8 ps, hold unchanged). The ECO stage of this run therefore ran the script of ``17e8987``, and no other stage input
differs between ``ffaa3e2`` and ``17e8987``.

Tree and global route
=====================

Detailed routing was started on these figures. The global-route column of the clock reads a session that loaded the global-route
database, repeated the global route and estimated from it, since the stage's own session reports only the mean by level.

==================================  ======================  ======================  ==========================
figure                              tree repair             global route            release 1.0, global route
==================================  ======================  ======================  ==========================
setup, SS                           +35.7 ps                +6.8 ps                 +41.7 ps
hold, FF                            -4.8 ps                 +15.2 ps                -10.2 ps
hold buffers                        9,087                   442 more                2,593 at tree repair
area (cells and macros)             15,969 um2              16,033 um2              15,484 um2
``clk`` arrival at SS                                       300.8 to 358.8 ps       308 to 391 ps (trial
                                                                                    on its placement)
``clk`` arrival at FF                                       200.1 to 245.0 ps       not read
==================================  ======================  ======================  ==========================

The hold repair after the tree stopped at -5.6 ps (``RSZ-0064``) on shift paths in the centroid table, whose launch and capture
registers hang on different leaves of the tree 79 ps apart at FF. The repair at global route found 420 endpoints under its 17 ps
margin, the worst the ``rst_n`` port path into ``u_control/reset_port`` at -23.7 ps, and mended them all with 442 buffers. Setup
fell from +48.7 ps to +6.8 ps when the incremental route was closed after that repair: the worst path runs from
``g_lane[0].u_lane/quotient[146]``, whose output has 161 ps of slew on 15.9 fF, into the slot-0 sharing unit, whose slot gate
copies arrive early. In release 1.0 setup rose by 4 ps from global route to the routed extraction.

Detailed route
==============

Detailed routing started at 16:46 and did not converge in the time of the session. After each pass the router reported::

   [INFO DRT-0199]   Number of violations = 39698.    0th pass
   [INFO DRT-0199]   Number of violations = 10676.    1st
   [INFO DRT-0199]   Number of violations = 9264.     2nd
   [INFO DRT-0199]   Number of violations = 1882.     3rd
   [INFO DRT-0199]   Number of violations = 1109.     4th
   [INFO DRT-0199]   Number of violations = 847.      5th
   [INFO DRT-0199]   Number of violations = 665.      6th
   [INFO DRT-0199]   Number of violations = 580.      7th
   [INFO DRT-0199]   Number of violations = 498.      8th

Release 1.0's router was at 158 after its 3rd pass and at 0 after its 7th. Here most of what is left is one kind, which release
1.0 never showed::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   Rect Only            0      0      0      0      0    162      0    259      3
   Short                0     34      5     14      0      6      0      0      0
   eolKeepOut           0     63      0      9      0     10      0      3      0

``Rect Only`` fell from 932 after the first pass to 424 after the 6th and 357 after the 8th, about a tenth a pass, and stands only on M4 to M6,
the layers of the clock nets (``MIN_CLK_ROUTING_LAYER`` is M4). The technology LEF gives M2 to M7 the ``LEF58_RECTONLY``
property, so every shape on them must be a rectangle, and the trunk's rule of double width and spacing (``clock_trunk``) is the
only change of this run that widens wires on those layers. The trunk rule is therefore the cause as far as the logs show; the
markers were not read place by place, since the routed database is written only when the router ends. At that rate the router
would need most of its 64 passes, so the run was stopped in its 9th pass and not carried through to the sign-off. Its peak memory was 32.4 GB
in the router.

Nothing after global route was measured: the ECO plan, the final database, the views, the sign-off and the own checks of this
run did not run. The trunk rule is switched off in ``flow/config.mk`` (``CTS_TRUNK_NDR = 0``) for the next run, which leaves the
other changes of this run as they were judged at global route.

Quarter-load power
==================

``make power-ratio POWER_ESTIMATE=1 POWER_UNITS=1`` was run on the tree database of this run (start 2, whose tree equals that of
start 3, since no input of the tree stage or before it differs in content), with parasitics estimated from placement. The table
by unit is grouped below, in mW at TT, beside the routed table of release 1.0. The two columns differ in parasitics as well as in
design, and release 1.0's estimate on its tree database read 46.4% where its routed netlist read 54.4%, so the 42.9% below is not
a sign-off figure and may rise once routed.

==============================  ======  =============================  ======  =============================
group                           1.0     1.0 routed: full, quarter,     1.1     1.1 tree estimate: full,
                                cells   idle                           cells   quarter, idle
==============================  ======  =============================  ======  =============================
sharing units (6)               44,793  7.947, 2.209, 0.162            42,845  7.680, 1.887, 0.149
lane-gate trees (2)             729     6.794, 5.560, 0.076            163     1.536, 1.257, 0.018
slot-gate trees (6)             none                                   544     5.448, 1.935, 0.062
clock gates                     1,578   2.383, 1.378, 0.124            1,547   2.426, 1.259, 0.140
other clock and delay buffers   797     1.802, 1.504, 0.942            433     1.771, 1.527, 1.164
other logic and hold buffers    38,233  4.972, 2.341, 0.410            36,197  4.759, 2.269, 0.410
total                                   23.898, 12.992, 1.714                  23.620, 10.134, 1.943
share of full load                      quarter 54.4%, idle 7.2%               quarter 42.9%, idle 8.2%
==============================  ======  =============================  ======  =============================

The lane gates' trees now carry only the lane's own registers, and the trees behind the slot gates of slots 1 and 2 run at 9%
of their full-load power at quarter load. Slot 0 still runs 91% of its lane's edges at quarter load (``runs/rtl_freeze.rst``),
since nearly every tower with a candidate fills it.

The register-gate copies were weighed against the limit of 16 registers a copy. The same tree stage was run with 32 registers
within 34 um (``CTS_DIRECT_SINKS=32 CTS_DIRECT_SPAN=34`` on the command line) and estimated the same way:

=============================  ================  ================
figure                         16 within 24 um   32 within 34 um
=============================  ================  ================
register-gate copies           1,391             909
clock gates, full load         2.426 mW          2.051 mW
all cells, full load           23.620 mW         22.350 mW
quarter load, idle             42.9%, 8.2%       42.4%, 7.8%
register level, mean at SS     28.2 ps           34.8 ps
latest clock pin at SS         352.2 ps          359.3 ps
=============================  ================  ================

The larger copies save 1.27 mW at full load and half a point at quarter load, but add 6.6 ps to the register level and 7 ps to
the latest arrival, which the insertion limit cannot spare, so the limit stays at 16.

Release 1.1 clean run
=====================

This is the run that release 1.1 is built from: ``/usr/bin/time -v make signoff`` at commit ``29cd0b9`` in a fresh clone, with
``build/`` a link to an empty folder, at the committed thread counts (``NUM_CORES = 8``, ``SIGNOFF_CORES = 4``), started at 21:38
UTC on 2026-12-24. It differs from the third start above by the trunk rule, which is off (``CTS_TRUNK_NDR = 0``), by the planned
setup repair of ``17e8987``, and by the router writing its markers every second pass. An earlier start of the same flow at
``a8c424e`` (``29cd0b9`` differs from it in ``runs/runs.rst`` only) reached detailed routing at 21:07 UTC and ended with its
machine at about 21:15 UTC. Its build folder did not survive, so the run was started again from synthesis; its stages up to global
route had read the same figures as those below.

Stages
------

=================  ========  =========================================================================================
stage              ended     figures from the stage's log (SS setup, FF hold; estimated parasitics)
=================  ========  =========================================================================================
synthesis          21:42
floorplan to scan  21:43
global placement   21:44
detailed place     21:47     setup +29.9 ps, hold -1.2 ps (ideal clocks), 14,286 um2, 55%
clock tree         21:51     tree built; setup and hold not yet repaired
tree repair        21:56     setup +35.7 ps, hold -4.8 ps (``RSZ-0064``), 9,087 hold buffers, 15,969 um2, 61%
global route       22:15     setup +20.4 ps, hold -5.1 ps, 504 more hold buffers, 16,040 um2, 61%, no overflow
=================  ========  =========================================================================================

At global route the repair found 71 slew violations (128 buffers), 287 setup endpoints and then 463 hold endpoints, which took 504
hold buffers. The worst setup path ran from ``u_control/process_parity`` to the enable of a centroid-table gate copy
(``u_centroid_table/_13006__clone1``), +20.4 ps, and the worst hold path from
``g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]`` into the write data of the slot-0 bank, -5.1 ps at FF. Without the trunk rule
the global router left no overflow (M2 at 51.5% of its resources, the busiest layer).

The stage's own report of ``clk`` by level at SS (``scripts/clock_levels.tcl``, parasitics of the global route)::

   path                                      sinks     mean      max    port   trunk    unit unit_tree register  delays
   port-trunk-unit-unit_tree-register        10624    371.4    410.8     5.1   252.6    24.4    59.6    29.7    0.02
   port-trunk-unit-unit_tree                   693    362.9    389.2     5.1   264.2    26.8    66.9     0.0    0.46
   port-trunk-unit-unit_tree-unit               18    392.7    402.7     5.1   258.3    78.2    51.2     0.0    0.00
   port-trunk-unit-register                     47    367.9    377.5     5.1   312.6    20.9     0.0    29.2    2.04
   port-trunk-unit                               8    375.6    376.2     5.1   320.3    50.3     0.0     0.0    0.00
   port-trunk                                   40    332.3    357.6     5.1   327.2     0.0     0.0     0.0    0.40
   port-trunk-register                         128    364.5    386.4     5.1   330.4     0.0     0.0    28.9    2.13

The tree stage's estimate of the same levels put the trunk at 208.1 ps for the main path kind; the global route's parasitics add
44.5 ps to it, with the trunk on ordinary width.

Detailed route of the clean run
-------------------------------

Detailed routing ran from 22:15 to 00:33 UTC and ended with no marker after its 12th pass. The router's count after each pass
(``DRT-0199``)::

   pass   0      1     2     3     4     5     6     7     8     9    10    11    12
   count  35958  8981  7480  852   360   233   170   94    30    24    22    22    0

Passes 0 to 2 took 25 to 36 minutes each. The count was at 30 after the 8th pass, so the run went on. The report written after
the 8th pass (``-drc_report_iter_step 2``) held 13 end-of-line keep-out, 8 metal spacing, 5 short and 4 end-of-line spacing
markers, all between nets of ``u_centroid_table`` near (99, 55) um. No Rect Only marker was written in any pass, where the third
start with the trunk rule had 357 after its 8th. The router's peak memory was 32.2 GB (``DRT-0267``).

ECO and sign-off of the clean run
---------------------------------

The ECO plan (``flow/eco_plan.tcl`` of ``29cd0b9``) read the routed extraction at setup -14.4 ps and hold -15.7 ps, swapped 2,292
cells for hold in three passes and 28 for setup, and ended at setup +19.0 ps and hold -7.6 ps::

   routed slack before repair: setup -14.4 ps, hold -15.7 ps
   hold pass 1: 2015 endpoints under 20 ps before, 345 after, 1960 cells swapped in all, worst hold -7.6 ps, worst setup -36.1 ps
   hold pass 2: 345 endpoints under 20 ps before, 27 after, 2282 cells swapped in all, worst hold -7.6 ps, worst setup -36.1 ps
   hold pass 3: 27 endpoints under 20 ps before, 18 after, 2292 cells swapped in all, worst hold -7.6 ps, worst setup -36.1 ps
   setup pass 1: 14 endpoints under 5 ps, 28 cells swapped in all, worst setup 19.0 ps, worst hold -7.6 ps

``signoff run`` on the final database (``build/signoff``, 4 threads) printed::

   SIGNOFF FAIL clu (not signed off): 24 passed; failed: routing, rebuilt, record; open: slack, clocks, electrical; not
   applicable: frozen, antenna, levels, faults

with these lines for the checks that did not pass (the pending text in brackets left out)::

   fail hold/func/SS: -0.00402 ns (at least 0), scan_in[3] to u_loader/energy[754]$_DFFE_PP_/SI; 1 of 25420 endpoints miss
   fail hold/func/TT: -0.002081 ns (at least 0), scan_in[3] to u_loader/energy[754]$_DFFE_PP_/SI; 1 of 25420 endpoints miss
   fail hold/func/FF: -0.007637 ns (at least 0), g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/QN to
        g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wdata_in[1]; 2 of 25420 endpoints miss, by 0.009608 ns in all
   (the same three in mode scan)
   fail slew/func/TT: 91.618 ps (at most 60), u_control/pass_number[0]$_SDFFE_PN0P_/CLK; 14 of 11622 pins over   (clocks)
   fail slew/func/SS: 645 pins over; worst u_centroid_table/_12997__clone7/SE 0.8072 ns (at most 0.32)           (electrical)
   fail slew/func/TT: 372 pins over; worst u_loader/_2114__clone14/SE 0.8084 ns (at most 0.32)
   fail slew/func/FF: 382 pins over; worst u_loader/_2114__clone14/SE 0.8402 ns (at most 0.32)
   fail rules/Lef58EolKeepOut/M4: 1 ...: VDD and g_lane[1].u_lane/g_slot[2].u_share/_03490_ at 206.824 5.649 um     (routing)
   fail rules/Metal_Spacing/M4: 1 ...: VDD and g_lane[1].u_lane/g_slot[2].u_share/_03490_ at 206.824 5.649 um
   fail cell_area_um2: 13076, recorded as 12520 (within 250)                                                       (record)
   fail wire_length_um: 5.7619e+05, recorded as 6.111e+05 (within 1.22e+04)

Setup was met in both modes at every corner (+19.0 ps func at SS, +690.7 ps scan at SS). ``rebuilt`` and ``record`` compared with
release 1.0's committed views and figures, which this run replaces. ``drc`` and ``lvs`` passed on the final database; ``routing``
found the same two markers on the detailed-route database (``signoff run signoff/clu.toml --only routing -D stage=detail_route``,
its own output folder), where the router's last pass had reported none. The sign-off's routing check runs the router's own
rule check over strips of the die, so the marker stands between the router's last pass and that recheck; its cause was not
traced further. The port-register skew passed (39.5 ps against 62.5 ps), and IR drop at full load read 1.26% against 2.4%.

Reading of the misses, on the final database with the views' parasitics:

- Hold at FF: the slot-0 bank's write clock arrives 69.1 ps after the launch of ``older_sum[0]`` (273.8 against 204.7 ps), since
  the write gate hangs behind a slot-gate copy on another leaf. The ECO plan left the path's two ``SL`` cells (``OA211x2``,
  ``NOR2x1``) alone although their outputs had 191 and 168 ps of setup slack: the plan walked each path's pins in the order the
  timer lists them, from the endpoint back, so that only the launching flop was ever a candidate. The same held for
  ``scan_in[3]`` at SS, a port path.
- Clock-pin slew: the 14 pins are ``u_control``'s registers on ``clknet_2_3_0_clk_regs``, whose leaf buffer
  (``clkbuf_2_3_0_clk_regs``, ``BUFx16f``) stands at (107, 51) um, about 50 um from its sinks at (133 to 142, 68 to 72) um, with
  16.6 fF of wire.
- Test-enable slew: the ``scan_en`` tree's buffers each drive up to 157 gate-copy enables (``load_slew392``, a ``BUFx24`` on
  179 fF, 66 fF of it wire), spread over their unit. The tree was sized on placement estimates, which read at most 249 ps at
  global route in the third start.

ECO rerun
---------

The ECO plan was corrected to walk each path from its launch (``f8fee70``), which changes ``flow/eco_plan.tcl`` only. After the
clean run's ``make signoff`` had ended its stages, its ``build/flow`` and ``build/orfs`` folders were copied to a folder of their
own and ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` was run there at ``f8fee70``, in a fresh clone, from 01:35 UTC.
Only ``eco_plan.hash`` changed, so the rerun started at the ECO plan and reran the ECO, final, views, sign-off and own checks on
the same routed database. The plan now read::

   hold pass 1: 2015 endpoints under 20 ps before, 350 after, 1969 cells swapped in all, worst hold -7.6 ps, worst setup -36.1 ps
   hold pass 2: 350 endpoints under 20 ps before, 23 after, 2303 cells swapped in all, worst hold -6.2 ps, worst setup -36.1 ps
   hold pass 3: 23 endpoints under 20 ps before, 9 after, 2318 cells swapped in all, worst hold -3.1 ps, worst setup -36.1 ps
   hold pass 4: 9 endpoints under 20 ps before, 9 after, 2319 cells swapped in all, worst hold -1.8 ps, worst setup -36.1 ps
   hold pass 5: 9 endpoints under 20 ps before, 9 after, 2320 cells swapped in all, worst hold 0.0 ps, worst setup -36.1 ps
   setup pass 1: 14 endpoints under 5 ps, 28 cells swapped in all, worst setup 19.0 ps, worst hold 0.0 ps
   eco plan: 2340 master swaps written to build/flow/eco_changes.tcl

Its sign-off (``signoff run signoff/clu.toml --out build/signoff -j 4 --record``) printed::

   SIGNOFF FAIL clu (not signed off): 24 passed; failed: routing, slack, rebuilt; open: clocks, electrical; not applicable:
   frozen, antenna, levels, faults, record

``slack`` failed only on its pending row, since nothing failed under it any more (``pending/*: nothing fails under the pending row
clu:slack: remove the row``); the row is removed. The slack figures of its ``report.json``, in ps:

=====  ===========  ==========  ===========  ==========
mode   setup, SS    hold, SS    hold, TT     hold, FF
=====  ===========  ==========  ===========  ==========
func   +19.0        +9.9        +4.5         +0.012
scan   +690.7       +9.9        +4.5         +0.012
=====  ===========  ==========  ===========  ==========

Hold at FF is met with no margin to spare, on the slot-0 bank path above (``runs/paths_1_1.rst``). The worst setup path now starts
at ``g_lane[1].u_lane/quotient[149]``, whose ``SDFHx1_R`` output has 267 ps of slew on 16.8 fF, the same kind of start as the
``quotient[146]`` path of the global route; the swaps held it at +19.0 ps. ``rebuilt`` compared with the views committed before
this run and passed once they were replaced (``make view-check`` on the committed views against this database: 242 port figures
within 5 ps or 3% at SS, TT and FF, and 394 early-table figures within at SS and FF). ``routing``, ``clocks`` and ``electrical``
read as in the clean run, since the swaps touch no wire and no clock cell. ``--record`` wrote ``runs/signoff.csv`` from this run.

The own ``make worst-paths`` report on this database agrees with the sign-off in mode ``func`` (+19.0 ps setup at SS, 0.0 ps hold
at FF) but reads hold -14.0 ps at FF in mode ``scan`` on ``rst_n`` into ``u_control/reset_port``, where the sign-off reads +5.3 ps.
The port's input delay counts from the register clock pin that ``at_mean_arrival`` picks in each session: the report's session,
with one corner loaded, picked a pin at 192.3 ps, and the sign-off's a pin at 211.6 ps (``younger_sum[55]`` of a slot-1 unit).
The report's port paths are therefore not sign-off figures; this weakness of the report is left as it is.

Clocks by level
---------------

``make clock-levels`` on the clean run's final database, with the parasitics of its SS and FF views (the ECO rerun swaps no
clock cell, so its tree is the same). Means over the sinks of each path kind, in ps::

   clock clk, slow
   path                                      sinks     mean      max    port   trunk    unit unit_tree register  delays
   port-trunk-unit-unit_tree-register        10624    340.9    387.5     4.4   227.3    23.4    57.4    28.5    0.02
   port-trunk-unit-unit_tree                   693    332.3    364.3     4.4   237.3    25.6    65.0     0.0    0.46
   port-trunk-unit-unit_tree-unit               18    361.8    379.4     4.4   232.8    75.3    49.2     0.0    0.00
   port-trunk-unit-register                     47    339.3    357.0     4.4   286.8    20.2     0.0    27.9    2.04
   port-trunk-unit                               8    344.4    345.7     4.4   291.1    48.9     0.0     0.0    0.00
   port-trunk                                   40    313.5    337.5     4.4   309.2     0.0     0.0     0.0    0.40
   port-trunk-register                         128    336.9    360.8     4.4   304.9     0.0     0.0    27.6    2.13
   clock pclk, slow
   port-trunk-register                          80     91.9     94.2    12.1    51.8     0.0     0.0    28.0    0.00
   port-trunk                                   10     82.6     82.7    11.7    70.9     0.0     0.0     0.0    0.00
   clock clk, fast
   port-trunk-unit-unit_tree-register        10624    246.1    282.8     2.6   172.3    14.5    39.2    17.4    0.02
   port-trunk-unit-unit_tree                   693    240.0    264.1     2.6   177.9    15.7    43.7     0.0    0.46
   port-trunk-unit-unit_tree-unit               18    257.1    273.8     2.6   177.8    43.7    33.0     0.0    0.00
   port-trunk-unit-register                     47    235.1    245.8     2.6   203.5    12.2     0.0    16.8    2.04
   port-trunk-unit                               8    236.2    238.0     2.6   206.9    26.7     0.0     0.0    0.00
   port-trunk                                   40    223.4    231.7     2.6   220.7     0.0     0.0     0.0    0.40
   port-trunk-register                         128    233.8    245.9     2.6   215.1     0.0     0.0    16.0    2.13
   clock pclk, fast
   port-trunk-register                          80     58.8     60.6     7.3    34.3     0.0     0.0    17.2    0.00
   port-trunk                                   10     53.5     53.6     6.8    46.8     0.0     0.0     0.0    0.00

``make clock-tree-check`` in the clean run printed::

   clock tree at slow: pclk insertion 94.2 ps, skew 11.7 ps over 90 sinks (not judged)
   clock tree at slow: clk insertion 387.5 ps (limit 350), skew 93.1 ps (limit 80) over 11548 sinks, extracted parasitics: missed
   clock tree at fast: pclk insertion 60.6 ps, skew 7.2 ps over 90 sinks (not judged)
   clock tree at fast: clk insertion 282.8 ps (limit 350), skew 74.5 ps (limit 80) over 11548 sinks, extracted parasitics: met

Against the budget of ``doc/physical_plan.rst`` (mean arrival 290 ps at SS), the main path kind arrives at 340.9 ps, and the trunk
(the port buffer, the wire to the root and the builder's buffers down to the unit gates) takes 227.3 ps of it against 170 ps. The
other levels are within theirs: port 4.4 of 5, unit-gate copy 23.4 of 25, unit tree 57.4 of 60, register-gate copy 28.5 of 30.
Release 1.0's routed trunk was 198.3 ps with its own tree; the tree stage of this run estimated 208.1 ps and global route 252.6
ps. The register gates on the trunk, with their matched delays, now arrive 4 ps below the main kind's mean (336.9 against 340.9
ps), where the loader's ``beat_energy`` gate stood 78 ps below it in release 1.0, and the sign-off's port-register skew is 39.5 ps.
The skew at SS (93.1 ps) comes from the spread of the latest branches on top of that trunk: the main kind's latest pin is 46.6 ps
above its mean.

Quarter-load power, routed
--------------------------

``make power-ratio`` in the clean run (``POWER_UNITS=1``, extracted parasitics of the final database) printed::

   standard-cell power of final.odb at the typical corner, extracted parasitics: idle 7.9% (limit 15%), quarter 42.5% (limit 45%)
   of full load 24.079 mW, 100.0% of pins annotated: met

The table by unit (``build/checks-phys/power/units.txt``, its two summary rows left out), grouped as above, beside the tree-stage
estimate of the third start, in mW at TT. A gate's tree is the tree and delay buffers behind its copies::

   group                           cells    tree estimate: full, quarter, idle    routed: full, quarter, idle
   sharing units (6)               43,456   7.680, 1.887, 0.149                   7.742, 1.911, 0.146
   slot-gate trees (6)             571      5.448, 1.935, 0.062                   5.475, 1.946, 0.062
   lane-gate trees (2)             166      1.536, 1.257, 0.018                   1.543, 1.263, 0.018
   clock gates                     1,547    2.426, 1.259, 0.140                   2.405, 1.247, 0.138
   other clock and delay buffers   403      1.771, 1.527, 1.164                   1.700, 1.479, 1.128
   other logic and hold buffers    45,383   4.759, 2.269, 0.410                   5.210, 2.393, 0.407
   total                           91,526   23.620, 10.134, 1.943                 24.075, 10.239, 1.899
   share of full load                       quarter 42.9%, idle 8.2%              quarter 42.5%, idle 7.9%

The routed figure is close to the estimate, where release 1.0 rose from 46.4% to 54.4% between the two; the per-slot gates keep
the trees of slots 1 and 2 at about 9% of their full-load power at quarter load. The slot-0 sharing units still run 61% and 65%
of their full-load power at quarter load. The other logic reads 0.45 mW more at full load than the estimate, whose parasitics
come from placement; it was not split further.

Run figures
-----------

The clean run's ``/usr/bin/time -v`` printed ``Elapsed (wall clock) time (h:mm:ss or m:ss): 4:08:45`` and ``Maximum resident set
size (kbytes): 32942772``, exit status 2 (``make signoff`` fails while any check fails). Its own checks: scan shift 9 of 9, four-state
0 unknown samples, SLVT share 22.7%, outline met, slot-gate check 11 of 11, power ratio met; clock-tree check missed at SS; view
check failed, since it compared release 1.0's committed views with this database. The routed layout picture is
``runs/routed.png`` (``scripts/layout_picture.py`` on the ECO rerun's final DEF).
