==============
Scan stitching
==============

``flow/scan_stitch.tcl`` stitches the scan flops after global placement: eight chains of 1,442 flops on ``clk`` and one of 90
on ``pclk``, each from ``scan_in[N]`` to ``scan_out[N]`` through the buffer that synthesis left on the output. The kit's scan
flop has only ``QN``, so each link inverts. The chain order is written to ``build/flow/scan_chains.tsv``.

First order: location only
==========================

The first stitch took the flops of each clock in bands 5.4 um high across the whole core. After the clock tree, the shift
paths joined registers of different clock branches, up to 169 ps apart, and hold repair at both corners stopped short::

   [INFO RSZ-0046] Found 9197 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15439 hold buffers.
   worst slack min -93.6

The worst path ran from ``u_loader/threshold_copy[3]`` (clock arrival 226 ps at FF) to the scan input of
``g_lane[1].u_lane/divisor_three[39]`` (379 ps). The four-state simulation also found each chain's last flop without a reset,
so ``scan_out`` stayed unknown after reset in functional mode.

Second order: clock branch, then location
=========================================

The flops are now grouped by the clock net that drives them before the tree, the groups are taken in bands by their centres,
and the flops of each group in bands of their own. Each chain ends on a flop with a synchronous reset that is not a
synchronizer's first stage, so that ``scan_out`` is known after reset and the crossings check holds.

==============================  ==================  ==================  ===============
order                           hold endpoints      hold buffers        hold left (ps)
==============================  ==================  ==================  ===============
location only                   9,197               15,439              -93.6
clock branch, then location     4,259               6,872               -27.6
==============================  ==================  ==================  ===============

Both rows are ``flow/cts_repair.tcl`` on the same tree settings, with placement parasitics, at FF.

Checks
======

``make check-floorplan`` (in CI) follows every chain from its input port through buffers to its output port on the placed
database and fails on a break, a fork, a flop off the chains or unbalanced ``clk`` chains. It reports
``chain lengths: 1442 1442 1442 1442 1442 1442 1442 1442 90``, and it failed on a copy with one scan input cut (chain 1 broke
after 254 flops and 10,438 of 11,626 flops were found).

``make scan-shift`` shifts a pattern through every chain of a netlist in Icarus with the kit's cell models, at 100 MHz on both
clocks, and checks each ``scan_out`` after exactly the chain's length. On the first stitched netlist it gave
``FIGURE scan_chains_passed 9 of 9 (11626 flops, 1698 shift cycles at 100 MHz)``. It failed on a copy with one link cut (chain 2,
257 unknown bits), on swapped links and on a chain file in the wrong order. The figure on the routed netlist is in the
sign-off record.
