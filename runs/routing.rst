=======
Routing
=======

The routed database comes from the clock-tree repair of the second scan order (``runs/scan.rst``), through
``flow/global_route.tcl`` and ``flow/detail_route.tcl`` on twelve threads.

Global route
============

The first global route ran with repair of setup and hold inside an incremental route. Setup repair finished at once, but hold
repair on the global-route parasitics found 906 endpoints and then printed no iteration for twelve minutes::

   [INFO RSZ-0046] Found 906 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -71.102 | -15551.384 | u_centroid_table/centroid_x[103]$_DFFE_

Each hold move reroutes its nets in the incremental route. The run was stopped and hold repair moved to the ECO stage, on
extracted parasitics. The rerun kept repair of slew, capacitance and setup only::

   [INFO RSZ-0038] Inserted 71 buffers in 36 nets.
   M2              598047        320638           53.61%             0 /  0 /  0
   Total          3581436       1037767           28.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 756444 um
   worst slack max 1.7
   worst slack min -71.1

There is no overflow on any layer, and M2 is the most used at 54%.

Detailed route
==============

104,267 fillers were placed ahead of the router, which then took 1 hour 15 minutes with a peak of 32.8 GB::

   violations by iteration: 33702, 6375, 5392, 337, 51, 1, 1, 0
   Total wire length = 603983 um.
   Total number of vias = 1004174.
   [INFO ANT-0002] Found 0 net violations.

After routing, the stage reports +78.0 ps of setup and -27.4 ps of hold on placement parasitics, which are not the routed
figures. The extracted ones are in ``runs/signoff.rst``.

ECO and final stages
====================

``flow/eco.tcl`` extracts the routed database and, when setup or hold misses, repairs with the routed cells locked, destroys
the wires of every net whose pins changed, and routes again. It has not run on this database: the detailed route ended after the
time planned for it, and the router's 33 GB beside a whole sign-off run would not fit the machine's 47 GB. The sign-off run
therefore read the detailed-route database, written out by the steps of ``flow/final.tcl`` (supply connection, renaming of the
clock-delay nets, netlist and DEF) and streamed by the platform's ``do-gds`` target, under the stage name ``prelim``.
``make final`` runs the ECO stage first.
