Cluster stop tile, first routed run
===================================

The tile was taken from its placed database (``build/ring_tile/3_2_place.odb``,
17,527 cells) through the clock tree, routing, fill and stream with ``make
tile-gds``, its views were written with ``make tile-abstract tile-views``, and
the whole sign-off ran once with ``signoff run signoff/ring_tile.toml --out
build/signoff/ring_tile -j 8``. The verdict is SIGNOFF FAIL. The layout and all
timing checks in the shift and capture modes pass, and the functional mode
misses setup at SS by 27.6 ps on ring outputs. The bench and every check that
needs it cannot run.

Flow
----

The clock tree uses BUFx12 (LVT) with clock wires estimated on M5. After the
tree the functional SDC was read again with ``::clock_tree_built`` set, so the
port budgets count from the mean arrival. Setup was repaired with the slow
corner (SS) and the fast corner (FF) loaded, then hold with a margin of 5 ps.
For the hold repair the test controls are released, so that scan paths into SI
get buffers too, and the kit's delay cells (HB*xp67) are freed. The same
repairs ran again at global route. Routing used M2 to M6, with M1 for pin
access only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - Clock tree
     - mean insertion 247.4 ps at SS and 142.0 ps at FF, skew 69.2 ps at SS
       and 39.9 ps at FF
     - 162 s
   * - Repair after the tree
     - setup from -205.9 to -0.6 ps, 4,056 hold buffers (+11.9% area)
     - in the above
   * - Global route
     - overflow 0, setup -31.2 ps before repair and 0.0 ps after, 637 hold
       buffers
     - 13 min
   * - Detailed route
     - 7,961, 1,436, 1,068, 55, 12 and 12 violations after iterations 0 to
       5, and 0 after iteration 6, antenna violations 0
     - 84 min
   * - Fill, extraction, reports
     - 23,514 cells, 3,919.8 um2 of cells, 68.5% of the core with taps
     - 71 s
   * - Stream, abstract, views
     - 6_final.gds, ring_tile.lef, ring_tile_SS.lib and ring_tile_FF.lib
     - 2 min
   * - Sign-off
     - SIGNOFF FAIL
     - 11 min

The machine was shared with other runs throughout (load 10 to 16 on 15
cores), so the routing time is longer than the same work would take alone.

The setup miss right after the tree (-205.9 ps) was at the queues' clock gates.
The tree builder puts the 26 gates on a tree of their own and hangs about 280
registers under each, so a gate's clock pin is about 150 ps earlier than the
registers. The eject decision, which ends at the gates' enable, then had 150 ps
less than with ideal clocks. Sizing and threshold swaps recovered it.

Hold needed many cells because the scan chains are stitched by location and
cross between gated and free branches of the tree. Before repair 5,066
endpoints were within the 5 ps margin at FF (3,648 of them SI pins). Without
the delay cells, and with the default cap of 20% of the cells, the repair
stopped at RSZ-0060 (maximum buffer count) after 4,007 buffers. The cap is now
40%.

Timing
------

Figures in ps, with the parasitics extracted after routing.

.. list-table::
   :header-rows: 1

   * - Check
     - Flow (finish.tcl)
     - Sign-off
   * - Setup at SS, worst
     - -32.4
     - -27.6 (output), -9.7 (register)
   * - Setup at SS, total
     - -264.1
     - -144.4 on 16 outputs, -87.4 on 21 registers
   * - Hold at SS, worst
     - 6.6
     - 10.3
   * - Setup at FF, worst
     - 43.4
     - 49.2
   * - Hold at FF, worst
     - 1.5
     - 1.6
   * - Mean insertion at SS and FF
     - 247.8, 146.1
     - 247.8, 146.1
   * - Skew, port skew, clock slew
     -
     - 41.4, 21.3, 30.5

From the sign-off report::

   FAIL  slack        43 of 45 items passed
         fail output_setup/func/SS: -0.027586 ns (at least 0), ring_sb_out[232]$_DFF_P_/QN to ring_sb_out[232]; 16 of 867 endpoints miss, by 0.1444 ns in all
         fail setup/func/SS: -0.009677 ns (at least 0), ring_sb_in[268] to ring_sb_out[136]$_DFF_P_/D; 21 of 11526 endpoints miss, by 0.08743 ns in all
   PASS  drc          3 of 3 items passed
         note: 18586 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed

The worst output path starts at a southbound slot register that the placer put
near the north edge (y = 118.5 um), beside the lane's inputs, so its output
crosses the whole tile: a BUFx6f at y = 111 um drives 26.7 fF of wire to the
port's BUFx2 at the south edge (127 ps in the BUFx2 and its wire). Global route
read these paths at 0.0 ps after repair, and the extracted wires are about
30 ps slower. The register misses are the same lane's slot check from
``ring_sb_in``. Both should close with a setup margin of about 30 ps in the
global-route repair, or with a post-route repair that sizes or repeats the long
output wires. Holding the slot registers nearer the middle of the tile at
placement would balance the two halves of the hop. Hold at
FF ended at 1.6 ps, below the 4 to 6 ps that flat timing needs, because
legalization and routing after the last hold repair took most of its margin.
The next run should repair hold again after detailed routing.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 43.848 x 131.760 um, die 46.008 x 133.920 um
   * - Cell area
     - 3,919.8 um2 (3,226.5 as placed, +21%)
   * - Cells
     - 23,514 without fill and taps
   * - Wire length
     - 183,117 um (M2 24,952, M3 76,028, M4 27,270, M5 54,469, M6 398)
   * - Router violations, DRC beyond stock, LVS
     - 0, 0, pass

The deck ran on 36 of the die's 70 windows. The routed picture is
``ring_tile_routed.png``.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -27.6 ps at SS
     - ring outputs and the slot check after extraction, above
   * - bench, gatesim, coverage, mutants, power, ir
     - no run
     - The tile is tested in the top's bench, which holds the directory's
       SRAMs, and the tile's configuration names no ``fakeram_256x64``
       macro, so Verilator stops at MODMISSING. The bench is also still
       being debugged.
   * - structure
     - 8 constant outputs, 13 unread inputs
     - Flit header bits that the interface drives constant on outputs (valid,
       reservation) and ignores on inputs (valid, source, reservation). They
       need entries under ``[[allow]]`` with that reason.
   * - record
     - no row
     - ``runs/signoff.csv`` has no row for the tile yet. A run with
       ``--record`` writes it.

Power and IR drop were not measured by sign-off. The estimate at placement
(``ring_tile_ir_place.txt``) read 0.89% against the tile's share of 0.4%, with
the drop in the edge rows of port buffers. Nothing in this run changed the
grid.
