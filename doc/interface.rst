=========
Interface
=========

``clu`` has a tower stream in, a cluster stream out, an APB configuration port and scan ports. Both streams use valid and ready,
and a transfer takes place on a rising edge of ``clk`` with both high. Formats are defined in :doc:`specification`.

Ports
=====

=================  =========  =====  ======  ===========================================================
port               direction  width  clock   function
=================  =========  =====  ======  ===========================================================
``clk``            in         1              core clock, 800 MHz
``rst_n``          in         1      clk     core reset, synchronous, active low
``tower_valid``    in         1      clk     beat valid
``tower_ready``    out        1      clk     beat accepted when high with ``tower_valid``
``tower_data``     in         32     clk     two 16-bit energies, even column in 15:0
``tower_last``     in         1      clk     last beat of a region
``cluster_valid``  out        1      clk     record valid
``cluster_ready``  in         1      clk     record accepted when high with ``cluster_valid``
``cluster_data``   out        48     clk     cluster record
``cluster_last``   out        1      clk     last record of a region
``pclk``           in         1              APB clock, 100 MHz
``presetn``        in         1      pclk    APB reset, synchronous, active low
``psel``           in         1      pclk    APB select
``penable``        in         1      pclk    APB enable
``pwrite``         in         1      pclk    APB write
``paddr``          in         8      pclk    APB byte address
``pwdata``         in         32     pclk    APB write data
``prdata``         out        32     pclk    APB read data
``pready``         out        1      pclk    APB ready
``pslverr``        out        1      pclk    APB error
``scan_en``        in         1              scan shift enable, low in functional mode
``scan_in``        in         9              scan chain inputs, chain 8 on ``pclk``
``scan_out``       out        9              scan chain outputs
=================  =========  =====  ======  ===========================================================

Tower stream
============

``tower_ready`` may be high before ``tower_valid``, and the source may hold ``tower_valid`` low between beats for any number of
cycles. ``tower_data`` and ``tower_last`` are read only on a transfer. ``tower_ready`` is low while ``rst_n`` or its pipeline is
asserted, until the first configuration copy has landed after a core reset, while no event is free at the first beat of a region,
while the loader completes a short region with zero beats, and for 28 cycles after a region's last beat, or after the zero fill of a
short region, while the loader flushes its row buffer. The beats dropped after a missing ``tower_last`` are accepted during that
flush, and the next region's first beat waits for its end. ``tower_ready`` is low from the second ``clk`` edge that samples
``rst_n`` low, and a transfer can still take place on the first. Between the beats of one region it is otherwise high, so the loader
takes a beat every cycle.

Cluster stream
==============

Once ``cluster_valid`` is high, it stays high and ``cluster_data`` and ``cluster_last`` stay constant until the transfer.
``cluster_ready`` may be held low for any time and nothing is lost. ``cluster_valid`` is low during reset and its pipeline, from
the second ``clk`` edge that samples ``rst_n`` low, and a transfer can still take place on the first. The core logic is reset only
from the third edge, so no port takes a transfer while the logic behind it is in reset.

APB
===

The port is APB3 with no wait states. ``pready`` is high in every access phase except during ``presetn``, when it is low and no
access is taken. Writes take effect at the end of the access phase. Addresses are byte addresses, and ``paddr[1:0]`` is ignored.

=======  =============  ======  =============  =========================================================
address  register       access  reset value    fields
=======  =============  ======  =============  =========================================================
0x00     ``ID``         RO      0x434C_000B    7:0 hold ``CANDIDATES`` plus 8 (0x0B for the delivered 3)
0x04     ``THRESHOLD``  RW      0x0000_0100    15:0 seed threshold in energy counts
0x08     ``SHARPNESS``  RW      0x0000_0010    7:0 Gaussian coefficient in 1/16 per tower squared
0x0C     ``STATUS``     RO      0x0000_0000    7:0 regions with seed overflow, 15:8 regions with a framing error,
                                               31:16 regions completed, each modulo its width
0x10     ``BUSY``       RO      0x0000_0000    0 set while a configuration transfer is pending or in flight
=======  =============  ======  =============  =========================================================

Unused bits read as zero and are ignored on write. A write to a read-only register is ignored. An access to any other address
reads zero, writes nothing and completes with ``pslverr`` high. ``pslverr`` is low otherwise.

``STATUS`` counts a region when its last record is accepted. The counts reach the register through the status crossing, within
eight ``pclk`` cycles of the last record's transfer, and a read returns what the register holds in its access phase. ``BUSY``
reads 0 within ten ``pclk`` cycles of the last write or of the later reset release.

Meeting requests
================

=========================================================  ===================================================================
case                                                       outcome
=========================================================  ===================================================================
``THRESHOLD`` or ``SHARPNESS`` written while a region      the region keeps the copy it took at its first beat
is in flight
write, then a region's first beat                          the region uses the new value if its first beat is accepted more
                                                           than 40 ``clk`` cycles after the write's access phase, the old
                                                           value if before the write, and either in between (the order is
                                                           free), and a ``presetn`` within those 40 cycles may drop the write;
                                                           ``BUSY`` reads 0 once every write has landed
two writes to one register within a transfer               the last value written is sent; the first may never reach the core
write to ``THRESHOLD`` and ``SHARPNESS`` close together    each register's value lands whole; they may land in one transfer
                                                           or in two
read of ``STATUS`` while a region ends                     the old or the new counts, never a mix within one count
``cluster_ready`` low when a region ends                   records wait; the loader keeps accepting until both events are
                                                           taken, then holds ``tower_ready`` low
two updates to the same seed in successive cycles          both are added; the bypass gives the same sums as one at a time
in one sharing unit
reset of one domain during a crossing transfer             the transfer is dropped and all registers are sent again once both
                                                           sides are out of reset
access in the first cycle after ``presetn`` rises          taken normally
beat offered in the first cycle after ``rst_n`` rises      not taken: ``tower_ready`` stays low until the configuration copy
                                                           has landed
=========================================================  ===================================================================
