===========
Closing run
===========

The closing run is one ``make signoff`` from a clean clone of the repository with an empty ``build/``, with eight threads for the
flow and six for the sign-off (``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record``). It rebuilt synthesis, every
own stage to the ECO stage and the final database, streamed the GDS, built the hand-off views, and ran ``signoff run
signoff/clu.toml`` and every own check on the result.

Start and restarts
==================

The run was started four times, each time from an empty ``build/``. The first start reached the clock tree and was stopped
because the scan stitch had taken chain tails from other chains (lengths 1,435 to 1,443), which the floorplan check fails. The
second start was stopped after a minute to take the fix of the power check's activity dumps, and the third, in placement, to take
an ECO stage that reads its extraction into both corners (it had also locked every routed cell before repair, which a commit
before it changed). The fourth start, from commit ``58fa312``, is the run recorded here.

A trial of the ECO stage on the first pass's routed database then stopped in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_centroid_table/_06941_/Y' and net
   'u_centroid_table/_01080_' at grid (147345, 65265): found route to 2 pins, expected 10

The resizer estimated a changed net from its old wires, which no longer reached the net's new pins. The ECO stage now sets the
resizer's parasitics source to placement for the nets it changes, keeps the extracted parasitics of every other net, repairs hold
without setup cost, and leaves the incremental global route's congestion to the router (commit ``bb669cc``). On the first pass's
database this took hold from -52.6 to +10.0 ps and setup from -66.5 to +10.6 ps with 410 hold buffers, by the stage's own
extraction. The clone was brought to ``bb669cc`` while its detailed router was running, before the ECO stage began.

Stages
======

=====================  ============  ========================================================================================
stage                  finished      figures
=====================  ============  ========================================================================================
synthesis              04:20         79,506 cells, 13,207.8 um2 with the macros (freeze: 79,044 and 13,197.2)
floorplan              04:21         sized on the frozen 14,142 um2, core 228.74 x 114.48 um, 54.04% at the floorplan
repair                 04:25         71 input and 94 output port buffers, the scan enable's tree, setup +62.7 ps
clock tree             04:29         1,453 register-gate and 125 unit-gate copies, 609 delay cells, 257.5 to 355.2 ps at SS
clock-tree repair      04:32         2,593 hold buffers, setup +35.3 ps, hold -3.3 ps, 15,473 um2
global route           04:44         no overflow, 29.3% of the resources (M2 55.9%), 768,137 um, setup +41.7 ps, hold -10.2 ps
detailed route         06:34         0 violations after 7 passes, 1 h 50 min on eight threads, 32.3 GB at its peak
=====================  ============  ========================================================================================

The ECO stage's extraction of the routed database read setup +45.6 ps and hold -12.8 ps on 267 endpoints.

ECO
===

With ``bb669cc`` the ECO stage inserted 96 hold buffers (hold +10.0 ps, setup +45.6 ps by its own view), routed them
incrementally, and started the detailed router on the block. The router took every net up again and met 2,194,159 violations,
with 39 GB in use, after 17 minutes of its first pass::

    Completing 70% with 2194159 violations.
    elapsed time = 00:16:37, memory = 38866.47 (MB).

The run was stopped there, since a second full routing would not end in the time left. The ECO stage now keeps every wire: it
swaps cells on the worst hold paths at FF to a slower threshold flavour of the same footprint, which keeps pins and wires in
place, while the setup slack at the swapped output stays above 25 ps (commit ``ab3d00e``). Clock-network cells are never
swapped, since a slower clock cell moved the capture clock of its whole branch and made hold worse (-12.8 to -21.6 ps in a trial
that swapped them), and a flop is swapped only where its own inputs keep 5 ps of hold slack. On the routed database the stage
took hold from -12.8 to -7.2 ps and kept setup at +43.3 ps, with 7,933 cells swapped. The misses left are scan links between
clock branches, flop to flop with nothing between, which only a buffer would mend.

The clone was brought to ``ab3d00e`` and ``make signoff`` was run again in it. Only the ECO stage and what follows it ran again,
since no input of an earlier stage had changed. Between ``58fa312`` and ``ab3d00e`` only ``flow/eco.tcl``, documents and run
records differ, so the earlier stages ran on the same inputs as a clean build of ``ab3d00e``.

Sign-off
========

``signoff run signoff/clu.toml --out build/signoff -j 6 --record`` on the final database ended::

   SIGNOFF FAIL clu (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, rebuilt; open: slack, clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

``rtl`` and ``ir`` failed only because nothing failed under their pending rows any more, and ``rebuilt`` because the committed
views were still those of the first pass. The rows are removed and the views committed from this run.

==========================  ==========================================================================================
check                       result
==========================  ==========================================================================================
setup                       +43.3 ps at SS in func, met in both modes at SS, TT and FF
hold                        -16.3 ps at FF, -15.1 ps at SS, on ``rst_n`` to ``u_control/reset_port`` (6 endpoints)
clocks                      clock-pin slew met; port-register skew 73.6 ps at SS against 62.5 (TT and FF met)
electrical                  793 test-enable pins of the gate copies over 320 ps of slew at SS (worst 1.11 ns)
ir                          1.26% at full-load power (limit 2.4%), passed
rtl, equiv, gatesim         passed; 6 of 36,531 compare points rest on 20,000 random cycles
crossings, structure        passed
routing, drc, lvs           failed: corner-spacing markers on M2 to M7 (8,698 on M3), V1 enclosure markers in the GDS, and
                            21 M2 wires or vias of the database missing from the GDS
power, goals                passed; die 26,932.6 um2 against 27,200
==========================  ==========================================================================================

The router reported no violation on the same database, and the first pass's database passed routing, drc and lvs with the same
checks. The cause is not found. The threshold swaps of the ECO stage are not it by themselves, since the three flavours' LEF
views give every cell the same pin shapes. The markers cluster in the middle of the core (105 to 115 um, 50 to 58 um), where the
centroid table and the clock-gate copies of the lanes stand.

Own checks
==========

==========================  ==========================================================================================
check                       result
==========================  ==========================================================================================
``make scan-shift``         9 of 9 chains, 11,622 flops
``make four-state``         no output unknown after reset, ``scan_out`` included
``make clock-tree-check``   240.2 to 371.3 ps at SS (skew 131.1 ps), 165.5 to 260.1 ps at FF (skew 94.7 ps): missed
``make slvt-share``         26.4% against 32%
``make outline-check``      aspect 1.980, utilization 59.1%, pins on their edges
``make power-ratio``        idle 7.2%, quarter 54.4% of a full load of 23.899 mW: quarter missed
``make view-check``         read the views committed before the run: 420 faults at SS; on the committed views of this run
                            afterwards: 242 port figures within 5 ps or 3% at SS, TT and FF
==========================  ==========================================================================================

The mean clock insertion that the port constraints of the views carry is 288.8 ps at SS, 232.3 ps at TT and 203.4 ps at FF,
against 396.5, 324.0 and 286.8 ps on the first pass's database.

The per-unit power table shows why the quarter-load ratio rose from 45.9% to 54.4%: the small trees under the lane gates' copies
(729 buffers) draw 6.8 mW at full load and 82% of it at quarter load, since they run whenever a lane runs, and the 1,578 gate
copies draw 2.4 mW. The empty sharing slots now fall to 12 to 13% of their full-load power, against 19% before the RTL change.
