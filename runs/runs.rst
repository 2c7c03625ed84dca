====
Runs
====

=========================  ==================  ========  ========  =========  ========  =========  ==========  ===================
run                        stage reached       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC count  area (um2)  record
=========================  ==================  ========  ========  =========  ========  =========  ==========  ===================
synthesis, CANDIDATES 4    synthesis           not read  not read  not read   n/a       n/a        16,053      trial_synthesis.rst
synthesis, CANDIDATES 3    synthesis           not read  not read  not read   n/a       n/a        13,125      trial_synthesis.rst
bench and mutants          RTL simulation      n/a       n/a       n/a        n/a       n/a        n/a         bench.rst
placement, timing-driven   global placement    -240      not read  not read   n/a       n/a        not read    placement.rst
placement                  global placement    -39.5     -115.7    -11.3      n/a       n/a        14,257      placement.rst
placement                  detailed placement  +81.6     0         -11.2      n/a       n/a        14,321      placement.rst
trial clock tree           clock tree          +46.5     0         -517.0     n/a       n/a        14,994      cts_trial.rst
second trial clock tree    clock tree          +56.9     0         -193       n/a       n/a        not read    cts_trial.rst
SLVT tree, balanced        clock tree          +6.3      0         -85.1      n/a       n/a        15,002      clock_tree.rst
repair, location order     clock-tree repair   +21.2     0         -93.6      n/a       n/a        16,128      scan.rst
repair, branch order       clock-tree repair   +20.8     0         -27.6      n/a       n/a        15,526      scan.rst
global route               global route        +1.7      0         -71.1      0         n/a        15,537      routing.rst
detailed route, extracted  sign-off            -32.3     -46.3     -69.4      0         0          15,537      signoff.rst
tree by structure, trial   clock-tree repair   +46.1     0         -5.4       n/a       n/a        15,313      clock_tree.rst
tree by structure, trial   global route        +41.6     0         -20.7      0         n/a        15,329      clock_tree.rst
closing run, first start   clock tree          -624.0    not read  -45.5      n/a       n/a        not read    closing.rst
closing run                clock-tree repair   +35.3     0         -3.3       n/a       n/a        15,473      closing.rst
closing run                global route        +41.7     0         -10.2      0         n/a        15,484      closing.rst
closing run                detailed route      +45.6     not read  -12.8      0         0          15,484      closing.rst
closing run, hold buffers  ECO, stopped        +45.6     not read  +10.0      n/a       2,194,159  not read    closing.rst
closing run                ECO, threshold      +43.3     not read  -7.2       n/a       n/a        15,484      closing.rst
closing run, extracted     sign-off            +43.3     0         -16.3      0         not read   15,484      closing.rst
split ECO on 1.0 database  ECO and final       n/a       n/a       -7.2       n/a       0          15,484      routing_patches.rst
closing 1.1, start 1       clock-tree repair   not read  not read  -95.8      n/a       n/a        not read    closing_1_1.rst
closing 1.1, start 2       clock-tree repair   +37.9     0         +0.1       n/a       n/a        16,246      closing_1_1.rst
closing 1.1                clock tree          -582.7    -185,928  -33.9      n/a       n/a        15,024      closing_1_1.rst
closing 1.1                clock-tree repair   +35.7     0         -4.8       n/a       n/a        15,969      closing_1_1.rst
closing 1.1                global route        +6.8      0         +15.2      0         n/a        16,033      closing_1_1.rst
closing 1.1, stopped       detailed route      not read  not read  not read   0         498        16,033      closing_1_1.rst
1.1 clean run              clock-tree repair   +35.7     0         -4.8       n/a       n/a        15,969      closing_1_1.rst
1.1 clean run              global route        +20.4     0         -5.1       0         n/a        16,040      closing_1_1.rst
1.1 clean run              detailed route      -14.4     not read  -15.7      0         0          16,040      closing_1_1.rst
1.1 clean run              ECO, threshold      +19.0     not read  -7.6       n/a       n/a        16,040      closing_1_1.rst
1.1 clean run, extracted   sign-off            +19.0     0         -7.6       0         2          16,040      closing_1_1.rst
1.1 ECO rerun              ECO, threshold      +19.0     not read  0.0        n/a       n/a        16,040      closing_1_1.rst
1.1 ECO rerun, extracted   sign-off            +19.0     0         +0.0       0         2          16,040      closing_1_1.rst
1.2 trial t5               global route        +40.3     0         +16.9      0         n/a        16,093      closing_1_2.rst
1.2 clean run              clock-tree repair   +29.6     0         +3.9       n/a       n/a        16,023      closing_1_2.rst
1.2 clean run              global route        -11.6     -12.7     -17.9      0         n/a        16,114      closing_1_2.rst
1.2 clean run              detailed route      -29.8     -261.7    -19.8      0         0          16,114      closing_1_2.rst
1.2 clean run              ECO, threshold      +36.7     0         -7.0       n/a       n/a        16,114      closing_1_2.rst
1.2 clean run, extracted   sign-off            +36.7     0         -7.0       0         0          16,114      closing_1_2.rst
1.4 trial t11              global route        +35.3     0         +13.8      1         n/a        16,430      closing_1_4.rst
1.4 trial t12              global route        +43.9     0         +16.0      1         n/a        16,487      closing_1_4.rst
1.4 first start, stopped   global route        +41.6     0         +18.7      0         n/a        16,488      closing_1_4.rst
1.4 trial t13              global route        +41.6     0         +17.1      0         n/a        16,489      closing_1_4.rst
1.4 clean run              global route        +41.6     0         +18.7      0         n/a        16,489      closing_1_4.rst
1.4 clean run              detailed route      +54.2     not read  +9.9       0         0          16,489      closing_1_4.rst
1.4 clean run              ECO, threshold      +54.2     not read  +18.5      n/a       n/a        16,489      closing_1_4.rst
1.4 clean run, extracted   sign-off            +54.2     0         +16.7      0         0          16,489      closing_1_4.rst
1.5 trial g1 (t1c)         clock tree          -64.0     -3,828    -37.8      n/a       n/a        14,775      closing_1_5.rst
1.5 trial g1               clock-tree repair   +43.5     0         +18.8      n/a       n/a        15,929      closing_1_5.rst
1.5 trial g1               global route        +41.4     0         +17.4      0         n/a        16,196      closing_1_5.rst
1.5 trial g1               detailed route      +45.2     not read  +8.7       0         0          16,196      closing_1_5.rst
1.5 trial s6g1             clock tree          -47.2     -948      -35.1      n/a       n/a        15,049      closing_1_5.rst
1.5 trial s6g1             clock-tree repair   +37.6     0         +18.1      n/a       n/a        16,222      closing_1_5.rst
1.5 trial s6g1             global route        +41.2     0         +20.0      0         n/a        16,397      closing_1_5.rst
1.5 trial s6g2             global route        +42.4     0         +20.0      0         n/a        16,349      closing_1_5.rst
1.5 recovery trial t1      clock-tree repair   +41.2     0         +13.5      n/a       n/a        15,462      closing_1_5.rst
1.5 recovery trial t1      global route        +40.0     0         +14.0      0         n/a        15,560      closing_1_5.rst
1.5 clean run              global route        +40.0     0         +14.0      0         n/a        15,560      closing_1_5.rst
1.5 clean run              detailed route      -24.6     not read  +5.8       0         0          15,560      closing_1_5.rst
1.5 clean run              ECO, threshold      +6.4      0         +5.8       n/a       n/a        15,560      closing_1_5.rst
1.5 clean run, extracted   sign-off            +6.4      0         +5.8       0         0          15,560      closing_1_5.rst
1.6 trial t1               clock-tree repair   +99.5     0         +12.8      n/a       n/a        not read    closing_1_6.rst
1.6 trial t1               global route        +100.6    0         +14.0      0         n/a        15,851      closing_1_6.rst
1.6 clean run              global route        +100.6    0         +14.0      0         n/a        15,851      closing_1_6.rst
1.6 clean run              detailed route      +107.3    not read  +5.2       0         0          15,851      closing_1_6.rst
1.6 clean run              ECO, threshold      +107.3    0         +5.2       n/a       n/a        15,851      closing_1_6.rst
1.6 clean run, extracted   sign-off            +107.3    0         +5.2       0         0          15,851      closing_1_6.rst
1.7 trial t1               clock tree          not read  not read  not read   n/a       n/a        not read    closing_1_7.rst
1.7 trial t2               clock tree          not read  not read  not read   n/a       n/a        not read    closing_1_7.rst
1.7 trial t3               clock-tree repair   +99.8     0         +13.3      n/a       n/a        not read    closing_1_7.rst
1.7 trial t3               global route        +100.1    0         +14.0      0         n/a        15,570      closing_1_7.rst
1.7 clean run              global route        +100.1    0         +14.0      0         n/a        15,570      closing_1_7.rst
1.7 clean run              detailed route      +38.4     not read  +0.3       0         0          15,570      closing_1_7.rst
1.7 clean run              ECO, threshold      +39.2     0         +2.1       n/a       n/a        15,570      closing_1_7.rst
1.7 clean run, extracted   sign-off            +39.2     0         +2.1       0         0          15,570      closing_1_7.rst
1.8 first start            repair              +10.1     0         -0.8       n/a       n/a        not read    closing_1_8.rst
1.8 clean run              global route        +100.0    0         +14.0      0         n/a        15,586      closing_1_8.rst
1.8 clean run              detailed route      +99.3     not read  +4.1       0         0          15,586      closing_1_8.rst
1.8 clean run              ECO, threshold      +99.5     0         +4.1       n/a       n/a        15,586      closing_1_8.rst
1.8 clean run, extracted   sign-off            +99.5     0         +4.1       0         0          15,586      closing_1_8.rst
=========================  ==================  ========  ========  =========  ========  =========  ==========  ===================

Areas include the macros. Slack is at the slow corner (setup) and the fast corner (hold) with ideal clocks up to detailed placement,
and with propagated clocks from the clock tree on. Up to global route the parasitics are estimates. The detailed-route and ECO
rows of the closing run use the ECO stage's own extraction, and the sign-off rows the sign-off's. The DRC count is the router's,
except in the sign-off rows of releases 1.1, 1.2 and 1.4, which give the sign-off routing check's markers;
the stopped ECO row gives the router's count after its first pass, and the stopped detailed-route row of release 1.1 its count after the
8th pass. The release 1.4 global-route rows are read with the project's per-layer RC (``flow/route_rc.tcl``), hold in a session
with the fast libraries alone, and their overflow is the router's count of gcells over capacity left in the saved database.
The release 1.5 trial g1's global-route row is read the same way; its clock-tree and clock-tree repair rows are the stage logs'
(both corners in one session). Every row of the sixth attempt's trials s6g1 and s6g2 is its stage log's (both corners in one
session, the project's per-layer RC at global route); s6g2's global route ran from s6g1's clock-tree repair database.

The release 1.1 clean run is ``/usr/bin/time -v make signoff`` at commit 29cd0b9, started at 21:38 UTC on 2026-12-24 in a fresh
clone with ``build/`` linked to an empty folder, at the committed thread count (``NUM_CORES = 8``, ``SIGNOFF_CORES = 4``). It ended
at 01:47 UTC after 4 h 9 min with a peak resident memory of 32.9 GB. The ECO rerun is ``make signoff SIGNOFF_ARGS=--record`` at
commit f8fee70 on a copy of its routed database, from the ECO plan on (``closing_1_1.rst``). An earlier start of the same flow, at commit a8c424e (20:34 UTC), reached detailed routing at 21:07 UTC
and ended with its machine at about 21:15 UTC; its build folder did not survive, so the run was started again from synthesis.
Commit 29cd0b9 differs from a8c424e only in this file, which feeds no stage.

The release 1.2 clean run is ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit c71879c, started at 04:45 UTC
on 2026-12-25 in a fresh clone with ``build/`` linked to an empty folder, at the committed thread count (``NUM_CORES = 10``,
``SIGNOFF_CORES = 8``). It ran through without a stop and ended at 07:42 UTC after 2 h 57 min, with a peak resident memory of
34.2 GB (``closing_1_2.rst``).

The release 1.3 clean run is ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit cdefb40, started at 10:57 UTC
on 2026-12-25 in a fresh clone with ``build/`` linked to an empty folder, at the committed thread count (``NUM_CORES = 10``,
``SIGNOFF_CORES = 8``). It ran through without a stop and ended at 14:50 UTC after 3 h 53 min, with a peak resident memory of
34.4 GB (``closing_1_3.rst``). A first start of the same command at
commit c518b65 (09:52 UTC) was stopped at 10:56 UTC in its first closing round of global route: trial t8, with the same flow
and ten minutes ahead of it, had ended global route at -82.4 ps of setup at SS, and the run's own stage log read the same
-71.1 ps and +1.5 ps of hold as t8 before its rounds. Its build folder was emptied for the new start.

The release 1.4 clean run is ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit 8040cf4, started at 17:50 UTC
on 2026-12-25 in a fresh clone with ``build/`` linked to an empty folder, at the committed thread count (``NUM_CORES = 10``,
``SIGNOFF_CORES = 8``) (``closing_1_4.rst``). A first start of the same command at commit 7f0bcd9 (16:55 UTC) was stopped at
17:50 UTC, eleven minutes into detailed routing: its global route had ended its six closing rounds with 3 pins over the 235 ps
target, and trial t13 closed them with one round more on its database. Commit 8040cf4 raises the cap on the rounds to ten;
the new start's build folder was emptied first. The start at 17:50 UTC ended global route in its seventh round, finished
detailed routing at 20:19 UTC and wrote the ECO's final database at 20:22 UTC; it ended with its machine at about 20:40 UTC,
while the views and the sign-off ran. Its build folder did not survive, so the run was started again from synthesis at
20:55 UTC, at the same commit, in the same fresh clone with ``build/`` linked to a new empty folder. The second start ran
through without a stop and ended at 00:58 UTC on 2026-12-26 after 4 h 3 min, with a peak resident memory of 34.1 GB; its
global route and detailed route printed the same lines as the first start's. The run table's 1.4 clean-run rows and every
routed and sign-off figure in ``closing_1_4.rst`` come from the second start.

The release 1.5 clean run is ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit dbf7958, started at 13:07 UTC
on 2026-12-26 in main's checkout with ``build/`` linked to an emptied folder, at the committed thread count (``NUM_CORES = 10``,
``SIGNOFF_CORES = 8``). It ran through without a stop and ended at 16:30 UTC after 3 h 22 min, with a peak resident memory of
32.7 GB (``closing_1_5.rst``). It was started while trial t1, the same flow at six threads in a clone of its own, was in global
route, to be stopped if its own global route missed the targets; both reached global route with the same figures and cells.
The commits after dbf7958 up to the release records change records, documents and report scripts only, none of them a stage
input. The detailed-route row's figures are the ECO plan's, on its extraction of ``detail_route.odb`` before its swaps.

Release 1.6's trial t1 ran commit b9517cc from synthesis to global route in a clone of its own with an empty build folder, at the
committed ten threads; its rows are its stage log's. The release 1.6 clean run is ``/usr/bin/time -v make signoff
SIGNOFF_ARGS=--record`` at commit 1ad591c, started at 18:50 UTC on 2026-12-26 in main's checkout with ``build/`` linked to a new
empty folder, at the committed thread count. It reached global route with t1's end lines, ran through without a stop and ended
at 22:53 UTC after 4 h 3 min, with a peak resident memory of 33.1 GB (``closing_1_6.rst``). The commits after b9517cc up to
the release records change records, documents, views and report scripts only, none of them a stage input.

Release 1.7's trials ran the tree stage and the stages after it from release 1.6's ``detail_place.odb`` in clones of their own,
at the committed ten threads, with ``CTS_UNIT_SOURCE=1`` on the command line: t1 (b2e3d12) and t2 (e7eece2) were stopped at the
tree stage, whose structure was not the one planned, and t3 (1659903) ran to global route; its rows are its stage logs'. The
release 1.7 clean run is ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit 6658312, started at 01:37 UTC on
2026-12-27 in main's checkout with ``build/`` linked to a new empty folder, at the committed thread count. Synthesis wrote
release 1.6's netlist unchanged, the tree stage equalled t3's, and the run reached global route with t3's end lines, ran through
without a stop and ended at 05:26 UTC after 3 h 49 min, with a peak resident memory of 33.0 GB (``closing_1_7.rst``). The
detailed-route row's figures are the ECO plan's, on its extraction of ``detail_route.odb`` before its swaps.

The release 1.8 clean run is ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit 882d305, started at 13:45 UTC on
2026-12-27 in a clone of its own with ``build/`` linked to a new empty folder, at the committed thread count. It ran through
without a stop and ended at 16:11 UTC after 2 h 26 min (``closing_1_8.rst``). Its first start at 8ee541e was stopped at the tree
stage after a diverged global placement; its row is the repair stage's log.
