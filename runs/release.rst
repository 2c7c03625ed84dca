===========
Release 1.7
===========

Release 1.7 is the database and views of the release 1.7 clean run (``runs/closing_1_7.rst``), which meets the clock insertion
and skew at SS and FF by a shallower clock path: the unit gates stand single at a source point near the die's centre and each
drives its own tree. It is signed off: ``signoff run signoff/clu.toml --release`` printed ``SIGNOFF PASS``.

The build is one ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit ``6658312`` in main's checkout with a new empty
``build/`` (started 01:37 UTC on 2026-12-27, ended 05:26 UTC, 3 h 49 min, peak 33.0 GB, 10 flow and 8 sign-off threads), which
ran through without a stop. Its sign-off failed ``rebuilt`` alone, against release 1.6's committed views. The new views and
``runs/signoff.csv`` were committed, and ``signoff run signoff/clu.toml --release --out build/signoff-release -j 8`` was run on
that build at commit ``eed6784``, which is tagged ``v1.7``. No stage input differs between ``6658312`` and ``eed6784``. ``make
view-check`` on the new views against the same build passed at SS, TT and FF. ``.ci/run`` on a clean clone of ``eed6784`` with
an empty HOME (three flow threads and two sign-off threads) passed in 22 min, while the release run used eight threads beside it.

Against release 1.6: ``clk`` 329.5 ps with 74.4 ps of skew at SS (358.4 ps, 75.8 ps) and 241.2 ps with 65.2 ps at FF (252.0 ps,
55.5 ps), full-load power 19.290 mW (24.290 mW), idle 3.5% (7.1%), quarter load 38.1% (41.4%), 85,193 cells and 12,605.5 um2
(86,149 and 12,886.9 um2), hold at FF +2.1 ps (+5.2 ps) and setup at SS +39.2 ps (+107.3 ps). The release's target missed is
setup at SS in mode ``func`` (+54.2 ps), with its cause in ``runs/closing_1_7.rst``.

Open, as the project's own row in ``signoff/pending``, which is not a check of the command: the Liberty views' missing early arcs
(a ``tool:`` row; the early tables stand in).

``signoff run signoff/clu.toml --release`` (21 min) printed::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  bench        15 of 15 items passed, 234 s
   PASS  crossings    6 of 6 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 273 s
   PASS  electrical   13 of 13 items passed, 274 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  corners      11 of 11 items passed, 288 s
   PASS  macros       11 of 11 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  exceptions   3 of 3 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 546 s
   PASS  constrained  19 of 19 items passed, 546 s
   PASS  sdc          23 of 23 items passed, 546 s
   PASS  power        4 of 4 items passed, 962 s
   PASS  routing      6 of 6 items passed, 1066 s
   PASS  gatesim      22 of 22 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1194 s
   PASS  rtl          7 of 7 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1273 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS clu: 30 passed; not applicable: frozen, antenna, levels, faults

===========
Release 1.6
===========

Release 1.6 is the database and views of the release 1.6 clean run (``runs/closing_1_6.rst``), which restores the setup margin at
SS at its causes. It is signed off: ``signoff run signoff/clu.toml --release`` printed ``SIGNOFF PASS``.

The build is one ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit ``1ad591c`` in main's checkout with a new empty
``build/`` (started 18:50 UTC on 2026-12-26, ended 22:53 UTC, 4 h 3 min, peak 33.1 GB, 10 flow and 8 sign-off threads), which ran
through without a stop. Its views and ``runs/signoff.csv`` were committed, and ``signoff run signoff/clu.toml --release --out
build/signoff-release -j 8`` was run on that build at commit ``fa766c3``, which is tagged ``v1.6``. No stage input differs between
``1ad591c`` and ``fa766c3``. ``make view-check`` on the committed views against the same build passed at SS, TT and FF.
``.ci/run`` on a clean clone of ``fa766c3`` with an empty HOME (four flow threads) passed in 25 min, while the release run used
eight threads beside it.

Against release 1.5: setup at SS +107.3 ps (+6.4 ps), no hold cell on a path within 100 ps of the setup limit (17), hold at FF +5.2
ps (+5.8 ps), clock insertion 358.4 ps at SS with 75.8 ps of skew (361.7 ps, 69.9 ps), 86,149 cells and 12,886.9 um2 (84,153 and
12,595.6 um2), 1,478.1 um2 of buffers and delay cells (1,434.4 um2), SLVT 10.9% (7.8%) and full-load power 24.290 mW (23.501 mW).
The release's targets missed are cell area (12,600.6 um2) and full-load power (23.41 mW), with their causes in
``runs/closing_1_6.rst``.

Open, as the project's own rows in ``signoff/pending``, which are not checks of the command:

- clock insertion 358.4 ps at SS against 350 ps (``make clock-tree-check``; skew 75.8 ps against 80 ps, met; the best routed
  insertion of any run),
- the Liberty views' missing early arcs (a ``tool:`` row; the early tables stand in).

``signoff run signoff/clu.toml --release`` (27 min) printed::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  bench        15 of 15 items passed, 268 s
   PASS  crossings    6 of 6 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  macros       11 of 11 items passed, 311 s
   PASS  electrical   13 of 13 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  slack        36 of 36 items passed, 324 s
   PASS  corners      11 of 11 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  exceptions   3 of 3 items passed, 646 s
   PASS  constrained  19 of 19 items passed, 647 s
   PASS  clocks       16 of 16 items passed, 647 s
   PASS  sdc          23 of 23 items passed, 647 s
   PASS  power        4 of 4 items passed, 1068 s
   PASS  routing      6 of 6 items passed, 1260 s
   PASS  gatesim      22 of 22 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1400 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  rtl          7 of 7 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 1479 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS clu: 30 passed; not applicable: frozen, antenna, levels, faults

===========
Release 1.5
===========

Release 1.5 is the database and views of the release 1.5 clean run (``runs/closing_1_5.rst``), the area and power recovery of
release 1.4. It is signed off: ``signoff run signoff/clu.toml --release`` printed ``SIGNOFF PASS``.

The build is one ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit ``dbf7958`` in main's checkout with an
emptied ``build/`` (started 13:07 UTC on 2026-12-26, ended 16:30 UTC, 3 h 22 min, peak 32.7 GB, 10 flow and 8 sign-off
threads), which ran through without a stop. Its views and ``runs/signoff.csv`` were committed, and ``signoff run
signoff/clu.toml --release --out build/signoff-release -j 8`` was run on that build at commit ``4a83ab6``, which is tagged
``v1.5``. No stage input differs between ``dbf7958`` and ``4a83ab6``. ``make view-check`` on the committed views against the
same build, at ``4a83ab6``, passed at SS, TT and FF.

Against release 1.4: 84,153 cells and 12,595.6 um2 (94,717 and 13,524.4 um2), 1,434.4 um2 of buffers and delay cells
(2,357.2 um2), SLVT 7.8% (22.1%), full-load power 23.501 mW (24.361 mW), setup at SS +6.4 ps (+54.2 ps) and hold at FF +5.8 ps
(+16.7 ps). The recovery's targets missed are full-load power (23.41 mW) and setup at SS (+54.2 ps), with their causes in
``runs/closing_1_5.rst``.

Open, as the project's own rows in ``signoff/pending``, which are not checks of the command:

- clock insertion 361.7 ps at SS against 350 ps (``make clock-tree-check``; skew 69.9 ps against 80 ps, met; the best routed
  figure of any run),
- the Liberty views' missing early arcs (a ``tool:`` row; the early tables stand in).

``signoff run signoff/clu.toml --release`` (20 min) printed::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  slack        36 of 36 items passed, 261 s
   PASS  corners      11 of 11 items passed, 265 s
   PASS  crossings    6 of 6 items passed, 280 s
   PASS  bench        15 of 15 items passed, 295 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 348 s
   PASS  macros       11 of 11 items passed, 416 s
   PASS  exceptions   3 of 3 items passed, 512 s
   PASS  clocks       16 of 16 items passed, 513 s
   PASS  constrained  19 of 19 items passed, 513 s
   PASS  sdc          23 of 23 items passed, 513 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  routing      6 of 6 items passed, 909 s
   PASS  rtl          7 of 7 items passed, 1053 s
   PASS  ir           2 of 2 items passed, 1056 s
   PASS  gatesim      22 of 22 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1168 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS clu: 30 passed; not applicable: frozen, antenna, levels, faults

===========
Release 1.4
===========

Release 1.4 is the database and views of the release 1.4 clean run (``runs/closing_1_4.rst``). It is signed off:
``signoff run signoff/clu.toml --release`` printed ``SIGNOFF PASS``.

The build is one ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit ``8040cf4`` in a fresh clone with an empty
``build/`` (started 20:55 UTC on 2026-12-25, ended 00:58 UTC on 2026-12-26, 4 h 3 min, peak 34.1 GB, 10 flow and 8 sign-off
threads), which ran through without a stop. An earlier start of the same command at 17:50 UTC ended with its machine during
the sign-off, and its build folder was lost, so the run was started again from synthesis (``runs/runs.rst``). Its views and
``runs/signoff.csv`` were committed, and ``signoff run signoff/clu.toml --release --out build/signoff-release -j 8`` was run
on that build at commit ``e31a40c``, which is tagged ``v1.4``. No stage input differs between ``8040cf4`` and ``e31a40c``.
``make view-check`` on the committed views against the same build, at ``e31a40c``, passed at SS, TT and FF.

Closed since release 1.3: slew at every corner (no pin over 0.32 ns; worst 0.272 ns at SS, from 11 pins up to 0.365 ns), with
setup at SS +54.2 ps (from +12.9 ps) and hold at FF +16.7 ps.

Open, as the project's own rows in ``signoff/pending``, which are not checks of the command:

- clock insertion 375.3 ps and skew 87.7 ps at SS against 350 ps and 80 ps (``make clock-tree-check``; best of four attempts
  378.9 ps and 82.9 ps, in release 1.2),
- the Liberty views' missing early arcs (a ``tool:`` row; the early tables stand in).

``signoff run signoff/clu.toml --release`` (19 min) printed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  bench        15 of 15 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   13 of 13 items passed, 264 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  corners      11 of 11 items passed, 271 s
   PASS  crossings    6 of 6 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  macros       11 of 11 items passed, 551 s
   PASS  exceptions   3 of 3 items passed, 556 s
   PASS  clocks       16 of 16 items passed, 557 s
   PASS  constrained  19 of 19 items passed, 557 s
   PASS  sdc          23 of 23 items passed, 557 s
   PASS  power        4 of 4 items passed, 818 s
   PASS  rtl          7 of 7 items passed, 1039 s
   PASS  routing      6 of 6 items passed, 1041 s
   PASS  gatesim      22 of 22 items passed, 1042 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1165 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS clu: 30 passed; not applicable: frozen, antenna, levels, faults

With ``--release`` nothing may be open; the two rows left in ``signoff/pending``, ``clock_tree`` and ``early_views``, are the
project's own and name no check of the command. Every check passed, ``drc`` on the 58 of the die's 288 windows that the deck chose (the printed notes are
left out above).

===========
Release 1.3
===========

Release 1.3 is the database and views of the release 1.3 clean run (``runs/closing_1_3.rst``). It is not signed off.

The build is one ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit ``cdefb40`` in a fresh clone with an empty
``build/`` (started 10:57 UTC on 2026-12-25, ended 14:50 UTC, 3 h 53 min, peak 34.4 GB, 10 flow and 8 sign-off threads), which ran
through without a stop. Its views and ``runs/signoff.csv`` were committed, and ``signoff run signoff/clu.toml --release --out
build/signoff-release -j 8`` was run on that build at commit ``eea395c``, which is tagged ``v1.3``. No stage input differs
between ``cdefb40`` and ``eea395c``.

Closed since release 1.2: hold at FF (+18.5 ps in both modes, from -7.0 ps), with setup met at every corner (+12.9 ps at SS).

The misses left, each with its routed figure, cause and attempts in ``signoff/pending``:

- slew up to 0.365 ns at SS on 11 pins of three centroid-table nets, and up to 0.348 ns on 3 of them at TT and FF (278 pins up
  to 0.414 ns in release 1.2),
- clock insertion 383.5 ps and skew 93.2 ps at SS against 350 ps and 80 ps (best of four attempts 378.9 ps and 82.9 ps, in
  release 1.2),
- the Liberty views' missing early arcs (a ``tool:`` row; the early tables stand in).

``signoff run signoff/clu.toml --release`` (18 min) printed, each fail line cut where the pending row's text begins::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  bench        15 of 15 items passed, 132 s
   PASS  crossings    6 of 6 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  macros       11 of 11 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 271 s
   FAIL  electrical   7 of 13 items passed, 271 s
           fail slew/func/SS: 11 pins over; worst u_centroid_table/_10049_/A 0.3646 ns (at most 0.32), u_centroid_table/_12759_/A2 0.364 ns (at most 0.32) [open: ...]
           fail slew/func/TT: 3 pins over; worst u_centroid_table/_10049_/A 0.3481 ns (at most 0.32), u_centroid_table/_12759_/A2 0.3474 ns (at most 0.32) [open: ...]
           fail slew/func/FF: 3 pins over; worst u_centroid_table/_10049_/A 0.343 ns (at most 0.32), u_centroid_table/_12759_/A2 0.3423 ns (at most 0.32) [open: ...]
           fail slew/scan/SS: 11 pins over; worst u_centroid_table/_10049_/A 0.3646 ns (at most 0.32), u_centroid_table/_12759_/A2 0.364 ns (at most 0.32) [open: ...]
           fail slew/scan/TT: 3 pins over; worst u_centroid_table/_10049_/A 0.3481 ns (at most 0.32), u_centroid_table/_12759_/A2 0.3474 ns (at most 0.32) [open: ...]
           fail slew/scan/FF: 3 pins over; worst u_centroid_table/_10049_/A 0.343 ns (at most 0.32), u_centroid_table/_12759_/A2 0.3423 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed, 278 s
   PASS  corners      11 of 11 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 589 s
   PASS  clocks       16 of 16 items passed, 589 s
   PASS  constrained  19 of 19 items passed, 589 s
   PASS  sdc          23 of 23 items passed, 590 s
   PASS  power        4 of 4 items passed, 721 s
   PASS  rtl          7 of 7 items passed, 839 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  gatesim      22 of 22 items passed, 933 s
   PASS  routing      6 of 6 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  mutants      2 of 2 items passed, 1086 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL clu (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

With ``--release`` nothing may be open, so the pending row of ``electrical`` counts as a failure; ``clock_tree`` and
``early_views`` are the project's own rows and not checks of the command. Every other check passed, ``slack`` among them, and
``drc`` on the windows the deck chose. CI (``.ci/run`` on a clean clone of ``eea395c`` with an empty HOME)
passed.

===========
Release 1.2
===========

Release 1.2 is the database and views of the release 1.2 clean run (``runs/closing_1_2.rst``). It is not signed off.

The build is one ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit ``c71879c`` in a fresh clone with an empty
``build/`` (started 04:45 UTC on 2026-12-25, ended 07:42 UTC, 2 h 57 min, peak 34.2 GB, 10 flow and 8 sign-off threads), which ran
through without a stop. Its views and ``runs/signoff.csv`` were committed, and ``signoff run signoff/clu.toml --release --out
build/signoff-release -j 8`` was run on that build at commit ``bf138bc``, which is tagged ``v1.2``. No stage input differs between
``c71879c`` and ``bf138bc``.

The misses left, each with its routed figure, cause and attempts in ``signoff/pending``:

- hold -7.0 ps at FF in both modes on one of 25,419 endpoints, a memory's write data whose write clock comes 66.8 ps after its
  launching register,
- slew up to 0.41 ns at SS on 278 pins of long nets, none of them a test enable,
- clock insertion 378.9 ps and skew 82.9 ps at SS against 350 ps and 80 ps (the trunk at 211.7 ps against its 170 ps budget;
  a fourth attempt on M6 and M7 was not taken),
- the Liberty views' missing early arcs (a ``tool:`` row; the early tables stand in).

Closed since release 1.1: clock-pin slew at TT (49.3 ps), the test enables' slew, and the routing markers, on both the final
and the detailed-route database.

``signoff run signoff/clu.toml --release`` (18 min) printed::

   PASS  rebuilt      5 of 5 items passed, 0 s
   FAIL  electrical   7 of 13 items passed, 162 s
   FAIL  slack        34 of 36 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 352 s
   PASS  routing      6 of 6 items passed, 625 s
   PASS  drc          3 of 3 items passed, 754 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL clu (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults

With ``--release`` nothing may be open, so the pending rows count as failures; ``clock_tree`` and ``early_views`` are the
project's own rows and not checks of the command. Every other check passed, ``drc`` on the 58 of 288 windows the deck chose.
The own checks of the clean run: scan shift 9 of 9, four-state 0 unknown samples, SLVT share 22.6%, outline met, slot-gate check
11 of 11, power ratio met (quarter 42.5%, idle 7.8%), clock tree missed at SS (378.9 ps, 82.9 ps) and met at FF; the view check
on the committed views passed at SS, TT and FF.

===========
Release 1.1
===========

Release 1.1 is the database and views of the release 1.1 clean run and its ECO rerun (``runs/closing_1_1.rst``). It is not
signed off.

The build is one ``/usr/bin/time -v make signoff`` at commit ``29cd0b9`` in a fresh clone with an empty ``build/`` (started
21:38 UTC on 2026-12-24, ended 01:47 UTC, 4 h 9 min, peak 32.9 GB), followed by ``make signoff SIGNOFF_ARGS=--record`` at
``f8fee70`` on a copy of its build folder, which reran the ECO plan, the ECO, the final stage, the views, the sign-off and the own
checks, since only ``flow/eco_plan.tcl`` differs in the stage inputs. Its views and ``runs/signoff.csv`` were committed, and
``signoff run signoff/clu.toml --release --out build/signoff-release -j 8`` was run on that build at commit ``2ccb709``, which is
tagged ``v1.1``. No stage input differs between ``f8fee70`` and ``2ccb709``.

The misses left, each with its routed figure, cause and attempts in ``signoff/pending``:

- clock insertion 387.5 ps and skew 93.1 ps at SS against 350 ps and 80 ps (the trunk at 227.3 ps against its 170 ps budget),
- clock-pin slew 91.6 ps at TT on 14 pins of one leaf,
- test-enable slew up to 0.81 ns at SS on 645 gate-copy enables,
- one spacing and one end-of-line marker on M4 at (206.824, 5.649) um in ``routing``,
- the Liberty views' missing early arcs (a ``tool:`` row; the early tables stand in).

Closed since release 1.0: hold (+0.012 ps at FF), port-register skew (39.5 ps), quarter-load power (42.5%), and the corner-spacing
markers and missing wires of release 1.0.

``signoff run signoff/clu.toml --release`` (18 min) printed::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 201 s
   FAIL  electrical   7 of 13 items passed, 197 s
   FAIL  clocks       14 of 16 items passed, 385 s
   FAIL  routing      5 of 7 items passed, 1112 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL clu (not signed off): 27 passed; failed: routing, clocks, electrical; not applicable: frozen, antenna, levels,
   faults

With ``--release`` nothing may be open, so the pending rows count as failures; ``clock_tree`` and ``early_views`` are the
project's own rows and not checks of the command. Every other check passed, ``drc`` on the 58 of 288 windows the deck chose.
The own checks of the ECO rerun's build: scan shift 9 of 9, four-state 0 unknown samples, SLVT share 22.7%, outline met, clock tree
missed at SS (387.5 ps, 93.1 ps) and met at FF; the view check on the committed views passed at SS, TT and FF.

===========
Release 1.0
===========

Release 1.0 is the closing run's database and views (``runs/closing.rst``). It is not signed off.

The build is one ``make signoff`` from a clean clone with an empty ``build/``: it started at commit ``58fa312``, took the ECO stage
of ``bb669cc`` and then of ``ab3d00e`` before that stage ran, and ran ``make signoff`` again at ``ab3d00e`` for the ECO stage and
what follows it, since no input of an earlier stage differs between those commits. The views, the bump map header and
``runs/signoff.csv`` of that build were then committed, and ``signoff run signoff/clu.toml --release`` was run on the same
build at the commit tagged ``v1.0``, and its verdict is below.

The misses left, each with its best figure and cause in ``signoff/pending``:

- hold -16.3 ps at FF on ``rst_n`` to ``u_control/reset_port``,
- port-register skew 73.6 ps at SS against 62.5 ps,
- slew up to 1.11 ns on the test enables of the clock-gate copies,
- corner-spacing markers in routing and DRC, and 21 wires of the database missing from the GDS, cause not found,
- clock insertion 371.3 ps at SS and skew 131.1 ps at SS and 94.7 ps at FF, against 350 ps and 80 ps,
- quarter-load power 54.4% of full load against 45%.

``signoff run signoff/clu.toml --release --out build/signoff-release -j 6``, run at commit ``b9bc249`` on the closing run's
build, printed::

   PASS  rebuilt      5 of 5 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF FAIL clu (not signed off): 24 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   antenna, levels, faults

With ``--release`` nothing may be open, so the pending rows count as failures. ``b9bc249`` is tagged ``v1.0``. The own checks of
the build: scan shift 9 of 9, four-state clean, SLVT share 26.4%, outline met and the view check met at SS, TT and FF; the clock
tree (371.3 ps, 131.1 ps at SS) and the quarter-load power (54.4%) are missed.
