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
   * - ``pequin_rms`` as signed off and as touched, one buffer added and routed: plain incremental detailed route against ``flow/eco_route.tcl``, which holds the untouched wires
     - build of 9b40f24, procedure b4594de
     - detailed route (plain route of the touched database: DRT-1231; with extraction first: 1,630,664 violations in the first iteration)
     - -
     - -
     - -
     - -
     - 0, and 0 held wires changed
     - -
     - ``pequin_rms_pin_access.rst``
   * - ``pequin_rms`` clock structure for latency, make signoff from an empty build (the ECO stages after the route did not finish within the session), final stage and sign-off of slack, electrical and own checks on the route stage's database
     - 1ebd1bd
     - route, then final on the route stage's database; ECO stages not finished
     - -65.1 ps (sign-off)
     - -1,676.1 ps
     - -33.7 ps (sign-off, FF)
     - -
     - 0 (router)
     - 60,585.7 um2 with the tiles
     - ``pequin_rms_clock_tree.rst``
   * - ``ring_tile`` and ``pequin_rms``, new clock structure, whole make signoff through every ECO stage (restarted twice on the same build), sign-off and own checks; top signed off again with the files of 654d7f1, tile with those of eea4d25
     - 1ebd1bd flow, 654d7f1
     - GDS, sign-off (tile PASS, top FAIL on 9 slew pins)
     - +0.4 ps (sign-off)
     - 0 ps
     - +0.2 ps (sign-off, FF)
     - 0
     - 0
     - 60,622.2 um2 with the tiles
     - ``pequin_rms_whole_signoff.rst``
   * - ``pequin_rms`` trial: timing mend with a repeater in series on nets whose pins are all far, mend to final again on a copy of the whole run's build, sign-off of slack and electrical
     - 0c542ca (taken back in 654d7f1)
     - GDS, sign-off in part
     - +4.7 ps (final stage)
     - 0 ps
     - -2.0 ps (sign-off, FF)
     - 0
     - 0
     - 60,635.9 um2 with the tiles
     - ``pequin_rms_whole_signoff.rst``
   * - ``ring_tile`` and ``pequin_rms``, mended RTL, from an empty build (tile twice), tile signed off again; top to the timing ECO, its mend stopped twice on a port
     - 4258cee (tile), 7f1f795 (top)
     - tile GDS and sign-off (PASS); top timing ECO
     - tile +3.5 ps (sign-off); top -96.3 ps (timing ECO's own timing)
     - top -8,435.0 ps
     - tile +6.6 ps (sign-off, FF); top -22.2 ps (timing ECO, FF)
     - 0
     - 0 (router)
     - -
     - ``pequin_rms_rtl_repair.rst``
   * - ``ring_tile`` and ``pequin_rms``, bridge token mend and early entry writes, both levels laid out again and signed off
     - ee435a9 (RTL), 078a074 (flow)
     - GDS and sign-off of both levels (FAIL)
     - tile +7.6 ps; top -72.8 ps (sign-off)
     - top -3,177.0 ps
     - tile +6.5 ps; top -27.9 ps (sign-off, FF, shift)
     - 0
     - 0
     - 78,838 um2 die (top)
     - ``pequin_rms_early_write.rst``
   * - ``ring_tile`` and ``pequin_rms``, early writes of the directory's ring output, tile slew margin, top hold repair with the setup margin, both levels laid out again and signed off
     - dee3c53 (RTL), f262668 (tile flow), 2cb4522 (top flow)
     - GDS and sign-off of both levels (FAIL)
     - tile +4.0 ps; top -23.3 ps (sign-off)
     - top -1,590 ps
     - tile +4.0 ps; top +8.1 ps (sign-off, FF)
     - 0
     - 0
     - 78,945 um2 die (top)
     - ``pequin_rms_ring_output.rst``
   * - ``ring_tile`` and ``pequin_rms``, registers paired for the RTL comparison, tile ring output budget, bridge gate groups padded; tile signed off, top stopped in its timing mend
     - 67015db (RTL), d56871d (tile flow), ec947a5 and 11b3e5b (top flow)
     - tile GDS and sign-off (OPEN, IR listed); top timing ECO
     - tile +0.04 ps (sign-off); top -146.9 ps (timing ECO's own timing)
     - top -1,792.8 ps
     - tile +6.0 ps (sign-off, FF); top -4.8 ps (timing ECO, FF)
     - 0
     - tile 0; top 264 (router)
     - -
     - ``pequin_rms_paired_registers.rst``
   * - ``ring_tile`` routed again and ``pequin_rms`` laid out again, clock tree kept in the route stage's legalization, hold repair at global route unbound; the timing ECO stopped, the final stage reads the ECO stage's database
     - 67015db (RTL), 0e73eda (tile route), a494642 (top flow)
     - GDS and sign-off of both levels (FAIL, misses listed)
     - tile -2.8 ps; top -38.9 ps (sign-off)
     - top -274.8 ps
     - tile +6.4 ps; top -40.6 ps (sign-off, FF)
     - 0
     - 0
     - 78,915 um2 die (top)
     - ``pequin_rms_kept_clock.rst``
   * - ``ring_tile`` and ``pequin_rms`` from an empty build; tile ring output registers near their pins and in SL; top tree balanced on routed lags, hold mended from one-corner probes at global route in the tree stage; tile signed off, top route not finished
     - 67015db (RTL), 24505a5 (tile flow), ec04f9e (top flow)
     - tile GDS and sign-off (PASS); top tree and route
     - tile +11.4 ps (sign-off); top -81.1 ps (route stage, global route after legalization)
     - -
     - tile +6.4 ps (sign-off, FF); top -31.9 ps (route stage, FF)
     - -
     - tile 0
     - -
     - ``pequin_rms_lag_balance.rst``
   * - ``pequin_rms`` first route with the agent buffers' delay cells in their column and kept cells' supply pins tied; route stage's hold repair bound by 10 ps of setup
     - 67015db (RTL), b1c11b5 (top flow)
     - GDS and sign-off (FAIL on the port registers' clocks)
     - -117.8 ps (sign-off)
     - -2.50 ns
     - -31.8 ps (sign-off, FF)
     - 0
     - 0
     - 78,915 um2 die
     - ``pequin_rms_column.rst``
   * - ``pequin_rms`` agent column run: as above, with the route stage's two-corner hold repair left without work; tile rebuilt from an empty build, signed off (PASS)
     - 67015db (RTL), 1492c7a (tile flow), a500867 (top flow)
     - GDS and sign-off of both levels (tile PASS; top FAIL on the port registers' clocks, now listed)
     - tile +11.4 ps; top -24.6 ps (sign-off)
     - top -0.07 ns
     - tile +6.4 ps; top -81.3 ps (sign-off, FF)
     - 0
     - 0
     - 78,915 um2 die (top)
     - ``pequin_rms_column.rst``
   * - ``pequin_rms`` north feed run: register feed one stage short of the north band, test controls' nets repaired again on a global route's wires; tile rebuilt from an empty build at 0d20045, signed off (PASS)
     - 67015db (RTL), 56e689d (top tree stage), ddc69e2 (top final stage)
     - GDS and sign-off of both levels (tile PASS; top FAIL on clock slew at TT, now listed)
     - tile +11.4 ps; top -20.0 ps (sign-off)
     - top -0.25 ns
     - tile +6.4 ps; top -29.5 ps (sign-off, FF)
     - 0
     - 0
     - 78,915 um2 die (top)
     - ``pequin_rms_north_feed.rst``

The IR drop estimates after placement are in ``ring_tile_ir_place.txt`` (tile,
0.89% against its share of 0.4%, and 0.52% after the closure run's padding of
the ring port buffers, in ``ring_tile_closure.rst``) and ``pequin_rms_place.txt`` (top, VDD 1.24%
and VSS 1.81% against 2.0%). Both rest on hand-set activity of the workload,
not on its simulation.

The scan shift through the top's eight chains, on the final databases of the
top's first pass, is in ``pequin_rms_scan_shift.rst``.

Figures of earlier passes
-------------------------

The README listed these figures until the top's clock structure was redesigned. Each row keeps the figures
of the pass and commit that it names.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Top, signed off (clock slew split in the chain), whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed: setup +10.4 ps at SS, hold +2.1 ps at FF, every mode at SS, TT and FF; clock slew 58.9 ps at TT on 7,217 pins; port register skew 36.9 ps against 47.15 ps; no slew, capacitance or fanout miss; DRC 0 beyond stock markers, LVS and routing pass
     - ``pequin_rms_clock_slew.rst``, 9b40f24
   * - IR drop and power, top signed off
     - 2.0% at the workload
     - VDD 0.94%, VSS 0.92% (6.57 mV and 6.47 mV); 160.0 mW with the tiles and SRAMs, sign-off
     - ``pequin_rms_clock_slew.rst``, 9b40f24
   * - Flat timing and clocks, top signed off
     - as below
     - setup +2.8 ps at SS (pass), hold -17.2 ps at FF; ring_clk insertion 690.8 ps mean, 807.3 ps latest; axi_clk 742.2 ps latest; skew across the levels 134.5 ps at SS, 131.9 ps at FF; port registers +60.7 ps; neighbouring tiles 18.9 ps; within a tile 37.2 ps
     - ``pequin_rms_clock_slew.rst``, 9b40f24
   * - ``make signoff`` with the record
     - SIGNOFF PASS at both levels, own checks pass
     - tile SIGNOFF PASS (26 passed, record written), top SIGNOFF PASS (29 passed, record written); scan shift, reset, divider proof, SLVT share and skew within a tile pass; the own checks fail on the clock pin's place, flat hold, insertion, skew across the levels and port registers, as listed in ``signoff/pending``
     - ``pequin_rms_clock_slew.rst``, 9b40f24
   * - Top clock slew split at 58 ps
     - clock slew 60 ps at TT
     - four drivers split; an untouched load gate net rose from 57.2 to 87.7 ps at TT after the route; not signed off
     - ``pequin_rms_clock_slew.rst``, threshold 58 on 381df78
   * - Ring clock, tile
     - 943 ps, no negative slack
     - +5.0 ps setup at SS, +49.6 ps at TT, +74.3 ps at FF (sign-off)
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Hold, tile
     - no negative slack
     - +6.7 ps at FF, +10.1 ps at SS (sign-off)
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Slew and clock slew, tile
     - 320 ps, and 60 ps at TT on clocks
     - no pin over its limit, clock slew 45.7 ps at TT
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Ring clock, top placed
     - 943 ps, within -47 ps at placement
     - -7.5 ps after repair
     - ``pequin_rms_clock.rst``, 08c8625
   * - Ring clock, top after its clock tree
     - 943 ps
     - -53.7 ps setup at SS, -1.0 ps hold at FF (one endpoint)
     - ``pequin_rms_clock.rst``, 08c8625
   * - Ring clock, top at global route
     - 943 ps
     - -83.2 ps setup, -53.8 ps hold before repair
     - ``pequin_rms_route.rst``, 08c8625
   * - Ring clock, top's second pass after its clock tree
     - 943 ps
     - -88.4 ps setup at SS, -3.1 ps hold at FF
     - ``pequin_rms_second_pass.rst``, 1556afa
   * - Ring clock, top's second pass at global route
     - 943 ps
     - -98.4 ps setup and -159.2 ps hold before repair, -2.7 ps setup after it
     - ``pequin_rms_second_pass.rst``, 1556afa
   * - Ring clock, top routed
     - 943 ps, no negative slack
     - -38.4 ps setup at SS (152 endpoints), -71.7 ps hold at FF (1,311 endpoints), sign-off
     - ``pequin_rms_route.rst``, e6608b2 and f1c895e
   * - Flat timing across the levels
     - no negative slack
     - -53.8 ps setup at SS, -51.8 ps hold at FF (second pass; first pass -114.7 and -63.8)
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - Skew across the levels
     - 100 ps
     - 179.5 ps at SS, 166.3 ps at FF (flat, second pass; first pass 292.8 ps)
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - Skew between neighbouring tiles' slot registers
     - 40 ps target
     - 25.0 ps at SS, 14.6 ps at FF (second pass; first pass 45.0 ps)
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - Port registers, top
     - 40 ps of their mean
     - up to +94.8 ps at SS, +101.4 ps at FF (second pass; first pass +186.7 ps)
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - Routing and LVS, top
     - clean
     - the router left 24 violations; sign-off finds 5 open fold nets and 24 shorts on M6
     - ``pequin_rms_route.rst``, e6608b2
   * - Routing, top's second pass
     - clean
     - detailed routing stopped at 1,302 violations after 9 iterations
     - ``pequin_rms_second_pass.rst``, 1556afa
   * - Ring clock, top's second pass at global route, both columns
     - 943 ps
     - -58.0 ps setup and -33.7 ps hold before repair, +35.0 ps setup after it, no congestion
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - Ring clock, top's second pass routed
     - 943 ps, no negative slack
     - -61.2 ps setup at SS (30 endpoints), -35.7 ps hold at FF (175 endpoints), sign-off in part
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - Routing, top's second pass with both columns
     - clean
     - 55 router violations, all on M6 at the tiles' agent control pins
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - Routing, top's third pass
     - clean
     - 24 shorts, all on M6 at the agent control pins of the six tiles whose pins lay off the top's tracks
     - ``pequin_rms_third_pass.rst``, 320ad9c
   * - Ring clock, top's fourth pass after its clock tree
     - 943 ps
     - -8.1 ps setup at SS, -23.1 ps hold at FF
     - ``pequin_rms_fourth_pass.rst``, 90257cb
   * - Ring clock, top's fourth pass at global route
     - 943 ps
     - -59.3 ps setup and -21.3 ps hold before repair, -31.2 ps setup at SS and -4.8 ps hold at FF after it, no overflow
     - ``pequin_rms_fourth_pass.rst``, 90257cb
   * - Routing, top's fourth pass
     - clean
     - 0 router violations and 0 antenna violations at the route stage
     - ``pequin_rms_fourth_pass.rst``, 90257cb
   * - Top's fourth pass, sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 26 passed: setup -18.6 ps at SS on 2 endpoints, hold -22.0 ps at FF on 204, slew 432.7 ps on 53 pins, port register skew 54.8 ps, clock slew 166.9 ps at TT on 37 pins
     - ``pequin_rms_fourth_pass.rst``, 90257cb and e535e24
   * - Top after the timing ECO, sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 26 passed: setup -26.3 ps at SS on 12 endpoints, hold -36.8 ps at FF on 39 (28 in the test modes), slew 417.2 ps on 40 pins, clock slew 135.2 ps at TT on 9 pins; port register skew 37.7 ps passes; DRC 0, router violations 0
     - ``pequin_rms_timing_eco.rst``, c7790ed
   * - Top after the timing ECO's second round, sign-off of slack and electrical only
     - SIGNOFF PASS
     - setup -29.3 ps at SS on 9 endpoints, hold -3.9 ps at FF on 8 (none at SS and TT), slew 393.1 ps on 13 pins; the rest not run
     - ``pequin_rms_timing_eco.rst``, 452c29c
   * - Top clock mend trial, wide-rule route of 15 clock nets
     - clock slew 60 ps at TT
     - worst 111.5 ps at TT (from 78.8 ps), 35 register pins over 60 ps (from 12); route clean; not read by the final stage
     - ``pequin_rms_clock_mend.rst``, 437113f
   * - ``make signoff`` end to end from an empty build
     - SIGNOFF PASS at both levels, own checks pass
     - tile SIGNOFF PASS, 27 passed; top SIGNOFF OPEN, 28 passed (setup +7.9 ps, hold +0.8 ps, clock slew 78.8 ps on 12 pins); own checks fail on the clock pin's place, flat hold, insertion, skew across the levels and port registers, as listed in ``signoff/pending``; 3 h 57 min
     - ``pequin_rms_clock_slew.rst``, e06a544 (flow 191c8f3)
   * - Top clock slew split trial, ten drivers split
     - clock slew 60 ps at TT
     - sign-off's clocks and electrical pass (worst register pin 55.5 ps at TT, from 78.8 ps); slack: setup -1.4 ps at SS, hold -17.8 ps at FF on 16 endpoints; route clean; not read by the final stage
     - ``pequin_rms_clock_slew.rst``, e06a544
   * - Top clock slew split trial with its hold round
     - SIGNOFF PASS
     - 72 delay cells; sign-off's slack: setup -11.2 ps at SS on 4 clock gate enables, hold -3.4 ps at FF on 12 input paths; electrical passes; clocks not run; not read by the final stage
     - ``pequin_rms_clock_slew.rst``, the hold round of ``flow/top_clock_slew.sh`` run by hand on the split of e06a544
   * - Both levels rebuilt at eight threads, whole sign-off
     - SIGNOFF PASS
     - tile SIGNOFF PASS, 27 passed; top SIGNOFF OPEN, 28 passed, the same figures as the recorded top (setup +7.9 ps, hold +0.8 ps, clock slew 78.8 ps on 12 pins)
     - ``pequin_rms_clock_mend.rst``, flow 191c8f3 at 437113f
   * - Top after the timing mend and touch, sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 passed: setup +7.9 ps at SS, hold +0.8 ps at FF, every mode passes; no slew miss; DRC, LVS and routing clean; clock slew 78.8 ps at TT on 12 of 7,217 pins; port register skew 37.2 ps passes
     - ``pequin_rms_timing_mend.rst``, 191c8f3
   * - Top after the timing mend, sign-off of 19 checks
     - SIGNOFF PASS
     - setup -6.8 ps at SS on 1 endpoint, hold -3.5 ps at FF on 10 in every mode, no slew miss; lvs, ir and 15 more pass; routing, drc and clocks not run
     - ``pequin_rms_timing_mend.rst``, 0c9c8b3
   * - IR drop and power, top after the timing mend and touch
     - 2.0% at the workload
     - VDD 0.94%, VSS 0.92% (6.57 mV and 6.47 mV); 160.0 mW with the tiles and SRAMs, sign-off
     - ``pequin_rms_timing_mend.rst``, 191c8f3
   * - IR drop and power, top after the timing ECO
     - 2.0% at the workload
     - VDD 0.94%, VSS 0.92% (6.58 mV and 6.46 mV); 160.0 mW with the tiles and SRAMs, sign-off
     - ``pequin_rms_timing_eco.rst``, c7790ed
   * - Flat timing and clocks, top after the timing mend and touch
     - as below
     - setup +2.1 ps at SS (pass), hold -18.8 ps at FF; ring_clk insertion 690.8 ps mean, 803.0 ps latest; axi_clk 742.1 ps latest; skew across the levels 131.5 ps at SS; port registers +60.8 ps; neighbouring tiles 18.9 ps; within a tile 37.2 ps
     - ``pequin_rms_timing_mend.rst``, 191c8f3
   * - Flat timing and clocks, top after the timing ECO
     - as below
     - first round: setup -26.3 ps at SS, hold -36.8 ps at FF; second round: setup -29.3 ps, hold -22.1 ps, ring_clk insertion 687.7 ps mean, 796.6 ps latest, axi_clk 735.6 ps latest, skew across the levels 125.1 ps at SS and 116.7 ps at FF, port registers +57.5 ps, neighbouring tiles 18.8 ps
     - ``pequin_rms_timing_eco.rst``, c7790ed and 452c29c
   * - IR drop, top's fourth pass
     - 2.0% at the workload
     - VDD 0.94%, VSS 0.92% (6.57 mV and 6.46 mV), sign-off
     - ``pequin_rms_fourth_pass.rst``, 90257cb
   * - Flat timing and clocks, top's fourth pass
     - as above
     - setup -18.6 ps at SS, hold -38.5 ps at FF; ring_clk insertion 686.5 ps mean; axi_clk 733.4 ps latest (710); skew across the levels 140.5 ps; port registers +62.1 ps; neighbouring tiles 18.9 ps
     - ``pequin_rms_fourth_pass.rst``, 90257cb
   * - Logic checks, top's second pass
     - pass
     - equiv, structure, rtl and parasitics pass on the final layout (sign-off in part)
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - IR drop, top
     - 2.0% at the workload
     - VDD 0.92%, VSS 1.29% (6.43 mV and 9.00 mV), sign-off
     - ``pequin_rms_route.rst``, f1c895e
   * - Tile cells
     - about 26,000 (limit 52,000)
     - 15,942 synthesized, 24,087 routed
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Top cells of its own
     - about 17,000 (limit 34,000)
     - 29,237 placed, 36,545 routed
     - ``pequin_rms_route.rst``, f1c895e
   * - Tile utilization
     - 52% at the floorplan
     - 68.3% of the core routed, with taps
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Channels between tiles
     - at most 10 um
     - 4.32 um, tiles on an 8.64 um grid so that their M6 pins lie on the top's tracks
     - ``pequin_rms_third_pass.rst``
   * - SLVT share
     - at most 35% of cells
     - tile 3.1% routed, top 5.7% of 40,649 cells routed (signed off)
     - ``ring_tile_full_pass.rst``, ``pequin_rms_clock_slew.rst``, 9b40f24
   * - Clock skew within a tile
     - 80 ps
     - 37.2 ps (own check and sign-off)
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Port register skew, tile
     - 40 ps
     - 21.0 ps (own check), 21.7 ps (sign-off)
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Insertion on ``ring_clk``
     - 600 ps
     - tile alone 252.5 ps mean, 295.6 ps latest; flat over both levels 682.7 ps mean, 839.3 ps latest (second pass)
     - ``ring_tile_full_pass.rst``, ``pequin_rms_second_pass.rst``
   * - Insertion on ``axi_clk``
     - 710 ps
     - 666.2 ps mean, 709.1 ps latest (flat, second pass)
     - ``pequin_rms_second_pass.rst``, 6280ea4
   * - IR drop, tile share
     - 0.4% at the workload
     - 0.368% (2.58 mV), sign-off
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Power, tile
     - -
     - 12.79 mW on the workload
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Global route, top
     - no overflow
     - 37 overflowing cells in the SRAM band with clock nets on M6 and M7 (trial), 6 in the route of e6608b2
     - ``pequin_rms_clock.rst``, ``pequin_rms_route.rst``
   * - DRC and LVS, tile
     - clean
     - 0 beyond stock markers, LVS pass
     - ``ring_tile_full_pass.rst``, 4ade0a6
   * - Scan shift, tile
     - every chain
     - 8 chains, 5,752 flops
     - ``ring_tile_full_pass.rst``, d3fae75
   * - Scan shift, top
     - every chain
     - 8 chains of 6,654 flops, 53,232 flops, not inverted (first and second pass, after the timing mend and touch, and signed off)
     - ``pequin_rms_scan_shift.rst``, ``pequin_rms_clock_slew.rst``, 9b40f24
   * - Agent throughput
     - at least 0.95 flit a cycle
     - 1.000
     - sign-off bench, ``test=workload``, 4ade0a6
   * - Snoop filtering
     - at least 0.95 lookup a cycle
     - 1.000 (0.988 on one set)
     - sign-off bench, ``test=workload`` and ``test=same_set``, 4ade0a6
   * - Reservation bound
     - count + 36 cycles
     - 50 at count 32, 42 at 24, 36 at 18 (bench); model holds it up to 12 of 18 positions
     - ``doc/models.rst``, sign-off bench, 4ade0a6
   * - Mutants, tile
     - 85% of 30, 70% of 20 in control
     - 30 of 30, 20 of 20
     - sign-off of the rebuilt tile and CI, 898895f
   * - Mutants, top
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 20 of 20 (mutant 30 survives, see ``signoff/pending``)
     - sign-off after the timing ECO and CI, 898895f
   * - Coverage
     - lines and branches
     - 100% and 100% at both levels (one exclusion with its reason)
     - sign-off and CI, 4ade0a6
