Cluster stop tile, timing and drop closure
==========================================

The first routed run of the tile (*Cluster stop tile, first routed run*) ended
in SIGNOFF FAIL. Setup at SS missed by 27.6 ps on 16 ring outputs and by
9.7 ps on 21 slot registers, hold at FF passed by only 1.6 ps, and the static
drop estimated after placement was 0.89% against the tile's share of 0.4%.
This run finds the causes, changes the flow, and rebuilds the tile from
synthesis with ``make tile-gds tile-abstract tile-views``. The RTL is
unchanged.

Causes
------

**The slot decision was mapped slowly.** ABC maps the flattened tile for delay
at the full period and times every input from zero. It cannot know that the
ring inputs arrive 250 ps into the cycle, so it found no urgency in the slot
check and recovered area there with x1 gates. After placement, before repair,
the worst path ran from ``ring_sb_in[268]`` (tag bit 1) through eleven gates
(an ``OR5x1`` of 72 ps among them) and a four-stage buffer tree to a slot
register::

   snoop_free select by tag[2:0] (AND2 AO22 OAI21 AO32)           +181.4   525.2
   eject and keep decision (AOI21 AND2 NAND2 NAND2)               +106.2   631.4
   keep fanout to the data select (BUFx2 BUFx6f BUFx10 BUFx2)     +221.0   852.4

**The repairs aimed at zero.** The setup repair at global route ended at
0.0 ps, and the extracted wires then read 32 ps slower on the long ring
output wires. The hold repair at global route reached its 5 ps, and
legalization and routing after it left 1.5 ps.

**The ring port buffers were packed into the edge rows.** About 1,150 port
buffers of the ring lanes switch every cycle on the workload. The detailed
placer put them side by side in the first and last rows next to their pins,
and their current runs along one pair of M1 and M2 rails to M5 straps 5.4 um
apart. The worst points lay between two straps in those rows.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Setting (``flow/ring_tile.tcl``)
     - Value
     - Effect
   * - ``abc_delay_target``
     - 550 ps
     - ABC maps for delay at this target in place of the period
       (``flow/synth.tcl`` falls back to the period for the top)
   * - ``setup_margin``, ``route_setup_margin``
     - 15 ps, 35 ps
     - setup margin of the repair after the tree and at global route
   * - ``hold_margin``, ``route_hold_margin``
     - 6 ps, 10 ps
     - hold margin of the repair after the tree and at global route
   * - ``port_buffer_padding``
     - 10 sites
     - padding on each side of every ring port buffer, set in global
       placement and again for detailed placement (``pad_port_buffers`` in
       ``flow/platform.tcl``)

The padding must be given to the detailed placer too. Set in global placement
alone (first trial, 4 sites), it changed nothing (0.90% drop), because the
detailed placement runs in a session of its own and packed the buffers again.

Restructuring the slot check in ``rms_slot.sv`` was tried and not kept. The
eight eject and keep decisions were computed, one for each snoop table entry,
and the arriving tag selected among them last. The rewrite was proven
equivalent to the old module by Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``, with the bridge's parameters as well). ABC restructures the
cone whatever its written form, so the rewrite made the placed paths slower.
Keeping the eight decisions as ABC boundaries with ``(* keep *)`` made them
slower still. Copies of the keep signal for the 256-bit data select were
merged back into one by synthesis (the netlist read ``data_keep = { keep,
keep, keep, keep }``), so they were dropped too. Placed results, before and
after the setup repair at placement (ideal clocks, SS):

.. list-table::
   :header-rows: 1

   * - Slot check
     - ABC target
     - Worst before repair
     - Total before repair
     - Worst after repair
     - Cell area
   * - as first routed
     - 943 ps
     - -35.7 ps
     - -662.2 ps
     - +0.9 ps
     - 3,226.5 um2
   * - decisions by tag
     - 943 ps
     - -61.5 ps
     - -5,656.1 ps
     - -1.3 ps
     - 3,221.8 um2
   * - decisions by tag, kept
     - 943 ps
     - -90.5 ps
     - -30,895.1 ps
     - -2.1 ps
     - 3,252.3 um2
   * - decisions by tag
     - 550 ps
     - -15.0 ps
     - -70.1 ps
     - -2.2 ps
     - 3,238.3 um2
   * - as first routed
     - 550 ps
     - -3.7 ps
     - -7.0 ps
     - -1.0 ps
     - 3,247.6 um2

With the new target the slot paths left the top of the list, and the worst
placed paths are the ring outputs themselves, which the repairs after the tree
buffer.

Results
-------

Figures in ps at SS for setup and at FF for hold unless named otherwise. The
first column is the first routed run, the second this rebuild.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - First routed run
     - This run
   * - Placement, worst and total setup before repair (ideal clocks)
     - -35.7, -662.2
     - -3.7, -7.0
   * - After the tree, worst setup before repair
     - -205.9
     - -98.6
   * - After the tree and its repair, setup SS, hold SS, hold FF
     - -0.6, 8.0, 4.3
     - 14.9, 10.3, 5.8
   * - Hold buffers after the tree
     - 4,056 (+11.9% area)
     - 4,789 (+14.0% area)
   * - Global route, worst setup and hold before repair
     - -31.2, -9.4
     - -14.4, -8.0
   * - Global route after repair, worst setup and hold
     - 0.0, 1.9
     - 29.3, 9.2
   * - Hold buffers at global route
     - 637
     - 750
   * - Extracted in the flow, worst and total setup, hold FF
     - -32.4, -264.1, 1.5
     - not yet run
   * - Sign-off, setup SS (outputs and registers), hold FF and SS
     - -27.6 and -9.7 (totals -144.4 and -87.4), 1.6, 10.3
     - not yet run
   * - Static drop estimate after placement, VDD and VSS
     - 0.89%, 0.85%
     - 0.52%, 0.53% (edge rows 0.40%, 0.44%)
   * - Cell area placed, and final without fill and taps
     - 3,226.5 um2, 3,919.8 um2
     - 3,247.6 um2, not yet known
   * - Core, and utilization at the floorplan
     - 43.848 x 131.760 um, 51.9%
     - 44.010 x 132.300 um, 51.8%
   * - SLVT share after placement
     - 0.2%
     - 0.1%

The worst drop is now at the agent port's receive clock gate
(``u_agent_port.u_rx_gate``, at 3.3, 64.0 um). Before the tree is built the
gate drives all 277 clock pins of its registers itself, so the estimate puts
that whole net's switching into one cell. The edge rows, which held the
worst points before, are at 0.40% and 0.44%. The estimate still uses the
hand-set activity of ``flow/tile_ir.tcl``, not the workload's simulation.

The tile is 0.16 um wider and 0.54 um taller than in the first routed run,
because the new ABC target gives 0.7% more cell area and the floorplan is
sized from it at 52%. The top reads the outline from the tile's abstract.

What failed or was not checked
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Detailed route, extraction, stream, views and sign-off
     - Still running when this record was written (detailed route in its
       third iteration after 52 minutes, 1,569 violations after the second,
       on a machine loaded to 10). The
       figures after extraction, the sign-off verdict and a new
       ``ring_tile_routed.png`` are not here yet.
   * - Slot registers held near mid-tile
     - Not tried. The ring outputs are left to the repairs' setup margins.
   * - Repair after detailed routing
     - Not added. The margins at global route stand in for it, and they are
       judged only once the extracted figures exist.
   * - Copies of keep for the data select
     - Merged by synthesis. Keeping them apart would need a module boundary,
       which was not tried.
   * - Static drop
     - Estimated after placement only. Sign-off's ir check did not run in the
       first routed run either. The grid is unchanged.
   * - Testbench
     - Not rerun, because ``rms_slot.sv`` is unchanged. Before the trials it
       passed 11 of its 12 runs, and ``resets`` failed ("stop 0 delivered a
       flit during reset or initialisation").

``flow/synth.tcl``, ``flow/global_place.tcl``, ``flow/place.tcl`` and
``flow/platform.tcl`` are shared with the top. The top sets neither
``abc_delay_target`` nor ``port_buffer_padding``, so its results do not
change, but its stages run again on the next ``make`` because their inputs
changed.
