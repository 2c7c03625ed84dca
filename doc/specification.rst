=====================================
clu clustering engine: specification
=====================================

The clustering engine ``clu`` takes one calorimeter region of 12 by 12 towers at a time, finds up to 32 seeds, and refines one
cluster per seed by two iterations of Gaussian energy sharing and a final sharing pass. It sends one 48-bit record per cluster.
The core runs on ``clk`` at 800 MHz (1.25 ns) and is configured over APB on ``pclk`` at 100 MHz, asynchronous to ``clk``.
A region must be accepted every 480 cycles, sustained, and its last record must leave within 560 cycles of its last input beat.
Ports, registers and stream timing are given in :doc:`interface`.

The size parameter ``CANDIDATES`` in ``clu_pkg`` is the number of candidate seeds kept per tower (3 to 5). It sets the number of
sharing units and partial-sum banks (2 x ``CANDIDATES``), so the design holds 4 + 2 x ``CANDIDATES`` macros. The value used for the
implementation is recorded in the run records. Throughput does not depend on it.

Region and number formats
=========================

Towers and beats
----------------

A tower is addressed by its row ``r`` (0 to 11) and column ``c`` (0 to 11). Beat ``b`` (0 to 71) of a region carries row
``b / 6`` and columns ``2 (b mod 6)`` in bits 15:0 and ``2 (b mod 6) + 1`` in bits 31:16. The even column belongs to lane 0, the odd
column to lane 1, and ``b`` is the tower's address in its lane's tower memory. ``tower_last`` marks beat 71.

The loader saturates each 16-bit energy to 15 bits, ``E = min(raw, 32767)``. Every later step uses ``E``.

Positions
---------

Positions are unsigned 8-bit numbers in units of 1/16 tower. Tower ``(r, c)`` lies at ``x = 16 c`` and ``y = 16 r``, so
positions in a region run from 0 to 176. A centroid is kept as an offset from its seed tower, ``(ox, oy)``, each a signed
number from -32 to +32, and its position is ``x = 16 c_seed + ox``, ``y = 16 r_seed + oy``.

Seeds
-----

Tower ``(r, c)`` is a seed when all of these hold, with towers outside the region taken as zero:

* ``E(r, c) > THRESHOLD``;
* ``E(r, c) > E`` of each earlier neighbour, ``(r-1, c-1)``, ``(r-1, c)``, ``(r-1, c+1)`` and ``(r, c-1)``;
* ``E(r, c) >= E`` of each later neighbour, ``(r, c+1)``, ``(r+1, c-1)``, ``(r+1, c)`` and ``(r+1, c+1)``.

Two equal neighbours therefore give exactly one seed, the earlier in raster order, and no two seeds touch. Seeds are numbered 0 upwards in
raster order. The first 32 are kept, and a region with more sets its seed-overflow flag. Seeds beyond the 32nd are treated as
ordinary towers.

Candidates
----------

A tower's candidates are the kept seeds within two rows and two columns of it. They are taken in a fixed order of the 25
offsets ``(dr, dc) = (r_seed - r, c_seed - c)``: by ``dr^2 + dc^2`` ascending, then by ``dr`` ascending, then by ``dc``
ascending. The first ``CANDIDATES`` seeds found in that order form the tower's list, slot 0 first. Because seeds never touch, a seed
tower has itself in slot 0.

Tower word
----------

The loader writes one 64-bit word per tower into its lane's tower memory.

=============  ==========================================================
bits           field
=============  ==========================================================
14:0           ``E``
17:15          number of valid candidate slots, 0 to ``CANDIDATES``
5i+22:5i+18    seed number of slot ``i``, for ``i`` below ``CANDIDATES``
63:43 or more  zero
=============  ==========================================================

Unused slots hold zero.

Energy sharing
==============

Each of the three passes runs over every tower that has at least one candidate. For the pass, each seed ``s`` has a current
centroid ``(xs, ys)``. It is the seed tower's position in the first pass and the result of the previous pass's divide after that.

Distance
--------

For slot ``i`` of tower ``(r, c)`` with seed ``s``: ``dx = 16 c - xs`` and ``dy = 16 r - ys`` (each from -64 to +64) and
``d2 = dx^2 + dy^2`` (0 to 8192). ``dmin2`` is the smallest ``d2`` among the tower's valid slots, and ``delta = d2 - dmin2``.

Weight
------

``SHARPNESS`` (8 bits) is the Gaussian coefficient ``k`` in units of 1/16 per tower squared. With
``t = SHARPNESS x delta`` (21 bits), ``n = t >> 12`` and ``f = (t >> 7) mod 32``, the weight is::

   w = 0                    if n >= 16
   w = WEIGHT[f] >> n       otherwise
   WEIGHT[f] = round(32768 x 2^(-f/32)),  f = 0 .. 31

``WEIGHT`` runs from 32768 down to 16743 and is listed by the reference model. The nearest slot has ``delta = 0`` and so weight 32768
(1.0 in 1.15 format), whatever ``SHARPNESS`` holds.

Fraction and shared energy
--------------------------

``sumw`` is the sum of the tower's valid weights, from 32768 to 32768 x ``CANDIDATES``. The lane forms its reciprocal once per
tower and each slot then takes its fraction and its shared energy, every division and product truncated::

   recip = floor(2^32 / sumw)           (26214 to 131072, 18 bits)
   frac  = (w x recip) >> 16            (at most 65536)
   e     = (frac x E) >> 16             (at most E)

The shared energies of a tower therefore never add up to more than its energy.

Moments
-------

Moments are taken about the seed tower. With ``dc = c - c_seed`` and ``dr = r - r_seed`` (each -2 to +2), a slot adds
``e``, ``e x dc`` and ``e x dr`` to its seed's partial sum. A seed collects from at most 25 towers, so the sums fit as below.

Partial-sum word
----------------

==========  =================================================
bits        field
==========  =================================================
19:0        ``S``, sum of ``e``, unsigned
41:20       ``MX``, sum of ``e x dc``, two's complement
63:42       ``MY``, sum of ``e x dr``, two's complement
==========  =================================================

Reduce and divide
-----------------

After each pass the reducer adds seed ``s``'s words from all 2 x ``CANDIDATES`` banks. The dividers then give the new offsets,
rounded to nearest with ties away from zero::

   ox = sign(MX) x floor((32 |MX| + S) / (2 S))
   oy = sign(MY) x floor((32 |MY| + S) / (2 S))

Since ``|MX| <= 2 S``, each offset lies from -32 to +32. A seed with ``S = 0`` keeps its current centroid. The reducer reads the
seed's current centroid with its bank words and carries it beside the sums, so the kept value never depends on the table once the
sums have been read.

After the first and second passes the new offsets are written to the centroid table. After the final pass they go to the output
unit with ``S`` and are never written to the table.

Cluster record
--------------

=========  ========================================================
bits       field
=========  ========================================================
19:0       energy, ``S`` of the final pass
27:20      x of the final centroid
35:28      y of the final centroid
40:36      seed number
44:41      region number modulo 16, counting every region framed since a core reset from 0
45         seed overflow (more than 32 seeds)
46         empty region (no seeds; energy, position and seed number are zero)
47         framing error (``tower_last`` not on beat 71)
=========  ========================================================

A region sends one record for each kept seed in seed order, ``cluster_last`` on the last. A region without seeds sends one record
with the empty flag and ``cluster_last``, which carries the region number and the other flags. The flags are the same in every record
of a region. Beats dropped after a missing ``tower_last`` are not a region and are not counted.

Partial-sum bank ``L x CANDIDATES + i`` belongs to slot ``i`` of lane ``L``.

Full load
---------

Full load, for throughput and power, is 32 seeds in every region, as many candidate slots filled as 32 seeds that never touch allow
(560 of 576 for ``CANDIDATES`` = 4), and random energies.

Framing
-------

``tower_last`` always ends a region. If it comes on beat ``n`` below 71, beats ``n+1`` to 71 are taken as zero energy and
the region is flagged. If beat 71 comes without ``tower_last``, the region ends there, is flagged, and every further beat is
accepted and dropped up to and including the next beat with ``tower_last``. The next region starts with the beat after it.
A core reset alone, in mid-region, so costs at most the region in flight and the one after it.

Units and data flow
===================

================================  =============================================================================================
unit                              function
================================  =============================================================================================
``clu_loader``                    stream interface, saturation, framing, row buffer, region admission, tower-word writes
``clu_seed_finder``               local maximum over ``THRESHOLD``, two towers a beat, seed numbering
``clu_candidate_lister``          candidate list of each tower by the offset order
``clu_event_record``              per event parity: 32 seed positions, seed count, flags, region number, configuration copy
``clu_centroid_table``            32 centroids in flops, loaded from an event record, 2 x ``CANDIDATES`` + 1 read ports
``clu_lane`` (2)                  reads its tower memory, distance minimum, weight sum and reciprocal, drives its sharing units
``clu_share_unit`` (2 x C)        distance, weight, fraction, moments, accumulate into its own bank with the same-seed bypass
``clu_reducer``                   reads one seed from every bank each cycle and adds the words in a tree
``clu_divider`` (2)               offset x and offset y, one quotient a cycle, pipelined
``clu_output``                    record formatting and the output stream
``clu_control``                   region schedule, pass sequencing, unit clock enables, reset pipeline
``clu_apb_regs``                  registers on ``pclk``
``clu_cdc``                       configuration and status crossings
``clu_tower_ram``                 wrapper of ``fakeram7_128x64``
``clu_psum_ram``                  wrapper of ``fakeregfile_64x64``
``clu_clock_gate``                wrapper of the ASAP7 integrated clock gate
``clu_sync``                      two-stage synchronizer
================================  =============================================================================================

Events and admission
--------------------

Two events (parity 0 and 1) can be in flight. Each owns a pair of tower memories (one per lane), a half of every partial-sum bank
(words 0 to 31 for parity 0, 32 to 63 for parity 1) and an event record. The loader accepts a region's first beat only when an event
is free and the first configuration copy after a core reset has landed, and otherwise holds ``tower_ready`` low. On that beat it
takes the configuration copy. ``THRESHOLD`` is held in the loader for the seed finder, and ``SHARPNESS`` goes into the event record
for the lanes, so every step of the region uses that copy. An event is freed when its region's last record has been accepted at the
output, and a first beat waiting for it is accepted from the second ``clk`` edge after that record's transfer. Regions are processed
in the order they arrive.

Loading
-------

The loader keeps the last rows of energies in flops. A tower of row ``r`` is known to be a seed once row ``r+1`` has arrived, and
its candidate list once the seeds of row ``r+2`` are known. The lister therefore writes the words of row ``r`` as row ``r+3``
arrives, both lanes in the same cycle. After the last beat the last three rows are completed with zero rows. The event is then
marked loaded.

Sharing pass
------------

A pass starts only when the banks' read ports are free of the previous reduce. At the start of a pass the bypass valid bits and
the written bits of the pass's parity are cleared in every bank. In the first pass of a region the centroid table is loaded from the
event record, every offset zero.

Each lane issues one tower a cycle, addresses 0 to 71, and skips the work of a tower with no candidate. Sharing unit ``i`` of a lane
takes slot ``i`` of the tower. It reads its seed's entry of the centroid table, computes ``d2``, and after the lane has formed
``dmin2`` it computes its weight. The lane adds the weights and forms the reciprocal. The unit then forms ``frac``, ``e`` and the
moments and adds them into its bank at address ``{parity, seed}``.

The accumulate reads the bank through a registered macro read and adds one cycle later, and the sum is written at the end of the
add cycle. A read issued in either of the two cycles before a write to its address would miss that write (in the same cycle as the
write it returns a corrupted word). Two bypass registers therefore hold the two newest sums with their tags ``{parity, seed}``, and
the add takes the younger matching one ahead of the older one ahead of the bank. Each bypass register has its own valid bit. Each
bank keeps one written bit per address, set by each write and cleared for the pass's parity at the start of every pass. A read of an
address whose written bit is clear counts as zero, so no clearing pass is needed.

Reduce
------

After a pass has written its last sum, the reducer reads seed ``s`` from every bank and the seed's current centroid from the table in
the same cycle, for ``s`` from 0 to the seed count less one, adds the words in a tree and passes the sums and centroid to the
dividers. After the first and second passes the control writes each result to the table, and the next pass starts once the last
write is done. After the final pass the results go to the output unit.

The output unit can stall. It then stalls the reducer, the adder tree and the dividers together, and nothing is lost. A region's
first reduce starts only after the previous region's last record has left the dividers. The next region's first pass may start as
soon as the final reduce has read its last bank word, since neither the table nor the banks' parity half is used again by the
region before.

Schedule and throughput
-----------------------

The pass, reduce and divide form a recursion, because each pass needs the previous divide. The cycle budget per region is set out
below for ``CANDIDATES`` = 4. The exact figures come from the workload run of the testbench.

===================================================  =========
phase                                                cycles
===================================================  =========
pass: 72 towers and the lane pipeline                about 95
reduce: 32 seeds and the adder tree                  about 36
divide and table write                               about 12
two iterations                                       about 286
final pass and reduce                                about 131
total per region, ``T``                              about 417
===================================================  =========

``T`` below 480 means that at the stated pace a region never waits for the lanes. The latency from the last beat is the loader's
tail of about 20 cycles, plus ``T``, plus the final divide and the record stream (about 45), about 482 against 560 cycles. It holds
while regions come at most once every 480 cycles, the beats of each in consecutive cycles, and ``cluster_ready`` is high. A region
behind one whose beats were spread, or closely behind a short region, waits for the lanes.

Memories
========

=================================  ===================  =====  =============  ===========================================
use                                macro                count  size (um)      ports
=================================  ===================  =====  =============  ===========================================
tower words (lane x event)         fakeram7_128x64      4      16.72 x 21.60  one read/write, addresses 0 to 71 used
partial sums (lane x slot)         fakeregfile_64x64    2 x C  8.36 x 28.00   one read, one write, words by parity and seed
centroid table                     flops                                      2 x C + 1 reads, one write
=================================  ===================  =====  =============  ===========================================

Both macros have a single Liberty view, so their timing and power figures are estimates. Their behavioural models are the project's
own (``rtl/models``), written from the macros' LEF pins. Each returns the stored word with every bit inverted for a read of an address that is
written in the same cycle, so that a missing bypass fails the testbench in a two-state simulator. Each wrapper gates the macro's clock pins with the access enable, and every enable is low when the macro is not
accessed.

Clocks, resets and modes
========================

===============  ========  ==============================================  ============
clock            port      func                                            scan
===============  ========  ==============================================  ============
core             ``clk``   1.25 ns, setup uncertainty 38 ps                10 ns shift
configuration    ``pclk``  10 ns, asynchronous, setup uncertainty 300 ps   10 ns shift
===============  ========  ==============================================  ============

Hold uncertainty is 10 ps on both. The modes are ``func`` and ``scan`` (shift, ``scan_en`` high).

Resets
------

Both resets are synchronous and active low. ``rst_n`` is registered at the port and passed through a two-stage pipeline, so the
core logic is reset from the third rising edge of ``clk`` after ``rst_n`` falls until the third edge after it rises. Every clock
gate is held open while the pipeline is asserted. ``presetn`` resets the APB registers directly on ``pclk``.

Each reset also reaches the other domain through ``clu_sync``, and each end of both crossings is reset by either reset. A reset of
one domain alone therefore resets that domain's logic and both crossings, but never the other domain's logic. In particular a
``presetn`` alone leaves the core running on its configuration copy, and it goes on taking regions with that copy until the
registers' reset values have landed. A ``rst_n`` alone leaves the registers as programmed, and they are sent to the core again.

Once both sides are out of reset, the ``pclk`` side sends every configuration register once, and the core sends its status once.
Once both resets have ended, the registers land in the core, ``tower_ready`` can rise and ``STATUS`` shows the core's counts
within ten ``pclk`` cycles of the later release. After a core reset the loader holds ``tower_ready`` low until they have landed.

=============  ===========================  =====================================================================
reset          minimum length               reason
=============  ===========================  =====================================================================
``rst_n``      16 ``clk`` cycles (20 ns)    two ``pclk`` periods, so that the ``pclk`` synchronizer samples it
``presetn``    2 ``pclk`` cycles (20 ns)    one edge resets the registers, and the second lets the ``clk``
                                            synchronizer see the reset for at least 14 cycles
=============  ===========================  =====================================================================

Within ``rst_n``'s 16 cycles the port register and the pipeline (3 cycles) and the held-open gates act, and the ``pclk``
synchronizer sees the reset for at least one ``pclk`` edge. A longer reset changes nothing.

Crossings
---------

Configuration crosses from ``pclk`` to ``clk`` as a request and acknowledge handshake: the bundle ``{THRESHOLD, SHARPNESS}`` is held
stable in the ``pclk`` domain while a request toggle passes through ``clu_sync``, the core takes the bundle when it sees the toggle
change, and returns an acknowledge toggle. A write during a transfer is sent by the next transfer. After a core reset the core
end of both crossings stays in reset until it has also seen the ``pclk`` end's reset, so that a request toggle left from before the
reset never lands old values. Status (the region counters) crosses back the same way. Neither bundle has a reset, so a reset of one
end never changes a bundle that the other end may still take. Every crossing path has a ``set_max_delay`` of 1.25 ns.

Power and clock gating
======================

Clock gating is hierarchical. ``clu_control`` drives one gate per unit group (loader core with seed finder and lister, each lane,
reducer with dividers, output) and enables it only while that group has work, or while the reset pipeline is asserted. Each
sharing unit has its own gate on ``clk`` beside its lane's gate, not below it. Its enable is the lane's enable while the unit holds
work (a candidate entering, a valid pipeline stage, a bank read, a bypass entry or a pass clear) or while the reset pipeline is
asserted, so an empty slot takes no clock edge. Register groups below these gates are gated from enables written in the RTL. With no region arriving only ``clu_control``,
the stream interface, the crossings and the APB registers are clocked. A lane's per-tower registers load only for a tower with a
candidate, a sharing unit's only for a valid slot, and macro enables and clocks follow the same valid bits.

Test
====

Every flop is scanned, with synchronous resets throughout. Eight chains run on ``clk`` and one on ``pclk``. ``scan_en`` also drives
the test enable of every clock gate. The scan ports stand in the RTL, with ``scan_out`` driven low until the chains are stitched.
