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
extraction. The clone was brought to ``bb669cc`` while its detailed router was running, before the ECO stage began. Between
``58fa312`` and ``bb669cc`` only ``flow/eco.tcl``, the two documents in ``doc/`` and ``runs/runs.rst`` differ, so every stage
before the ECO stage ran on the same inputs as a clean build of ``bb669cc``, which the stage hashes confirm.
