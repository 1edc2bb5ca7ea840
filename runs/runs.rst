Runs
====

Each run of the flow that decided something, in order. Timing is setup at SS
(0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, with ideal clocks up
to placement and the clock tree after it. Hold is at FF. A dash means that the
stage did not produce the figure. The records beside this table give the
causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``ring_tile`` trial synthesis, EJECT_DEPTH 2 to 6
     - 28ad5e1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 11,094 to 15,520 cells
     - ``ring_tile_place.txt``
   * - ``ring_tile`` placement
     - 28ad5e1
     - placement
     - +0.9 ps
     - 0.0 ps
     - -
     - -
     - -
     - 3,226.5 um2
     - ``ring_tile_place.txt``
   * - ``ring_tile`` first route
     - 4a05e75
     - GDS, sign-off
     - -27.6 ps
     - -231.8 ps
     - +1.6 ps
     - 0
     - 0
     - 3,919.8 um2
     - ``ring_tile_route.rst``
   * - ``ring_tile`` closure rebuild
     - be42ac1
     - global route (detailed route unfinished)
     - +29.3 ps
     - -
     - +9.2 ps
     - 0
     - -
     - 3,247.6 um2 placed
     - ``ring_tile_closure.rst``
   * - ``pequin_rms`` placement 1
     - 28ad5e1
     - placement
     - -310.2 ps
     - -1,914.8 ps
     - +12.6 ps (SS)
     - -
     - -
     - 4,351.3 um2 of own cells
     - ``pequin_rms_place.rst``
   * - ``pequin_rms`` placement 2
     - 69c6fa5
     - placement
     - -29.1 ps
     - -472.7 ps
     - -
     - -
     - -
     - 4,396.8 um2 of own cells
     - ``pequin_rms_place.rst``
   * - ``pequin_rms`` placement 3
     - not committed
     - placement
     - -830.5 ps
     - -15,812.8 ps
     - -
     - -
     - -
     - -
     - ``pequin_rms_place.rst``
   * - ``pequin_rms`` placement 4
     - 69c6fa5
     - placement
     - -224.3 ps
     - -523.9 ps
     - -
     - -
     - -
     - -
     - ``pequin_rms_place.rst``
   * - ``pequin_rms`` placement 5
     - not committed
     - placement
     - -113.0 ps
     - -267.8 ps
     - -
     - -
     - -
     - -
     - ``pequin_rms_place.rst``
   * - ``pequin_rms`` placement 6
     - 4a05e75
     - placement
     - -5.2 ps
     - -51.5 ps
     - -
     - -
     - -
     - 4,374.0 um2 of own cells
     - ``pequin_rms_place.rst``
   * - ``ring_tile`` with the northbound kept entry, whole sign-off
     - 48697fe
     - GDS, sign-off (FAIL: gatesim, clocks; open: slack)
     - -39.3 ps
     - -4,058 ps
     - +1.6 ps
     - 0
     - 0
     - 3,995.9 um2
     - ``ring_tile_signoff.rst``
   * - ``pequin_rms`` first clock tree of the tree builder (trial)
     - 260080f
     - clock tree, stopped
     - -1,649.6 ps
     - -
     - -2,274.8 ps
     - -
     - -
     - -
     - ``pequin_rms_clock.rst``
   * - ``pequin_rms`` own trunk, trial on the placed top
     - 362a03f
     - clock tree
     - -250.2 ps
     - -9,053.1 ps
     - -292.1 ps
     - -
     - -
     - -
     - ``pequin_rms_clock.rst``
   * - ``ring_tile``, full pass from a clean build (route lost once on a missing report)
     - 3f118f1
     - GDS, sign-off (FAIL: slack, electrical; open: clocks)
     - -105.4 ps
     - -23,030 ps
     - +4.2 ps
     - 0
     - 0
     - 3,909.4 um2
     - ``ring_tile_full_pass.rst``
   * - ``pequin_rms`` clock tree trials on the tile's clock-tree views
     - 372dd65 to 9f09084
     - clock tree
     - -72.9 ps
     - -311.6 ps
     - +1.1 ps
     - 14 (global route on the placed top, 10 iterations)
     - -
     - -
     - ``pequin_rms_clock.rst``
   * - ``ring_tile``, second pass: hold repair behind the forks, far clock sinks moved
     - d3fae75
     - GDS, sign-off (FAIL: clocks on its stale pending row; open: slack, electrical)
     - -12.7 ps
     - -13.7 ps
     - +6.7 ps
     - 0
     - 0
     - 3,912.5 um2
     - ``ring_tile_full_pass.rst``
   * - ``pequin_rms`` global route trials on the top's tree database, clock layers
     - 1fae903 with d3fae75's repair
     - global route
     - -141.3 ps
     - -33,061 ps
     - -33.5 ps
     - 37 (clock nets on M6 and M7)
     - -
     - -
     - ``pequin_rms_clock.rst``
   * - ``ring_tile`` repair on the routed database of 3f118f1, by hand
     - 3f118f1 with a trial script
     - detailed route stopped (DRT-1231)
     - +5.0 ps (resizer estimate)
     - -
     - +6.0 ps
     - -
     - 41 at 40% of the first pass
     - -
     - ``ring_tile_eco.rst``
   * - ``ring_tile``, final stage with flavour swaps, sign-off with ``--record``
     - 4ade0a6
     - GDS, SIGNOFF PASS
     - +5.0 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 3,912.5 um2
     - ``ring_tile_full_pass.rst``
   * - ``pequin_rms`` second pass, split gates as sinks of the region's net
     - 8688afa
     - clock tree
     - -75.7 ps
     - -1,113 ps
     - -9.1 ps
     - -
     - -
     - -
     - ``pequin_rms_second_pass.rst``
   * - ``pequin_rms`` second pass, split gates hung on the region tree's leaves
     - 1556afa
     - clock tree
     - -88.4 ps
     - -827 ps
     - -3.1 ps
     - -
     - -
     - -
     - ``pequin_rms_second_pass.rst``
   * - ``pequin_rms`` second pass, route stage through make
     - 1556afa
     - detailed route stopped at 1,302 violations
     - -2.7 ps (global route)
     - -
     - -86.6 ps (global route)
     - 4,831
     - 1,302
     - -
     - ``pequin_rms_second_pass.rst``
   * - ``pequin_rms`` second pass with both columns, every stage through make, sign-off in part
     - 6280ea4
     - GDS
     - -61.2 ps (sign-off)
     - -757 ps
     - -35.7 ps (sign-off)
     - 0
     - 55
     - 60,797.1 um2
     - ``pequin_rms_second_pass.rst``
   * - ``pequin_rms`` second pass, whole sign-off
     - 6280ea4
     - sign-off
     - -61.2 ps
     - -
     - -35.7 ps
     - 0
     - 55 (lvs 4 shorts)
     - -
     - ``pequin_rms_second_pass.rst``
   * - ``pequin_rms`` third pass, every stage through make up to route (build lost before the ECO stage)
     - 320ad9c
     - detailed route
     - -25.8 ps (global route, after repair)
     - -
     - -32.5 ps (global route)
     - 0
     - 24 shorts
     - -
     - ``pequin_rms_third_pass.rst``
   * - ``ring_tile`` rebuilt from an empty build, sign-off with ``--record``
     - 6b855ba
     - GDS, sign-off
     - +5.0 ps (sign-off)
     - 0.0 ps
     - +6.7 ps (sign-off)
     - 0
     - 0
     - 3,912.5 um2
     - ``ring_tile_rebuild.rst``
   * - ``pequin_rms`` fourth pass, tiles on the M6 tracks, every stage through make, whole sign-off
     - 90257cb
     - GDS, sign-off
     - -18.6 ps (sign-off)
     - -24.1 ps
     - -22.0 ps (sign-off, FF)
     - 0
     - 0
     - 60,841.2 um2 with the tiles
     - ``pequin_rms_fourth_pass.rst``
   * - ``pequin_rms`` timing ECO on the fourth pass, whole sign-off
     - c7790ed
     - GDS, sign-off
     - -26.3 ps (sign-off)
     - -127.9 ps
     - -36.8 ps (sign-off, FF)
     - 0
     - 0
     - 60,884.3 um2 with the tiles
     - ``pequin_rms_timing_eco.rst``
   * - ``pequin_rms`` timing ECO, second round, sign-off of slack and electrical only
     - 452c29c
     - GDS, sign-off in part
     - -29.3 ps (sign-off)
     - -125.5 ps
     - -3.9 ps (sign-off, FF)
     - 0
     - 0
     - 60,876.4 um2 with the tiles
     - ``pequin_rms_timing_eco.rst``
   * - ``pequin_rms`` timing mend, sign-off of 19 checks
     - 0c9c8b3
     - GDS, sign-off in part
     - -6.8 ps (sign-off)
     - -6.8 ps
     - -3.5 ps (sign-off, FF)
     - 0
     - 0
     - 60,887.0 um2 with the tiles
     - ``pequin_rms_timing_mend.rst``
   * - ``pequin_rms`` timing mend and touch, whole sign-off
     - 191c8f3
     - GDS, sign-off
     - +7.9 ps (sign-off)
     - 0 ps
     - +0.8 ps (sign-off, FF)
     - 0
     - 0
     - 60,887.0 um2 with the tiles
     - ``pequin_rms_timing_mend.rst``
   * - ``ring_tile`` and ``pequin_rms`` rebuilt from an empty build at eight threads, whole sign-off of both
     - 191c8f3 flow, 437113f
     - GDS, sign-off (tile PASS, top OPEN on clock slew)
     - +7.9 ps (sign-off)
     - 0 ps
     - +0.8 ps (sign-off, FF)
     - 0
     - 0
     - 60,887.0 um2 with the tiles
     - ``pequin_rms_clock_mend.rst``
   * - ``pequin_rms`` clock mend trial on the touched top
     - 437113f
     - route of 16 nets, clean; not read by the final stage
     - -1.9 ps (before the final's swaps)
     - -1.9 ps
     - 0.0 ps
     - -
     - 0
     - -
     - ``pequin_rms_clock_mend.rst``
   * - ``ring_tile`` and ``pequin_rms``, ``make signoff`` end to end from an empty build
     - e06a544 (flow 191c8f3)
     - GDS, sign-off (tile PASS, top OPEN on clock slew), own checks, table
     - +7.9 ps (sign-off)
     - 0 ps
     - +0.8 ps (sign-off, FF)
     - 0
     - 0
     - 60,887.0 um2 with the tiles
     - ``pequin_rms_clock_slew.rst``
   * - ``pequin_rms`` clock slew split trial on the touched top
     - e06a544
     - route of 38 nets, clean; sign-off of slack, clocks (pass) and electrical (pass); not read by the final stage
     - -1.4 ps (sign-off)
     - -1.4 ps
     - -17.8 ps (sign-off, FF)
     - -
     - 0
     - 60,889.8 um2 with the tiles
     - ``pequin_rms_clock_slew.rst``
   * - ``pequin_rms`` clock slew split trial, hold round
     - hold round of the stage, by hand on the split of e06a544
     - route of 142 nets, clean; sign-off of slack and electrical (pass); not read by the final stage
     - -11.2 ps (sign-off)
     - -30.2 ps
     - -3.4 ps (sign-off, FF)
     - -
     - 0
     - 60,894.2 um2 with the tiles
     - ``pequin_rms_clock_slew.rst``
   * - ``pequin_rms`` clock slew split at 58 ps, with its hold round
     - threshold 58 on 381df78, make at eight threads
     - route of 15 and 207 nets, clean; clock slew rose to 87.7 ps at TT on an untouched net; not signed off
     - +6.5 ps (stage session)
     - 0 ps
     - +4.0 ps (stage session, FF)
     - -
     - 0
     - -
     - ``pequin_rms_clock_slew.rst``
   * - ``pequin_rms`` clock slew split at 60 ps, with its hold round
     - scratch copy at six threads, then make (byte-identical database)
     - route of 12 and 202 nets, clean; sign-off of slack and electrical (pass) and clocks (pass but for the stale pending row)
     - +10.4 ps (sign-off)
     - 0 ps
     - +2.1 ps (sign-off, FF)
     - 0
     - 0
     - 60,895.0 um2 with the tiles
     - ``pequin_rms_clock_slew.rst``
   * - ``ring_tile`` and ``pequin_rms``, ``make signoff SIGNOFF_ARGS=--record``, final reading the clock slew split
     - 9b40f24
     - GDS, sign-off (tile PASS, top PASS, both recorded), own checks, table
     - +10.4 ps (sign-off)
     - 0 ps
     - +2.1 ps (sign-off, FF)
     - 0
     - 0
     - 60,895.0 um2 with the tiles
     - ``pequin_rms_clock_slew.rst``
   * - ``ring_tile`` and ``pequin_rms`` as signed off, read again: IR drop of both levels at 1.25 times the workload, timing by mode and corner, power by group
     - build of 9b40f24
     - sign-off's reports; own check ``ir_scaled`` passes (VDD 1.59%, VSS 1.62%, limit 3.0%); flat hold -17.2 ps at FF
     - +10.4 ps (sign-off)
     - 0 ps
     - +2.1 ps (sign-off, FF)
     - -
     - -
     - -
     - ``signoff_ir.rst``
   * - ``pequin_rms`` flat timing of the signed-off databases, port budgets counted from the top's own registers
     - 78d8ff9 on the databases of 9b40f24
     - own check, flat across both levels (SS and FF pass)
     - +2.8 ps (flat)
     - 0 ps
     - +0.7 ps (flat, FF), -17.2 ps before
     - -
     - -
     - -
     - ``pequin_rms_flat_timing.rst``
   * - ``ring_tile`` and ``pequin_rms``, workload on both lanes, power and IR drop on the signed-off databases
     - bench of c274a9b, databases of 9b40f24
     - sign-off of power and IR drop (pass): tile 3 17.18 mW, top 195.3 mW, top drop VDD 0.94%, VSS 0.93%
     - -
     - -
     - -
     - -
     - -
     - -
     - ``workload_definition.rst``
   * - ``ring_tile`` scan chains by clock group, hold repair reading setup slack in ps, whole sign-off
     - dee2783
     - GDS, sign-off (FAIL on record only: cell area and wire length moved), own checks
     - +3.5 ps (sign-off)
     - 0 ps
     - +6.6 ps (sign-off, FF)
     - 0
     - 0
     - 3,482.7 um2, 1,300 hold cells
     - ``ring_tile_scan_order.rst``
   * - ``ring_tile`` without the spine straps (``SPINE_STRAPS=0``), make at eight threads, sign-off of slack, electrical, routing and IR
     - 78d089c
     - GDS, sign-off in part (fails IR, VSS 0.496%, and hold at SS, -0.1 ps on one endpoint)
     - +0.7 ps (sign-off)
     - 0 ps
     - +0.8 ps (sign-off, FF)
     - 0
     - 0 (router's rules; DRC deck not run)
     - 3,897.1 um2
     - ``ring_tile_hot_spot.rst``

The IR drop estimates after placement are in ``ring_tile_ir_place.txt`` (tile,
0.89% against its share of 0.4%, and 0.52% after the closure run's padding of
the ring port buffers, in ``ring_tile_closure.rst``) and ``pequin_rms_place.txt`` (top, VDD 1.24%
and VSS 1.81% against 2.0%). Both rest on hand-set activity of the workload,
not on its simulation.

The scan shift through the top's eight chains, on the final databases of the
top's first pass, is in ``pequin_rms_scan_shift.rst``.
