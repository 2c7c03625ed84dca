=======================================
Floorplan and placement at CANDIDATES 3
=======================================

The own stages ran on the synthesized netlist at ``CANDIDATES`` = 3 (``make place``, eight threads): floorplan, grid, taps,
scan flops, global placement, repair and detailed placement. Timing is at the slow corner with the 5% derates, 38 ps of setup
uncertainty, ideal clocks and placement parasitics, with every plain flop already replaced by its scan flop.

Floorplan
=========

The floorplan stage counts every plain flop at the area of the scan flop that replaces it::

   cells 11293 um2 with scan flops, macros 2849 um2, core 228.74 x 114.48 um
   [INFO IFP-0102] Core area:                        26186.613 um^2

That is 54.0% utilization on a core of aspect 1.998. The four tower memories stand at the west end, two to a lane, and the six
partial-sum banks along the north and south edges, each pair mirrored about a channel that both pin edges face.
``scripts/check_floorplan.tcl`` printed::

   utilization at floorplan 54.00%
   core 228.74 x 114.48 um, aspect 1.998
   floorplan and scan targets met

Placement
=========

=======================  =========  =========  ==========  ===========================
stage                    WNS (ps)   TNS (ps)   hold (ps)   area (um2, with macros)
=======================  =========  =========  ==========  ===========================
global placement         -39.5      -115.7     -11.3       14,257 (54%)
repair                   +87.8      0          -11.3       14,321 (55%)
detailed placement       +81.6      0          -11.2       14,321 (55%)
=======================  =========  =========  ==========  ===========================

Hold is the fast corner with ideal clocks. It is repaired after the clock tree and is not judged here. The early sign-off run
on the global-placement database counted 79,020 cells as placed.

A first global placement with ``-timing_driven`` took over 30 minutes for the timing-driven rebuffering and ended at -240 ps, on a
path from a lane's energy register through one ``INVx1`` that drives 21 loads (568 ps of slew) into the shared-energy multiplier.
That slew is a repair matter rather than a placement one, so the timing-driven mode was dropped. ``repair_design`` then buffered
142 nets, and ``repair_timing`` closed the last two endpoints.

The worst path after detailed placement runs from a lane's reciprocal register through the weight-by-reciprocal multiplier of a
sharing unit (24 cells, 1,095 ps of arrival against 1,177 ps required). Its first inverter drives 15 loads at 318 ps of slew,
so the margin grows once that fanout is buffered.

Not run here: scan stitching, the clock tree beyond the trial, and routing. The picture ``placed.png`` is drawn by
``scripts/layout_picture.py`` from the detailed-placement database (lane 0 red, lane 1 blue, loader green, event records light green,
centroid table purple, dividers yellow, macros grey).
