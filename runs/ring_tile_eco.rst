Tile, timing repair on the routed database
==========================================

A repair stage on the routed tile was tried by hand: repair timing on the
routed database and route only the nets that the repair changed, so that the
last violations can be fixed without a new route stage of about 100 minutes.
The trial ran on ``5_route.odb`` of the tile's full pass (flow commit 3f118f1,
``runs/ring_tile_full_pass.rst``), copied into a build folder of its own, on 3
threads. Its script is not part of the flow, because it does not work yet, and
is described below step by step.

That routed tile misses setup at SS by 103.7 ps on extracted wires, every miss
through the delay cell ``hold10120`` (HB4xp67) on ``net499``, the output of the
port buffer ``input499`` of ``ring_nb_in[277]``. The demonstration repair takes
that cell out, repairs hold with ``repair_hold_keeping_ring_inputs``
(``flow/hold_keep.tcl``), and routes the changed nets.

Cause of GRT-0703
-----------------

The earlier script's log names its line 41, which is ``remove_buffers`` and
not ``global_route -start_incremental`` on line 40. The incremental start
itself passed in 3 s on the routed database, alone, after
``set_routing_layers`` and the layer adjustment, after the constraints, and
after extraction and ``read_spef``. The database holds what the route stage
left: guides on 24,945 of 24,958 signal nets (233,432 boxes, 69,299 of them on
M1 for pin access), the same nets' wires, M2 to M6 as its routing layers, the
detailed router's access points, and no fillers, which the final stage adds.

``remove_buffers`` joins the global routes of a buffer's two nets at its pins.
The global router rebuilds those routes from the stored guides, and on them the
join failed for 304 of the 566 delay cells behind the ring inputs' port
buffers: every one of the 257 whose input and output pins lie in two routing
cells (0.57 um), and 47 of the 309 others. ``hold10120`` alone passed. With
``pin_access`` run first, as ``flow/route.tcl`` does ahead of its global route,
all 566 passed, but that session then crashed (signal 11) in ``global_route
-end_incremental`` after the repair.

The same routes break the resizer. On a database with routes it builds its
buffer trees from them, and the setup repair stopped with

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'ring_sb_out\[231\]$_DFF_P_/QN'
  and net '_03826_' at grid (34485, 123975): found route to 1 pins, expected 2

``repair_design`` stopped the same way on net ``_12573_``, and the buffer
removal move of the setup repair crashed in ``Resizer::stitchTrees``. Without
``-start_incremental`` the buffering move crashed in
``GlobalRouter::getPinGridPositions``.

A full ``global_route`` on the routed database is no way to regenerate the
guides. It routes no net that has wires (``Routed nets: 0``) and leaves all
233,432 guides as they were.

A third fault appeared at the detailed route. ``extract_parasitics`` rewrites
the encoding of every net's wire in the database (all 24,945 routed nets), and
the detailed router, run in that session, read the tile as unrouted against
its own wires:

::

  Completing 30% with 342486 violations.

The same ``detailed_route`` on the database as written had 32 violations at
that point. The trial therefore extracted the wires in a session of its own.

The sequence
------------

#. Read ``5_route.odb`` with both corners and the functional constraints, and
   set the routing layers and layer adjustment of the route stage.
#. Extract ``5_route.odb`` in a separate session and read the SPEF for both
   corners.
#. ``global_route -start_incremental``, which loads the guides.
#. Take out each delay cell behind a ring input's port buffer whose setup slack
   is below the margin (15 ps). The loads are moved to the port buffer's net
   with odb, in place of ``remove_buffers``, and the global router counts that
   net as changed.
#. ``repair_timing -setup -skip_buffering -skip_buffer_removal``, then
   ``repair_hold_keeping_ring_inputs`` with the port buffer's net kept.
#. Lock every unchanged cell, ``detailed_placement``, unlock, and
   ``check_placement``.
#. ``global_route -end_incremental``.
#. Take the wires off every net whose pins changed or moved, and off the nets
   whose wires the repairs had already dropped (the resizer takes the wire off
   each net that it edits or only tries).
#. ``detailed_route``, write the repaired database, extract it, and compare.

``repair_design`` is not run, because of RSZ-0074 above.

Result
------

The stage does not work yet. The trial with this sequence repaired the tile and routed the changed nets globally, and its detailed route
then stopped 40% of the way through the first pass:

::

  eco: before, slow setup worst -103.7 ps, fast hold worst 4.1 ps
  eco: hold10120 on net499 leaves -103.7 ps of setup
  eco: slow setup worst 4.2 ps after the removal
  [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT
  [INFO RSZ-0032] Inserted 16 hold buffers.
  eco: 16 cells added, 1 removed, 7 resized, 0 moved by legalization
  [INFO GRT-0009] rerouting 18 nets.
  eco: 65 nets to route again, 49 wires taken off
      Completing 40% with 41 violations.
  [ERROR DRT-1231] Pin u_eject_south.entry\[476\]$_DFF_P_/SE does not have access point

So no repaired database was written, and there is no timing on extracted wires
after the repair. The figures after the repair below are the resizer's own, on
the extracted wires of the unchanged nets and placement estimates for the
changed ones.

=====================  =============================  ===================================
Figure                 Before (extracted, 3f118f1)    After the repair (resizer estimate)
=====================  =============================  ===================================
setup at SS, worst     -103.7 ps                      +5.0 ps (7 endpoints under 15 ps)
hold at FF, worst      +4.1 ps                        +6.0 ps
cells                  24,130 without taps            +16 delay cells, -1, 7 resized
router violations      0                              41 at 40% of the first pass, stopped
=====================  =============================  ===================================

The run took 26 minutes on 3 threads: about a minute to read the tile, extract
it and repair, 10 minutes of pin access in the detailed router, and 13 minutes
of the first routing pass up to the stop. The first pass on 3 threads walks
the whole tile, so an ECO route here costs at least 35 minutes however small
the change.

DRT-1231 is the case in which the detailed router finds no access point for a
pin on a routed block after new cells are placed beside it. The next step is
to take the wire off the net of each such pin as well and route again, and the
stage has to find those pins without a 25-minute attempt each, for example
from ``pin_access`` run after legalization.

Not checked
-----------

Whether the detailed router keeps the wires of untouched nets (the stage counts
them, but did not get that far), timing on extracted wires after the repair,
slew and capacitance (``repair_design`` is not run), the same repair at the
top, and sign-off on a repaired database. The trial compared the delay cells'
setup slack in ps, unlike ``flow/hold_keep.tcl``, whose comparison scales it by
1e12 (see ``runs/ring_tile_full_pass.rst``).
