=====================
Bench and mutants
=====================

The testbench ``tb/clu_tb.sv`` has eleven runs, listed in ``design.json``. They were run through
``signoff run signoff/clu.toml --only lock,design,bench`` at ``CANDIDATES`` = 3, with the cases from ``make model``.

======================  ======  =========================================================
run                     result  checks
======================  ======  =========================================================
``test=workload``       pass    24 full-load regions at one per 480 cycles, then 24 mixed regions back to back
``test=idle``           pass    4,000 cycles with no region between two regions
``test=quarter``        pass    24 quarter-load regions, then three single-seed regions
``test=border``         pass    border, plateau, saturation, overflow, no-seed and crowded cases, 294 regions
``test=stalls`` (2)     pass    gaps on the tower stream, random back-pressure, stalls of 500 and 700 cycles, framing
``test=apb``            pass    every register, unmapped addresses, writes in mid-region
``test=reset_core``     pass    ``rst_n`` alone after odd and even write counts, access right after
``test=reset_apb``      pass    ``presetn`` alone after odd and even write counts, access right after
``test=reset_min``      pass    both resets at their minimum length, random start, each cycle of a transfer
``test=sharpness``      pass    ``SHARPNESS`` 0, 1, 254 and 255, and the zero-sum region
======================  ======  =========================================================

The workload run printed ``FIGURE latency_cycles 434`` and ``FIGURE region_interval_cycles 407``. All eleven runs take about 5 s of
simulation and about 50 s with the Verilator build.

``signoff run signoff/clu.toml --only mutants -j 3`` (8 minutes 20 seconds) gave::

   PASS  mutants      2 of 2 items passed, 497 s
   all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

Two mutants survived. Number 31 inverts bit 0 of the low partial product of ``frac`` in a sharing unit, which changes a record only
when the carry reaches bit 16, and number 108 holds a seed-position write enable of event record 0 high. Neither has a better test
yet, and both stay listed here until one catches them.

Each serious finding of the review was also reintroduced in a broken copy of the RTL and run through the bench, as recorded in
``doc/design_review.rst``. The first bench let two of them through (R8 at the ``pclk`` end, and R3 for the quarter run). The
reset and quarter runs were extended, and both faults now fail.
