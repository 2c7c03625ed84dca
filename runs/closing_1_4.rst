==========================
Closing run of release 1.4
==========================

Release 1.3's clean run (commit cdefb40) met hold and every other check of the sign-off but ``electrical``: 11 pins over the
0.32 ns slew limit at SS, worst ``u_centroid_table/_10049_/A`` at 0.365 ns, and 3 pins at TT and at FF, all on three
``u_centroid_table`` nets (``_03961_``, ``_04886_``, ``_02731_``). Release 1.4 closes that slew before detailed routing and
takes the fixes into one clean ``make signoff``. The ECO stage keeps its threshold swaps, the tree keeps its structure, and
``clock_tree`` keeps its best of four attempts, with no fifth in this release.

Causes, read on release 1.3
===========================

The global-route estimate against the extraction
------------------------------------------------

``make rc-correlation`` (``scripts/rc_correlation.tcl``, ``scripts/rc_correlation.py``) reads a run's ``global_route.odb`` with
global-route estimates and its final database with the sign-off's SPEF, each at SS in a session of its own, over every signal
net with more than 40 um of routed wire. Its tables for release 1.3's clean run stand in ``doc/physical_plan.rst`` ("Global-route
estimate against extraction"). In short:

- The platform's layer RC, which the estimate uses, differs from the extraction per routed micron by more than a few percent:
  resistance 56% high on M2 and 16% high on M3, capacitance 6 to 22% high on M2 to M6 and 14% low on M7. Vias V2 to V6 carry
  0.02 to 0.12 fF each in the extraction and nothing in the estimate.
- The extracted net capacitance is 1.11 times the estimate in the median (worst 1.75), and the routed slew of the 1,408 pins
  that routed over 200 ps 1.17 times the estimate in the median (worst 1.54). A median above one on every layer but M2 is a bias.
- The project's own values, fitted per global-route micron, centre the net capacitance (median 1.00) and leave a worst slew
  ratio of 1.34. On release 1.2's clean run, which the fit did not use, the same reading gave 1.11 and 1.53 with the platform's
  values and 1.01 and 1.35 with the project's (table below).

``make rc-correlation`` was seen to fail on a bad input: with a database that does not exist it stops in its first session
(``rc_correlation: no database``, exit 2), and ``scripts/rc_correlation.py`` stops on a SPEF with a resistor line of three
fields (``unread resistor line``, exit 1).

Release 1.2's clean run (commit c71879c), detailed-route database with the ECO plan's extraction, own values fitted on release
1.3 (``scripts/rc_correlation.py`` output, ``R`` in ohm/um, ``C`` in fF/um)::

  layer  platform R  platform C  extracted R   extracted C   own R (1.2 fit)  own C (1.2 fit)
  M2          46.23      0.1845         29.71        0.1526       38.06      0.1782
  M3          36.33      0.1540         31.29        0.1280       38.32      0.1502
  M4          20.31      0.1894         18.02        0.1726       22.42      0.2214
  M5          19.30      0.1716         18.99        0.1562       19.04      0.2156
  M6          11.86      0.1761         11.87        0.1688       11.00      0.1865
  M7          12.53      0.1470         12.50        0.1642       10.70      0.2026

  layer  nets   C platform    C own         pins   slew platf.   slew own
  M2       126   0.96 / 1.49   0.97 / 1.53     81   0.97 / 1.13   0.97 / 1.11
  M3       547   1.06 / 1.45   1.01 / 1.45    491   1.15 / 1.47   1.12 / 1.35
  M4      1233   1.11 / 1.46   1.00 / 1.39   1469   1.11 / 1.44   1.02 / 1.31
  M5       302   1.17 / 1.43   1.04 / 1.41    471   1.20 / 1.47   1.08 / 1.32
  M6       795   1.13 / 1.42   1.02 / 1.32    800   1.18 / 1.42   1.08 / 1.31
  M7        61   1.17 / 1.73   0.95 / 1.23     73   1.21 / 1.53   1.01 / 1.20
  all     3064   1.11 / 1.73   1.01 / 1.53   3385   1.15 / 1.53   1.06 / 1.35

The "own" ratio columns use the values fitted on release 1.3 (``flow/route_rc.tcl``); the "own R, C (1.2 fit)" columns are what
the same fit gives on release 1.2's own files: capacitance within 4% of release 1.3's but 7% on M5, resistance 2 to 12% lower. The
target at global route is 0.32 ns over the worst ratio left, 1.35: 237 ps, taken as 235 ps. With the platform's values the
worst ratio, 1.54, would have asked for 208 ps.

The order of the closing rounds
-------------------------------

Release 1.3's global route ran two closing rounds, each the design repair first, then a setup pass, a hold pass, the
legalization and the reroute. The design repair saw the three nets under its 233.6 ps margin, and the passes and the reroute
after it moved them over: at the end of global route their pins read up to 357.6 ps on the platform's estimate (7 pins over
0.32 ns, 59 over 235 ps), and 400.0 ps on the project's (14 over 0.32 ns, 354 over 235 ps).

Why the wire limit left the nets unsplit
----------------------------------------

``repair_design -max_wire_length`` measures the longest driver-to-load path along the net's Steiner tree from the placed pins,
not the routed wire. The three nets' farthest loads lay 72.1, 74.4 and 42.5 um from their drivers, under the 100 um limit,
while global route took 234.8, 199.5 and 228.0 um (detours through the centroid table's crowded area) and the detailed route
174.6, 145.4 and 163.4 um (``doc/physical_plan.rst``, "Slew, capacitance and wire length"). A repeater or a higher layer would
serve a net whose slew is the wire's, such as ``_10049_/A`` behind ``_03961_``; the slew repair does that only if it runs after
the last change to the net's route.

Fixes (commits 7f0bcd9 and 8040cf4)
=====================================

- ``flow/route_rc.tcl``: the project's per-layer R and C for the global-route estimate, written by ``make rc-correlation
  RC_WRITE=1`` from release 1.3's clean run, sourced after the platform's file in the global-route stage only.
- Each closing round at global route runs setup (keeping the hold buffers), then hold (keeping setup), then the design repair
  last, then the legalization and the reroute.
- The rounds repeat until the rerouted block has no pin over 235 ps at SS (``ROUTE_SLEW_TARGET``), hold at FF at or above 16 ps
  (``ROUTE_HOLD_FLOOR``, release 1.2's 15.5 ps worst drift rounded up) and setup met, at most six at commit 7f0bcd9 and ten
  at commit 8040cf4 (``ROUTE_CLOSING_ROUNDS``, below).
  Each round prints its pins over the target, hold, setup and the gcells that its reroute left over capacity (the router's
  ``Global route`` markers, cleared before each reroute).
- Margins unchanged: slew 27% (233.6 ps), capacitance 20%, wire 100 um, hold 20 ps, setup 40 ps.

Trials
======

Each trial ran ``flow/global_route.tcl`` from release 1.3's ``cts_repair.odb`` in a clone of its own at four threads, through
global route and no further. Each was judged in sessions with one corner's libraries (FF for hold, SS for setup, slew and
cells), on global-route parasitics with the platform's values and with the project's (``flow/route_rc.tcl``).

- t10 (release 1.3, after its clean run started): the design repair last in each of two rounds, platform values.
- t11: t10 with rounds repeated until closed on the platform's estimate; it closed in round 4.
- t12: t11 with the project's values; it closed in round 4. Its ``route_rc.tcl`` came from the first version of the fit and
  differs from the committed file by under 0.1% in every value.

================================  =========  ==============  =========  ===========  ======  ======  ========  ================  ================
run at the end of global route    estimate   hold FF (ps),   setup SS   worst slew   pins    pins    markers   buffers (um2)     delay cells (um2)
                                             under 20 ps     (ps)       SS (ps)      >235    >320
================================  =========  ==============  =========  ===========  ======  ======  ========  ================  ================
1.3 clean run                     platform   +18.4, 4        +6.2       357.6        59      7       3 *       8,898 (1,210.9)   10,711 (1,093.2)
1.3 clean run                     own        +10.4, 61       +2.1       400.0        354     14
t10                               platform   +13.4, 1        +41.0      273.1        4       0       1 *       8,882 (1,208.2)   10,621 (1,084.0)
t10                               own        +13.5, 72       +35.2      311.6        275     0
t11                               platform   +17.4, 4        +41.0      233.6        0       0       1 *       8,914 (1,215.4)   10,622 (1,084.1)
t11                               own        +13.8, 72       +35.3      265.3        272     0
t12                               own        +16.0, 7        +43.9      233.5        0       0       1 *       9,062 (1,240.4)   10,927 (1,115.2)
t12                               platform   +17.9, 32       +36.9      235.0        1       0
================================  =========  ==============  =========  ===========  ======  ======  ========  ================  ================

Cells: 94,371 (1.3 clean run), 94,265 (t10), 94,298 (t11), 94,751 (t12); cell area 13,469.9, 13,458.0, 13,465.3 and 13,522.4
um2. Markers (``*``) are the router's ``Global route`` markers in the saved database, gcells over capacity by one track each;
these runs did not yet clear them before each reroute, so the count is that of the last route that left any. The first routes
of all four ended with no overflow. t11 took 33 min and t12 35 min at four threads.

Per round (the flow's own lines, both corners in one session):

=====  ==========================================  ==========================================
round  t11 (platform): pins >235, hold, setup      t12 (own): pins >235, hold, setup
=====  ==========================================  ==========================================
1      67, +9.3 ps, +41.0 ps                       61, -15.7 ps, -23.2 ps
2      4, +13.4 ps, +41.0 ps                       24, +20.0 ps, +4.8 ps
3      17, +20.0 ps, +41.0 ps                      8, +20.0 ps, +44.0 ps
4      0, +17.4 ps, +41.0 ps (closed)              0, +20.0 ps, +44.0 ps (closed)
=====  ==========================================  ==========================================

t12 was taken for the clean run: on the estimate that correlates with the extraction it is the only run with no pin over the
target, and its hold and setup stayed above the floor and the margin. Its cost against t11: 453 cells, 148 buffers (25.0 um2)
and 305 delay cells (31.1 um2) more, 57.1 um2 of cell area (0.4%). Before its rounds, t12's first pass ended at -21.0 ps of hold
with 242 endpoints under the margin and -1.4 ps of setup (t11: +10.8 ps, 13 endpoints, -5.2 ps); its first round brought
them to -15.7 and -23.2 ps and its second to +20.0 and +4.8 ps.

Hold drift with the project's values
------------------------------------

Read after the clean run had started, on release 1.3's databases at FF with the fast libraries alone: over the 3,651 endpoints
under 30 ps routed (``detail_route.odb`` with the ECO plan's extraction, before the ECO's swaps), the drift of hold slack from
global route to routed was at most 14.9 ps with the platform's values (``row_offset[58]``, 39.9 to 25.0 ps; memory inputs 14.0
ps) but 20.2 ps with the project's (``g_tower[1].g_parity[1].u_ram`` ``wd_in[18]``, 29.4 to 9.2 ps; five endpoints over 15.5
ps, all but one memory inputs). The project's values read the memories' data nets slower than they route. The 16 ps floor was
derived from the platform's estimate, so an endpoint that leaves global route at the floor on the project's estimate may read
below zero routed before the ECO.

On t12's database the fast corner's worst hold read +16.0 ps in the judging session (three times) and in one session through
the stage loader, but +20.0 ps in three other sessions with the fast libraries alone and in the flow's session with both
corners (``distance_x[3]`` of lane 1, slot 2: 15.96 and 20.34 ps, the data arrival 4.4 ps apart); with the platform's values
both kinds read +17.9 ps. The sessions differ in thread settings and in their first queries; what moves the estimate was not
found. The trial table gives the judging session's figures, the lower.

The first clean start, stopped
==============================

``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit 7f0bcd9, started at 16:55 UTC in a fresh clone with
``build/`` linked to an empty folder, at the committed ten flow threads and eight sign-off threads (``runs/runs.rst``). Its
``cts_repair.odb`` is byte for byte release 1.3's, from which the trials started. It was stopped at 17:50 UTC, eleven minutes
into detailed routing, once trial t13 (below) had shown that its global route would have closed with one round more.

Global route
------------

At ten threads the first global route differed from t12's at four (6 min 9 s against 4 min 25 s), and the stage took a
different course. It ran all six rounds and ended one short of closed (the flow's own lines, both corners in one session):

=====  ================  ===========  ===========  ==========================
round  pins over 235 ps  hold (ps)    setup (ps)   gcells over capacity
=====  ================  ===========  ===========  ==========================
1      142               +1.9         -44.3        4 (overflow 4)
2      89                +3.8         +0.9         0
3      33                +20.0        +29.6        0
4      14                +20.0        +13.1        0
5      16                +20.0        +13.3        0
6      3                 +20.0        +41.6        0 (NOT CLOSED, last round)
=====  ================  ===========  ===========  ==========================

Its first pass, before the rounds, ended at -8.3 ps of hold with 218 endpoints under the margin and +26.6 ps of setup. Judged
as the trials, on ``global_route.odb`` with the project's values: hold at FF +18.7 ps (2 endpoints under 20 ps, none under
16 ps), setup at SS +41.6 ps, worst slew at SS 287.3 ps at ``u_centroid_table/centroid_x[25]$_SDFFE_PP0P_/SI``, 3 pins over
235 ps (the other two 271.7 ps, the ``QN`` of ``centroid_y[26]`` and its load ``_07173_/A``) and none over 0.32 ns; no
gcell over capacity; 94,714 cells (13,523.5 um2), 9,105 buffers (1,249.3 um2), 10,847 delay cells (1,107.0 um2).

The trials ran at four threads and the clean run at ten, and global route does not give the same result at both, so t12's
closing in four rounds did not carry over. Trials for the flow's last stages before routing should run at the committed
thread count.

Trial t13 ran the same rounds on this start's ``global_route.odb`` (four threads, ``flow/route_rc.tcl``, rounds numbered on
from 7): round 7 closed, with 0 pins over 235 ps, hold +17.1 ps and setup +41.6 ps on the flow's lines. Judged as the others:
hold at FF +17.1 ps (3 endpoints under 20 ps, none under 16 ps), setup at SS +41.6 ps, worst slew 233.5 ps, no pin over 235 ps
or 0.32 ns, no gcell over capacity; 94,717 cells (13,524.3 um2), 9,108 buffers (1,250.1 um2), 10,847 delay cells (1,107.0
um2). The cap on the rounds was raised to ten for the clean run.

The clean run
=============

``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit 8040cf4, started at 17:50 UTC in a fresh clone with
``build/`` linked to an empty folder, at ten flow threads and eight sign-off threads (``runs/runs.rst``). Its stages up to the
tree repair gave the first start's databases again, and its global route repeated the first start's six rounds line for line
and closed in the seventh. That start ended with its machine during the sign-off, and its build folder was lost; the run was
started again from synthesis at 20:55 UTC at the same commit, in a new empty build folder on the replacement machine. The
second start's global route printed the same lines again, from its first pass (setup +26.6 ps, hold -8.3 ps, 218 endpoints
under the margin) through its seven rounds:

=====  ================  ===========  ===========  ==========================
round  pins over 235 ps  hold (ps)    setup (ps)   gcells over capacity
=====  ================  ===========  ===========  ==========================
6      3                 +20.0        +41.6        0
7      0                 +20.0        +41.6        0 (closed)
=====  ================  ===========  ===========  ==========================

Judged as the trials on its ``global_route.odb`` with the project's values: hold at FF +18.7 ps (2 endpoints under 20 ps, none
under 16 ps), setup at SS +41.6 ps, worst slew at SS 233.5 ps (``u_centroid_table/_09338_/A2``), no pin over 235 ps or 0.32
ns, no gcell over capacity; 94,717 cells (13,524.4 um2), 9,108 buffers (1,250.2 um2), 10,847 delay cells (1,107.0 um2). The
stage ran from 18:04 to 18:33 UTC in the first start and from 21:14 to 22:00 UTC in the second. The second start's
``global_route.odb``, judged again the same way, read the same hold (+18.7 ps, 2 endpoints under 20 ps, none under 16 ps),
setup (+41.6 ps), worst slew (233.5 ps at ``_09338_/A2``), buffers and delay cells. Every routed and sign-off figure below
comes from the second start.

Detailed routing reported, pass by pass, 38724, 9857, 9004, 1404, 613, 390, 283, 201, 119, 89, 28, 22, 20, 20 and 0 markers,
the same sequence as the first start at 17:50 UTC; it ran from 22:00 UTC to 00:02 UTC on 2026-12-26.

Hold from global route to sign-off
----------------------------------

======================================================  ==============  ==============
hold at FF (ps)                                         1.3 clean run   1.4 clean run
======================================================  ==============  ==============
global route's end (global-route estimates, FF)         +18.4           +18.7
routed, before the ECO (ECO plan's extraction)          +9.2            +9.9
after the ECO's swaps (ECO plan)                        +18.5           +18.5
sign-off, FF, modes func and scan                       +18.5           +16.7
======================================================  ==============  ==============

At global route, release 1.3's figure is on the platform's RC and release 1.4's on the project's (``flow/route_rc.tcl``), each
the estimate that its flow used. The ECO plan's own lines in this run::

   worst slack max 54.2
   worst slack min 9.9
   hold pass 1: 206 endpoints under 20 ps before, 9 after, 202 cells swapped in all, worst hold 17.4 ps, worst setup 54.2 ps
   hold pass 2: 9 endpoints under 20 ps before, 1 after, 210 cells swapped in all, worst hold 18.5 ps, worst setup 54.2 ps
   worst slack max 54.2
   worst slack min 18.5
   eco plan: 209 master swaps written to build/flow/eco_changes.tcl

The routed block read +9.9 ps of hold before the swaps: positive, and 8.8 ps under its global-route figure on the project's
estimate, within the 15.5 ps of worst drift measured on releases 1.2 and 1.3 (the 20.2 ps that the project's estimate showed on
release 1.3's memory inputs, above, did not occur on this run's worst endpoint). The sign-off's worst hold at FF, +16.7 ps, is
the port path from ``scan_in[4]`` to ``u_reducer/held_sum[243]$_DFFE_PP_/SI`` in both modes, 1.8 ps under the ECO plan's
worst; the plan's session was not read for that path.

Sign-off
--------

``signoff run`` in the clean run printed::

   SIGNOFF FAIL clu (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record
   fail pending/*: nothing fails under the pending row clu:electrical: remove the row                                 (electrical)
   fail views/clu_ff.lib: 511 entries differ from build/views/clu_ff.lib (532 in clu_ss.lib, 515 in clu_tt.lib)       (rebuilt)

``electrical`` failed only on its pending row, which is now removed: no pin is over the slew or capacitance limit at any
corner in either mode. ``rebuilt`` compared release 1.3's views with this run's, which are now committed. ``routing`` passed
on the final database (6 of 6 items) and, in a run of its own (``signoff run signoff/clu.toml --only routing -D
stage=detail_route --out build/signoff-dr -j 4``), on the detailed-route database (6 of 6, 526 s). ``drc`` and ``lvs`` read
the GDS, which the flow streams from the final database only; the ECO's threshold swaps leave the wires unchanged.

The sign-off's own lines for ``electrical`` (the same in modes ``func`` and ``scan``)::

   slew/func/SS: 0 pins over; worst u_event_record/row[204]$_DFFE_PP_/SI 0.2715 ns (at most 0.32)
   slew/func/TT: 0 pins over; worst u_centroid_table/_12564_/A2 0.215 ns (at most 0.32)
   slew/func/FF: 0 pins over; worst u_centroid_table/_08208_/A2 0.2009 ns (at most 0.32)
   capacitance/func/SS: 0 pins over; worst hold3470/Y 11.42 fF (at most 23.04)
   capacitance/func/TT: 0 pins over; worst hold3470/Y 11.46 fF (at most 23.04)
   capacitance/func/FF: 0 pins over; worst hold3470/Y 11.53 fF (at most 23.04)

and for ``slack``, setup (paths into registers and memories) and hold::

   setup/func/SS 0.054196 ns   setup/func/TT 0.31652 ns   setup/func/FF 0.392 ns
   setup/scan/SS 0.76662 ns    setup/scan/TT 0.88327 ns   setup/scan/FF 0.94729 ns
   hold/func/SS 0.033858 ns    hold/func/TT 0.024273 ns   hold/func/FF 0.016721 ns
   hold/scan/SS 0.033858 ns    hold/scan/TT 0.024273 ns   hold/scan/FF 0.016721 ns

=====================================  ==========================  ==========================
figure (sign-off unless named)         release 1.3 clean run       release 1.4 clean run
=====================================  ==========================  ==========================
setup at SS, TT, FF, mode func (ps)    +12.9, +264.2, +366.9       +54.2, +316.5, +392.0
setup at SS, TT, FF, mode scan (ps)    +755.2, +861.4, +920.3      +766.6, +883.3, +947.3
hold at SS, TT, FF, both modes (ps)    +35.7, +27.6, +18.5         +33.9, +24.3, +16.7
slew at SS, TT, FF (``electrical``)    11, 3, 3 pins over;         0, 0, 0 pins over;
                                       worst 0.365 ns at SS        worst 0.272 ns at SS
capacitance (``electrical``)           none over                   none over; worst 11.4 fF
clock-pin slew at TT (``clocks``)      41.4 ps, none over          43.3 ps, none over
port-register skew at SS (``clocks``)  28.1 ps                     19.0 ps
routing markers, final and             0 and 0                     0 and 0
detailed-route database
DRC, LVS                               pass                        pass
IR drop, VDD and VSS                   0.97%, 1.27%                1.02%, 1.27%
``make clock-tree-check``, clk at SS   383.5 ps, skew 93.2 ps      375.3 ps, skew 87.7 ps
``make clock-tree-check``, clk at FF   274.9 ps, skew 72.0 ps      268.9 ps, skew 69.3 ps
``make power-ratio``, quarter, idle    42.3%, 7.8%                 42.4%, 7.8%
``make slvt-share``                    22.2%                       22.1%
``make outline-check``                 aspect 1.980, 62.8%, met    aspect 1.980, 63.0%, met
cells, placed (``placement``)          94,371                      94,717
=====================================  ==========================  ==========================

The worst setup path at SS in mode ``func`` runs from ``g_lane[1].u_lane/g_slot[0].u_share/older_hit`` into the ``wdata_in[16]``
pin of that slot's bank memory (+54.2 ps); release 1.3's worst path, from ``u_control/process_parity`` into a sharing unit's
centroid register, now leads at TT (+316.5 ps). ``output_setup`` in mode ``func`` reads +74.8 ps at SS, +230.6 ps at TT and
+309.9 ps at FF. The worst hold path at every corner is the port path above. ``runs/paths_1_4.rst`` gives the worst setup path
at SS and the worst hold path at FF in each mode from the sign-off's reports. Setup at SS is 41.3 ps above release 1.3's and
above the 40 ps that the stages before routing work to; the closing rounds at global route cost 346 cells and 54.5 um2 of cell
area against release 1.3 (94,717 and 13,524.4 um2 against 94,371 and 13,469.9 um2).

Slew, global route against routed
---------------------------------

Global route ended with no pin over 235 ps at SS on the project's estimate (worst 233.5 ps at ``u_centroid_table/_09338_/A2``),
and the routed block has none over 0.32 ns: its worst pin at SS, the scan input ``u_event_record/row[204]$_DFFE_PP_/SI``, reads
271.5 ps, at most 1.16 times the 235 ps target, inside the worst ratio of 1.35 from which the target was set. The three
centroid-table nets of release 1.3 carry no pin over the limit. ``make rc-correlation`` on this run (below) gives the
estimate's ratios on a run that the fit did not use.

Clocks by level
---------------

``make clock-levels`` on the clean run's final database, with the parasitics of its SS and FF views. Means over the sinks of each
path kind, in ps::

   clock clk, slow
   path                                      sinks     mean      max    port   trunk    unit unit_tree register  delays
   port-trunk-unit-unit_tree-register        10624    316.7    375.3     4.4   202.6    23.5    57.8    28.5    0.04
   port-trunk-unit-unit_tree                   693    311.1    353.0     4.4   214.8    27.0    65.0     0.0    0.54
   port-trunk-unit-unit_tree-unit               18    338.4    351.4     4.4   208.2    75.6    50.3     0.0    0.00
   port-trunk-unit-register                     47    322.0    328.8     4.4   269.2    20.2     0.0    28.2    2.04
   port-trunk-unit                               8    327.1    334.0     4.4   273.8    48.9     0.0     0.0    0.00
   port-trunk                                   40    305.4    307.1     4.4   301.0     0.0     0.0     0.0    0.00
   port-trunk-register                         128    316.7    332.1     4.4   286.0     0.0     0.0    26.3    2.15
   clock pclk, slow
   port-trunk-register                          80     92.2     94.8    12.4    51.8     0.0     0.0    28.1    0.00
   port-trunk                                   10     83.0     83.3    11.8    71.2     0.0     0.0     0.0    0.00
   clock clk, fast
   port-trunk-unit-unit_tree-register        10624    223.8    268.9     2.6   149.8    14.6    39.4    17.4    0.04
   port-trunk-unit-unit_tree                   693    219.9    254.2     2.6   157.1    16.5    43.7     0.0    0.54
   port-trunk-unit-unit_tree-unit               18    236.0    248.4     2.6   155.7    43.9    33.7     0.0    0.00
   port-trunk-unit-register                     47    220.7    228.8     2.6   188.8    12.2     0.0    17.1    2.04
   port-trunk-unit                               8    222.4    229.3     2.6   193.2    26.7     0.0     0.0    0.00
   port-trunk                                   40    217.7    219.3     2.6   215.1     0.0     0.0     0.0    0.00
   port-trunk-register                         128    217.0    229.4     2.6   199.1     0.0     0.0    15.3    2.15
   clock pclk, fast
   port-trunk-register                          80     59.0     61.1     7.4    34.4     0.0     0.0    17.2    0.00
   port-trunk                                   10     53.9     54.2     6.8    47.1     0.0     0.0     0.0    0.00

The main path kind arrives at 316.7 ps at SS (325.5 ps in release 1.3), and the trunk takes 202.6 ps of it against the 170 ps
budget of ``doc/physical_plan.rst`` (211.4 ps in release 1.3). The tree is release 1.2's, built again; the trunk's 8.8 ps less
at SS comes with this run's routing, and its cause was not read further. The skew at SS (87.7 ps, against 93.2 ps in release
1.3 and 82.9 ps in release 1.2) comes from the latest branches, 58.6 ps above the mean.

Quarter-load power, routed
--------------------------

``make power-ratio`` in the clean run (``POWER_UNITS=1``, extracted parasitics of the final database) printed::

   standard-cell power of final.odb at the typical corner, extracted parasitics: idle 7.8% (limit 15%), quarter 42.4% (limit 45%) of full load 24.361 mW, 100.0% of pins annotated: met

The global-route estimate against this run's extraction
-------------------------------------------------------

``make rc-correlation RC_RUN_NAME="release 1.4's clean run"`` on the clean run's ``global_route.odb`` and final database, after
the run; the fit did not use this run (``scripts/rc_correlation.py`` output; the "own R, C" columns are what the fit gives on
this run's files, and the "own" ratio columns use the committed ``flow/route_rc.tcl``)::

   Global-route estimate against the extraction, release 1.4's clean run: 3206 signal nets over 40 um of routed wire.
   The estimate reads 0.912 of the capacitance that the platform values give on the reported global-route lengths (median).
   Extraction fit per routed micron: median relative error of R 0.0002.

   .. table: R in ohm/um and C in fF/um by layer

   =====  ==========  ==========  ============  ============  ==========  ==========
   layer  platform R  platform C  extracted R   extracted C   own R       own C
   =====  ==========  ==========  ============  ============  ==========  ==========
   M2          46.23      0.1845         29.71        0.1500       41.52      0.1785
   M3          36.33      0.1540         31.29        0.1275       39.20      0.1524
   M4          20.31      0.1894         18.02        0.1738       24.14      0.2205
   M5          19.30      0.1716         18.98        0.1552       18.91      0.1992
   M6          11.86      0.1761         11.86        0.1700       12.91      0.1901
   M7          12.53      0.1470         12.50        0.1629       11.90      0.1992
   =====  ==========  ==========  ============  ============  ==========  ==========

   Vias, extracted per cut layer: V1 17.62 ohm -0.061 fF, V2 17.73 ohm 0.029 fF, V3 17.70 ohm 0.047 fF, V4 12.26 ohm 0.122 fF, V5 12.21 ohm 0.097 fF, V6 8.59 ohm 0.063 fF

   .. table: extracted/estimated net capacitance and routed/estimated pin slew (pins over 200 ps routed), median and worst

   =====  =====  ============  ============  =====  ============  ============
   layer  nets   C platform    C own         pins   slew platf.   slew own
   =====  =====  ============  ============  =====  ============  ============
   M2        98   0.96 / 1.43   0.96 / 1.48     11   0.95 / 1.09   0.97 / 1.05
   M3       542   1.05 / 1.57   1.01 / 1.59    148   1.18 / 1.35   1.13 / 1.36
   M4      1228   1.11 / 1.46   1.01 / 1.40    358   1.17 / 1.49   1.10 / 1.33
   M5       379   1.15 / 1.45   1.03 / 1.30    152   1.22 / 1.46   1.13 / 1.35
   M6       857   1.11 / 1.46   1.01 / 1.38    243   1.24 / 1.64   1.16 / 1.57
   M7       102   1.17 / 1.41   0.93 / 1.12     10   1.20 / 1.31   1.00 / 1.04
   all     3206   1.11 / 1.57   1.01 / 1.59    922   1.19 / 1.64   1.12 / 1.57
   =====  =====  ============  ============  =====  ============  ============

   Worst routed/estimated slew ratio 1.572 (own estimate): slew target at global route 200 ps.

The project's values centre the net capacitance again (median 1.01, against 1.11 with the platform's), and this run's fit
lies within 3.4% of the committed values in R on every layer and within 1.1% in C on M2 to M6; on M7 its C is 5.5% lower. The worst slew ratio left is 1.57, above the 1.35 from which the 235 ps target was set: four pins on one net,
``u_centroid_table/_01796_``, read 132 ps estimated and 208 ps routed, and every other pin over 200 ps routed is at or under
1.36. The pins near the target routed at lower ratios: of the 692 pins over 200 ps at global route the worst reads 1.25
(``u_centroid_table/_12551_/B2``, 214.7 to 268.3 ps), and of the 233 over 220 ps 1.21 (the worst routed pin,
``u_event_record/row[204]$_DFFE_PP_/SI``, 224.3 to 271.5 ps), so no pin reached 0.32 ns. On this run's ratio the script's target would be 200 ps; the
235 ps target is kept for release 1.4, and the spread is listed as a weakness of the estimate (``doc/design_review.rst``, E6).

Run figures
-----------

The clean run's ``/usr/bin/time -v`` printed ``Elapsed (wall clock) time (h:mm:ss or m:ss): 4:03:34`` and ``Maximum resident set
size (kbytes): 34080460``, exit status 2 (``make signoff`` fails while any check fails; here ``electrical`` on its pending row,
``rebuilt`` on release 1.3's views and ``make view-check`` on the same views). Global route took 46 min (21:14 to 22:00 UTC)
and detailed routing 2 h 2 min. Its own checks: scan shift 9 of 9, four-state 0 unknown samples, SLVT share 22.1%, outline met,
slot-gate check 11 of 11, power ratio met; clock-tree check missed at SS (375.3 ps, 87.7 ps) and met at FF (268.9 ps, 69.3 ps).
``--record`` wrote ``runs/signoff.csv`` from this run, the views are committed from it, and the layout picture is
``runs/routed.png`` (``scripts/layout_picture.py`` on the clean run's final DEF).
