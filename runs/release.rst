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
