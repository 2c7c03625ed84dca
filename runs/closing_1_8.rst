=========================================================
Release 1.8 work: status crossing held through a reset
=========================================================

Release 1.8 is release 1.7's design with one RTL change in the status crossing, rebuilt by a clean run from the changed RTL.

The fault
=========

``rtl/clu_cdc.sv`` cleared ``status_bundle`` whenever the core end's link reset was low. The ``pclk`` end's link reset comes one
to two ``pclk`` cycles later, once ``u_core_alive`` has synchronized the core reset, and until then the ``pclk`` end could still
load ``status`` from the bundle. A ``rst_n`` alone 14 to 21 ``clk`` cycles after a status send cleared the bundle just before
that load, so the 32 ``status`` flops, which have no synchronizer, could take some bits of the new counts and some zeros. RTL
simulation resolves the race for every bit at once, so the port-level bench passed.

The bundle now has no reset and loads only on a send while the core end's link reset is released, as ``config_bundle`` does.
``make crossing-check`` fails the old RTL in ``test=reset_min`` and at all 14 ``pclk`` phases of its unit bench (a take 0.245 ns
after the clear at 3.37 ns), and passes the new one; ``runs/rtl_freeze.rst`` has the check, its bad inputs and what it cannot see.

A clean run was chosen over an ECO on release 1.7's routed database. The change takes the clear out of 32 flops' next-state logic,
which synthesis merges into the gates around them, so an ECO would re-map logic by hand on the routed block, and release 1.7's
databases were not on this machine.

First start: the placer diverged
================================

The first clean run at ``8ee541e`` was stopped at the tree stage. Its repair stage ran about 52 minutes where release 1.7's netlist
takes 3.5, and placed five times the buffers. The second global placement pass had diverged below an overflow of 0.2 and was not
reverted (``global_place.log``)::

      340 |   0.2257 |  2.933139e+05 |   +0.22% |  4.31e-06 |
      350 |   0.1996 |  3.012772e+05 |   +2.71% |  6.35e-06 |
      360 |   0.2310 |  4.578920e+05 |  +51.98% |  9.23e-06 |
      370 |   0.2376 |  7.312657e+05 |  +59.70% |  1.33e-05 |
      ...
      459 |   0.0983 |  1.567906e+06 |          |  4.01e-04 |

Release 1.7's netlist, placed again on this machine from its own commit, diverged at the same overflow in both passes. Its second
pass was reverted by the placer's own check (``GPL-0324``, ``Revert to iter: 346 overflow: 0.213``), which is where the released
placements came from, and its first pass was not reverted (wire length 2.8e5 to 4.3e5 um). The divergence check is a heuristic
of the placer, and which passes it catches depends on the netlist.

The release 1.7 column was placed at two threads, the two starts at ten. Both passes now stop at an overflow of 0.2 (``flow/global_place.tcl``, ``882d305``), ahead of the divergence in every pass seen.

=======================================  ===================  ==================  ==================
figure                                   release 1.7 netlist  first start         second start
                                         (``3093df3``)        (``8ee541e``)       (``882d305``)
=======================================  ===================  ==================  ==================
second pass, end                         iter 346 (revert)    iter 459            iter 350
second pass, overflow                    0.213                0.098               0.199
second pass, wire length (um)            2.93e5               1.57e6              2.94e5
repair stage, buffers in nets            1,551 in 485         7,723 in 3,271      1,531 in 480
repair stage, area                       +2.7%                +13.1%              +2.6%
repair stage, worst setup (ps)           +100.1               +10.1               +101.6
=======================================  ===================  ==================  ==================

Clean run
=========

``/usr/bin/time -v make signoff SIGNOFF_ARGS=--record`` at ``882d305`` in a clone of its own with a new empty ``build/``, ten
flow threads and eight sign-off threads, from 13:45 to 16:11 UTC on 2026-12-27: 2 h 25 min 31 s wall time, peak resident
memory 32,658,452 kB. Global route took 24 min and detailed routing 57 min (nine passes, no violation left). Its sign-off passed
28 checks and failed ``rebuilt`` alone, against release 1.7's views, and so did ``make view-check``; every other own check
passed. The new views were committed in ``474f400``, and ``make view-check`` then passed on them at SS, TT and FF.

Global route ran all ten closing rounds. Setup (+100.0 ps), hold (+14.0 ps) and overflow (none) met their floors from round 2,
and 14 pins stayed over the stage's slew target of 235 ps, under the 320 ps limit, which ``repair_design`` found as two
violations and did not mend. The ECO plan read +99.3 ps of setup at SS and +4.1 ps of hold at FF on the routed block, moved
8,657 cells from SLVT to LVT in its 400 ps and 300 ps passes and undid its 200 ps pass, which would have cost 10.4 ps of setup.

=============================================  =====================  =====================  =====================
figure                                         release 1.7            release 1.8            limit or target
=============================================  =====================  =====================  =====================
setup at SS, ``func`` and ``scan``             +39.2 ps, +875.5 ps    +99.5 ps, +895.2 ps    +54.2 ps (plan)
hold at SS, TT, FF                             +20.1, +12.2, +2.1 ps  +32.8, +19.8, +4.1 ps  0 ps
``clk`` at SS, routed                          329.5 ps, skew 74.4    338.6 ps, skew 79.8    350 ps, 80 ps
``clk`` at FF, routed                          241.2 ps, skew 65.2    250.3 ps, skew 68.5    350 ps, 80 ps
``clk`` at SS, global-route estimate           362.3 ps, skew 74.6    382.3 ps, skew 77.4
clock-pin slew at TT                           32.6 ps                35.1 ps                60 ps
port-register skew, SS                         27.2 ps                29.2 ps                62.5 ps
worst slew, SS                                 296 ps                 294 ps                 320 ps
full load, standard cells at TT                19.290 mW              19.429 mW
quarter load, idle                             38.1%, 3.5%            38.5%, 3.8%            45%, 15%
sign-off power at TT, with the memories        61.48 mW               61.61 mW
IR drop, VDD and VSS                           0.92%, 1.24%           0.92%, 1.24%           2.4%
synthesized cells                              80,246                 79,965
cells and cell area, routed                    85,193, 12,605.5 um2   85,331, 12,621.7 um2
buffers and delay cells                        1,234.9 um2            1,267.2 um2
of which in the clock network                  666, 186.5 um2         697, 187.4 um2
hold cells                                     4,428                  4,709
hold cells on a path within 100 ps of setup    none                   none
SLVT share                                     6.4%                   10.7%                  32%
=============================================  =====================  =====================  =====================

The tree stage read the same insertion as release 1.7's (317.0 ps on the mean and 344.1 ps at the latest main-kind sink at SS),
but global route's estimate came out 20 ps later at the latest sink, and the routed tree 9.1 ps later, 338.6 ps. The skew, 79.8
ps, is 0.2 ps inside its limit. The offset from global route to routing was -43.7 ps at SS (-32.8 ps in release 1.7). Where the
added global-route delay lies by level was not read.

Setup at SS rose from +39.2 ps to +99.5 ps, which meets the plan's +54.2 ps. The reducer's round trip through the centroid table,
release 1.7's worst path, now reads +123.4 ps. The worst path starts at a tower memory's read data (``rd_out[20]`` of
``g_tower[1].g_parity[1]``) and ends at a sharing unit's centroid register, so the worst setup slack rests on the memories'
typical-only view. Why the round trip gained 84 ps was not read; the placement differs from release 1.7's everywhere.

Hold at FF is +4.1 ps, on ``u_loader/u_lister/word_count[0]`` to a tower memory's write data. The SLVT share is 10.7% against
6.4%, with the ECO's 200 ps pass undone, and there are 281 more hold cells. Neither was read further.

Records: ``runs/paths_1_8.rst`` (``scripts/paths_record.py``), ``runs/routed.png``, the rows of ``runs/runs.rst``, and
``runs/release.rst``.

What was not done
=================

- The 14 pins over the global-route slew target and the late global-route clock estimate were not read further.
- The idle power split by clock level (``make power-split``) was not run.
