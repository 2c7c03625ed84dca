===========
Release 1.8
===========

Release 1.8 is the database and views of the release 1.8 clean run (``runs/closing_1_8.rst``): release 1.7's design with the
status crossing's bundle held through a reset of either end, and global placement stopped at an overflow of 0.2. It is signed
off: ``signoff run signoff/clu.toml --release`` printed ``SIGNOFF PASS``.

The build is one ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at commit ``882d305`` in a clone of its own with a new
empty ``build/`` (started 13:45 UTC on 2026-12-27, ended 16:11 UTC, 2 h 26 min, peak 32,658,452 kB, 10 flow and 8 sign-off threads),
which ran through without a stop. Its sign-off failed ``rebuilt`` alone, against release 1.7's committed views. The new views and
``runs/signoff.csv`` were committed in ``474f400``, and ``signoff run signoff/clu.toml --release --out build/signoff-release -j 8``
was run on that build at that commit, which is tagged ``v1.8``. No stage input differs between ``882d305`` and ``474f400``. ``make
view-check`` on the new views against the same build passed at SS, TT and FF. ``.ci/run`` on clean clones with an empty HOME passed
on ``474f400`` in 14 min (three flow threads) and on ``5901031``, which adds the records, in 14 min (four flow threads).

Against release 1.7: setup at SS +99.5 ps (+39.2 ps), hold at FF +4.1 ps (+2.1 ps), ``clk`` 338.6 ps with 79.8 ps of skew at SS
(329.5 ps, 74.4 ps) and 250.3 ps with 68.5 ps at FF (241.2 ps, 65.2 ps), full-load power 19.429 mW (19.290 mW), idle 3.8% (3.5%),
quarter load 38.5% (38.1%), 85,331 cells and 12,621.7 um2 (85,193 and 12,605.5 um2).

Open, as the project's own row in ``signoff/pending``, which is not a check of the command: the Liberty views' missing early arcs
(a ``tool:`` row; the early tables stand in).

``signoff run signoff/clu.toml --release`` printed::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    6 of 6 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  corners      11 of 11 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 209 s
   PASS  bench        15 of 15 items passed, 278 s
   PASS  macros       11 of 11 items passed, 415 s
   PASS  power        4 of 4 items passed, 494 s
   PASS  constrained  19 of 19 items passed, 539 s
   PASS  exceptions   3 of 3 items passed, 539 s
   PASS  clocks       16 of 16 items passed, 539 s
   PASS  sdc          23 of 23 items passed, 539 s
   PASS  ir           2 of 2 items passed, 616 s
   PASS  routing      6 of 6 items passed, 739 s
   PASS  rtl          7 of 7 items passed, 753 s
   PASS  gatesim      22 of 22 items passed, 770 s
   PASS  drc          3 of 3 items passed, 775 s
   PASS  mutants      2 of 2 items passed, 848 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS clu: 30 passed; not applicable: frozen, antenna, levels, faults
