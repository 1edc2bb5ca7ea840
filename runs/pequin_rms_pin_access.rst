Top, pin without access point in the incremental route
======================================================

Every incremental detailed route on the routed top stopped about ten minutes in
with DRT-1231 at the scan enable pin of ``u_bridge.u_rsp_share.entry[757]``,
on a net that the ECO had not touched, and the third pass's trial of an
incremental route counted 916,275 violations halfway through its first
iteration. Both were run again on copies of the build of commit 9b40f24, with
``openroad -threads 4`` on a machine shared with other jobs, so the times below
are only a guide. Two databases were used: the timing touch's result
(``5_5_timing_touch.odb``, the input of the clock slew stage) and the
signed-off route (``5_6_clock_slew.odb``). The ECO in these runs is one
``BUFx2_ASAP7_75t_R`` put ahead of the ``D`` pin of
``u_bridge.u_dir_share.valid[2]``, at y = 1,138 um, about 265 um south of the
failing pin. Each run legalized the buffer alone and routed globally with
``global_route -start_incremental`` and ``-end_incremental``.

Cause of DRT-1231
-----------------

The detailed route of the timing touch's database, with no edit at all, stops
at the same pin::

  [INFO DRT-0267] cpu time = 00:18:39, elapsed time = 00:07:08, ...   (pin access)
      Completing 40% with 0 violations.
  [ERROR DRT-1231] Pin u_bridge.u_rsp_share.entry\[757\]$_DFF_P_/SE does not have access point

The failure therefore comes from the routed database, not from an ECO's new
neighbours. Pin access is not at fault either, since it finds points for every
pin (``#stdCellPinNoAp = 0`` in every log). The scan enable pin of
``SDFHx1_ASAP7_75t_L`` is an M2 strip 1.018 um long with a V1 at each end. The
detailed router's first iteration divides the die into workers of seven
routing cells (3.99 um) from the grid's origin. At both pins where the
router has stopped (the second one in the database that the timing ECO's trial
started from), a worker's edge falls 5 nm inside one end of the strip, and the
net's M2 wire crosses that edge and ends on the pin at the access point just
past it:

=============================  =============  ===========  ============  ==========================
Pin, database                  Strip, x (um)  Worker edge  Access point  Wire of the pin's net
=============================  =============  ===========  ============  ==========================
``entry[757]/SE``,             35.905-36.923  35.910       35.919 (west  M2 from a VIA23 at 35.541,
``5_5_timing_touch``                                       V1)           ends at 35.919
``u_req_queue.entry[76]/SE``,  10.957-11.975  11.970       11.961 (east  M2 from a VIA23 at 12.033,
``5_2_eco``                                                V1)           ends at 11.970
=============================  =============  ===========  ============  ==========================

The worker on the short side holds a 5 nm stub of the pin and none of its
access points. A route from an empty database reaches each pin at its access
points in the worker that holds them, so the route stage never meets this.
Started on a database with wires, the first iteration takes up each wired net
from its wires, and at these pins it takes the pin up in the worker on the
stub side, finds no access point inside that worker and stops. Where the wire
reaches the pin by a via on the side of its access points, nothing goes wrong.
After the clock slew stage routed ``net10916`` again, its wire reaches
``entry[757]/SE`` from a VIA23 at x = 35.937 um, and the same one-buffer ECO on
the signed-off database routed to the end with the plain
``detailed_route`` (0 violations, 1,064 s). Any route from scratch can leave
such a wire somewhere else. The tile's case (``u_eject_south.entry[476]/SE``
in ``ring_tile_eco.rst``) was not looked at, since its database is gone.

Cause of the 916,275 violations
-------------------------------

The third pass's ECO session extracted the routed wires to time them
(``extract_parasitics``) before its edits and its incremental route.
Extraction orders each net's wire. On the signed-off database, 0 of 50,692
wired nets were ordered before it and all of them were ordered after it. It
also splits 6,306 wires at their branch points into more, overlapping pieces of
the same metal, for example::

  before  M3 44568 1412442 44586 1413270
  after   M3 44568 1412442 44586 1412874
          M3 44568 1412856 44586 1413270

Each marker that the router printed names one net only (``marker -- src:
net10018 ... on Layer M3``; of the 97 printed, 72 are on M3 and 25 on M2), so
the router finds fault with the pieces of a net against each other. The one-buffer ECO on the signed-off database, with extraction in
the same session first, gave::

      Completing 20% with 0 violations.
      Completing 30% with 646615 violations.
      Completing 50% with 974511 violations.
      Completing 100% with 1630664 violations.

where the same route without extraction had 0. A session that read the
extracted database back from disk, with no edit, counted 646,582 at 30%, so
the effect lies in the stored wires. The
comment in ``flow/top_eco.tcl`` that the router "routed every net again from
the new guides over the old wires" does not describe this. None of the flow's
own databases carries ordered wires (``5_route``, ``5_2_eco`` and ``6_final``:
0 ordered), because every stage writes its database before it extracts.

Fix
---

``flow/eco_route.tcl`` gives ``eco_route NETS REPORT ?AREAS? ?ROUNDS?``, which
routes the given nets in detail and keeps every other wire as it is. It
destroys the wires of the given nets. It then holds every other wired signal
net: the net is marked special, its shapes are copied into a special wire, and
its wire and guides are taken off and kept. After ``detailed_route`` it gives
each held net its wire and guides back, and compares every wire with its shapes
from before. The router reads the held nets as fixed shapes, so it never takes
up their pins from their wires and never moves them, and it skips them in pin
access. A held wire cannot make way for a new or moved cell either, so nets
whose M1 or M2 wires meet one of the areas (the boxes of the new, resized and
moved cells) are routed again as well. Where violations remain against held
wires, the held nets that the report names join a further round, up to three.
The global routes of the given nets must be written beforehand. In a
stage it follows the edits and the legalization:

::

  global_route -start_incremental
  # edits, then detailed_placement of the new and moved cells only
  global_route -end_incremental
  source flow/eco_route.tcl
  set result [eco_route $touched_nets $report $cell_boxes]
  if {[dict get $result violations]} {
    error "[dict get $result violations] router violations"
  }

Two workarounds are built in. Guides left on a held net stop the router with
DRT-0218 ("Guide is not connected to design"), so the guides are taken off for
the route. Five routes whose held pins kept their stored access points ended
``detailed_route`` with ``double free or corruption (!prev)``, whether the held
wires were detached, destroyed or left in place, so those points are cleared.

One-buffer trials:

===========================  ================  ==================  ===============  ===========  ===========
Run                          Database          Route               Time of the      Violations   Held wires
                                                                   detailed route                changed
===========================  ================  ==================  ===============  ===========  ===========
no edit                      5_5_timing_touch  ``detailed_route``  stopped after    DRT-1231     -
                                                                   about 12 min
one buffer                   5_6_clock_slew    ``detailed_route``  1,064 s          0            not counted
one buffer, extracted first  5_6_clock_slew    ``detailed_route``  first iteration  1,630,664    -
                                                                   7 min 21 s,
                                                                   stopped
one buffer                   5_6_clock_slew    ``eco_route`` (*)   247 s (309 s in  0            0 of 50,691
                                                                   all)
one buffer                   5_5_timing_touch  ``eco_route``       12 s (35 s in    0            0 of 50,566
                                                                   all)
one buffer, extracted first  5_5_timing_touch  ``eco_route`` (*)   75 s (120 s in   0 (28 after  0 of 50,565
                                               with the buffer's   all)             the first
                                               box                                  iteration)
===========================  ================  ==================  ===============  ===========  ===========

The time "in all" adds the holding, the release and the comparison of every
wire. The route on the signed-off database spent 3 min 57 s of its 247 s in
track assignment, which took 13 s in the other runs, while the machine was
short of memory. Rows marked (*) ran an earlier form of the procedure without
the further rounds. Each of them finished in its first round, where both forms
do the same.

The route on the timing touch's database is the case that the stages could not
route without destroying wires::

  eco_route: 2 nets to route, 0 more whose wires meet the areas
  eco_route: round 1 routes 2 nets and holds the wires of 50566
  Number of snets:          50568
  Number of nets:           54
  [INFO DRT-0199]   Number of violations = 0.
  eco_route: 2 nets routed in 12 s over 1 rounds, 0 violations, 0 of 50566 held wires changed

The stages' own ECOs were routed again from the databases that they had
written ahead of their detailed route, with their lists of touched nets. The
areas were the boxes of the cells whose place or footprint differs from the
stage's input, so that threshold swaps do not count:

=====================  ========================================  ===========================================
ECO                    In the stage (8 threads)                  ``eco_route`` (4 threads)
=====================  ========================================  ===========================================
clock slew split,      DRT-1231 after 6 min 45 s; then the 11    6 cells, 28 nets for the areas, 39 nets
11 touched nets        nets and ``net10916`` in 16 min, clean    routed in 252 s (287 s in all), 0
                                                                 violations, 0 of 50,531 held wires changed
timing mend,           DRT-1231 after 5 min; then every signal   not finished: the run ended with the
334 touched nets       net (50,230) again in 22 min, clean       machine, and no figure was read
=====================  ========================================  ===========================================

Without the areas, the split's 11 nets stood at 34 violations (shorts on M2 and
spacing on M3 next to held wires) after the fifth and sixth iterations, and the
run was stopped there. No route listed here needed a further round, so the
rounds after the first have not been exercised.

Not checked
-----------

The procedure was run on one-buffer ECOs and on the clock slew split's ECO,
outside the stages; the timing mend's ECO did not finish. It has not been wired
into the stages, and sign-off did not check any of its results. The router's count in ``eco_route`` covers only the workers that it
routed. A plain ``detailed_route -droute_end_iter 1`` over the result of the
24 s run, which judges every wire on the die in its first iteration, found 0
violations (1,014 s). The same check cannot run on the timing touch's result,
where it stops at ``entry[757]/SE`` as before. After
the route, the held nets' pins have no stored access points. A later
``detailed_route`` or ``pin_access`` computes them again, but a route with
``-no_pin_access`` would not find them. Where legalization puts a new cell
under an untouched wire, the router cannot move that wire unless its net is
routed again, and that happens only through the areas. The router's handling
of wires at worker edges above was read from its results, not from its source.
