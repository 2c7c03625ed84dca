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

Two mutants survived, and the same two survive the run with coverage (``--only lock,design,bench,mutants,coverage``, lines
99.36%, branches 99.03%). Both were worked through against the RTL, and neither can change an output, so no test was added.
The tool's proof ran out of time on both, so they stay counted as survivors.

- Number 31 inverts ``product_low[0]`` in a sharing unit. That bit only enters ``exponent = {4'b0000, product_low} +
  {product_high, 4'b0000}``, whose second term is zero in bits 3 to 0, so nothing carries out of bit 3, and only bits 21 to 7 of
  ``exponent`` are used. Every ``SHARPNESS`` value against every distance from 0 to 8192 leaves bits 21 to 7 unchanged.
- Number 108 holds the write enable of event record 0, seed 27, high. The extra writes come either before the real write of
  seed 27 in an event-0 load, which then overwrites them, or during an event-1 load, which can only start after event 0's
  seeds have been copied into the centroid table, the record's only reader. A probe bench that kept the mutant's copy of the
  entry saw 215 extra writes and 82 reads over the eleven runs with no difference, and saw 19 differences on a variant that
  writes after seed 27 is found.

Each serious finding of the review was also reintroduced in a broken copy of the RTL and run through the bench, as recorded in
``doc/design_review.rst``. The first bench let two of them through (R8 at the ``pclk`` end, and R3 for the quarter run). The
reset and quarter runs were extended, and both faults now fail.
