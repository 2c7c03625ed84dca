==============
Static IR drop
==============

The block is fed from a bump array on a 40 um pitch, VDD and VSS alternating, with the M8 and M9 mesh of ``flow/grid.tcl``
under it. ``scripts/bump_map.tcl`` (``make bump-map``) writes the map and the feed points that the ir check reads from
``signoff/clu.bumps.toml``. Every figure below is from ``signoff run ... --only ir`` at full-load power (63.5 mW on each
rail), against 2.4% of 0.7 V, which is the specification's 3% at 1.25 times full load.

Cause
=====

The first whole sign-off run read 2.67% on VDD and 2.43% on VSS. Its map fed each bump at a single point on the nearest M9
strap of its net. M9 is thin (0.4 ohm a square, 1.6 um straps), so the 10 mA of a bump entered one node of one strap and
spread along it before the M8 straps could share it out. The worst points were the memories on the south and north edges,
furthest from a bump of their rail: the lane 1 bank of slot 0 for VDD, whose centre lies 17 um from the nearest VDD bump, and
the south-west tower memory for VSS::

   fail drop/VDD: 2.6731 % (at most 2.4), 18.7 mV at g_lane[1].u_lane/g_slot[0].u_share/u_bank/u_macro (77.296, 15.192)
   fail drop/VSS: 2.4283 % (at most 2.4), 17 mV at g_tower[1].g_parity[0].u_ram/u_macro (9.44, 12.264)
   note: static, with ideal supplies: VDD at the 9 points of power.sources; VSS at the 9 points of power.sources

Fix
===

Each bump now has a round pad 16 um across, and it feeds every M9 strap of its net that crosses the pad, one point a micron
along the strap's centre line inside the pad outline. The phase of the array over the die is searched in 0.5 um steps over
one period of the VDD lattice (80 um across, 40 um up) for the smallest distance from any memory outline to a pad of either
rail, counting only pads that lie wholly on the die. It comes out at a VDD bump at (8, 14) um, which puts the bump rows at
14, 54 and 94 um, over the south and north memory rows, and leaves no memory more than 22.2 um from a pad of either rail.
``BUMP_PHASE`` replaces the search with the phase that the top level gives, and the map is then written for that phase. A bump
belongs to the block when its centre lies on the die.

The top level can place the block at any phase of its array. With a phase between 36.6 and 40 um up, only two rows of bumps
fall on the die, and between 30.9 and 40 um across only five columns, the first of them over 30 um from the west edge. That
leaves ten bumps. At (39, 39.5) um the 1.6 um straps read 3.23% on VDD. M8 and M9 straps were therefore widened to the deck's
largest width, 2 um, at 1.04 um spacing on a 6.08 um pitch, against 1.6 um on an 8 um pitch before. The other layers of the
grid are unchanged.

Results
=======

The grid trials ran on the routed prelim database with its grid rebuilt by the new ``flow/grid.tcl`` (``pdngen -ripup`` and
the grid commands, saved as ``build/flow/prelim_grid.odb``). Maps for given phases were written by the same script with
``BUMP_PHASE``, and every map but the committed one was read through a copy of ``signoff/clu.toml`` that includes it in place
of ``signoff/clu.bumps.toml``. The phases tried besides the chosen one are the furthest from the memories by the search's own
measure, and the last is the one before it with the rails exchanged.

===============  ================  ===================  ======  ======  ====================================================
``--out``        M8 and M9         bump map             VDD %   VSS %   worst place
===============  ================  ===================  ======  ======  ====================================================
so-ir-before     1.6 um, 8 um      one point a bump     2.67    2.43    VDD lane 1 slot 0 bank, VSS south-west tower memory
so-ir-b16        1.6 um, 8 um      pads, (8, 14)        1.25    1.52    VDD north tower memory, VSS lane 1 slot 1 bank
so-ir-w16        1.6 um, 8 um      pads, (39, 39.5)     3.23    2.93    west tower memories
so-ir-after      2 um, 6.08 um     pads, (8, 14)        0.93    1.25    lane 0 slot 1 bank
so-ir-g1p14395   2 um, 6.08 um     pads, (14, 39.5)     1.53    1.61    west tower memories
so-ir-g1p29395   2 um, 6.08 um     pads, (29, 39.5)     1.79    1.76    west tower memories
so-ir-g1w16      2 um, 6.08 um     pads, (39, 39.5)     1.94    1.97    west tower memories
so-ir-g1p79395   2 um, 6.08 um     pads, (79, 39.5)     1.98    1.98    west tower memories
===============  ================  ===================  ======  ======  ====================================================

The committed map and grid read::

   pass drop/VDD: 0.928 % (at most 2.4), 6.5 mV at g_lane[0].u_lane/g_slot[1].u_share/u_bank/u_macro (96.466, 101.472)
   pass drop/VSS: 1.2504 % (at most 2.4), 8.75 mV at g_lane[0].u_lane/g_slot[1].u_share/u_bank/u_macro (96.466, 101.472)
   note: static, with ideal supplies: VDD at the 293 points of power.sources; VSS at the 300 points of power.sources
   fail pending/*: nothing fails under the pending row clu:ir: remove the row

The check now fails only on the ``clu:ir`` row of ``signoff/pending``, which must be removed.

The worst phase found, (79, 39.5) um, reads 1.98% on both rails, which leaves 0.42% of the 2.4% for the drop that the top
level adds above the bumps. ``runs/ir.png`` shows the drop of each pin on one scale from 0 (dark blue) to 18.7 mV (red), VDD
above VSS: the first sign-off map, the committed map and grid, and the phase (79, 39.5) um on the committed grid. White boxes
are the memories and black marks are the feed points. It is drawn by ``scripts/drop_map.py`` from the three runs' ``ir`` output
folders and their bump maps.

Not checked
===========

The phases between those in the table were not run. DRC and LVS have not run on the wider straps, since the trial database was
never streamed. The committed map was written from the trial database, and its strap positions follow from the core outline
alone, so ``make bump-map`` on the rerun's final database must give the same points. A bump whose centre lies just off the die
is left out although most of its pad lies over the block, so the two-row figures are pessimistic.
