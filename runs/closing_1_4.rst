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
and closed in the seventh:

=====  ================  ===========  ===========  ==========================
round  pins over 235 ps  hold (ps)    setup (ps)   gcells over capacity
=====  ================  ===========  ===========  ==========================
6      3                 +20.0        +41.6        0
7      0                 +20.0        +41.6        0 (closed)
=====  ================  ===========  ===========  ==========================

Judged as the trials on its ``global_route.odb`` with the project's values: hold at FF +18.7 ps (2 endpoints under 20 ps, none
under 16 ps), setup at SS +41.6 ps, worst slew at SS 233.5 ps (``u_centroid_table/_09338_/A2``), no pin over 235 ps or 0.32
ns, no gcell over capacity; 94,717 cells (13,524.4 um2), 9,108 buffers (1,250.2 um2), 10,847 delay cells (1,107.0 um2). The
stage ran from 18:04 to 18:33 UTC.
