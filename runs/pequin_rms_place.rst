Top level placement runs
========================

The top was taken through synthesis, floorplan, grid, pins, global placement
and placement with ``make top-place``, with the eight tiles as hard macros
from the tile's abstract and SS view. Each run below changed one cause that
the previous run's worst paths showed. All figures are setup at SS with ideal
clocks after the flow's setup repair, from
``build/pequin_rms/reports/place_summary.txt`` and ``place_setup_ends.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup
     - Total negative
     - Worst endpoint
   * - 1 (28ad5e1)
     - first placement
     - -310.2 ps
     - -1,914.8 ps
     - ``u_tile_7/rst_n``
   * - 2 (69c6fa5)
     - reset, ring enable and reservation count down the strip, one stage a
       tile
     - -29.1 ps
     - -472.7 ps
     - bridge departure slot
   * - 3 (not committed)
     - each tile registers the ``rst_n`` port itself
     - -830.5 ps
     - -15,812.8 ps
     - ``u_tile_7/rst_n``
   * - 4 (69c6fa5, tile views from the routed tile)
     - as run 2
     - -224.3 ps
     - -523.9 ps
     - ``u_regs.irq_status_q[3]``
   * - 5 (not committed)
     - tiles' error pulses up the strip, one stage a tile
     - -113.0 ps
     - -267.8 ps
     - ``u_tile_0/scan_in[7]``
   * - 6 (4a05e75)
     - each chain folded through the flops among the tiles
     - -5.2 ps
     - -51.5 ps
     - ``mesh_srsp_flit[246]``

Run 1
-----

The registered ring reset and the tile settings left the north band and had to
reach tile 7, over 1.1 mm away, in one cycle::

   ring_rst register in the north band, clock to output                  63.6
   buffer chain over 1.1 mm to tile 7, segments of up to 266 ps        1103.3
   u_tile_7/rst_n, required 871.5 (setup 43.5 from the tile's view)

The fix carries the reset, the ring enable and the reservation count down the
strip through one register stage a tile. Tile *i* then enters and leaves reset
*i* + 3 cycles after ``rst_n`` changes, which the interface now states.

Run 3
-----

To keep every tile's reset one cycle after the port, each tile was given the
``rst_n`` port directly, since the tile registers its reset on entry. The port
budget is 40% of the period (377 ps), and the port's wire to tile 7 then took
1,225 ps more, so the reset missed by 830 ps. The change was reverted and the
per-tile reset timing was kept.

Run 4
-----

With the routed tile's views, the eight ``stat_error`` pulses met in one OR gate
in the north band, and tile 7's pulse missed ``IRQ_STATUS[3]`` by 224 ps. The
pulses now run up the strip through one stage a tile. Pulses that meet merge,
which a sticky status bit allows.

Run 5
-----

The stage flops that run 2 added sit beside every tile. The scan stitch walks
each chain's flops from north to south, so chain 7 ended beside tile 7 and then
returned to ``u_tile_0/scan_in[7]`` in one hop, which the functional mode
times at 943 ps through the tile's setup arc (-113.0 ps). The top's scan exit
script now walks the flops among the tiles south on every second flop and back
north on the others, so that the chain ends beside tile 0 (chain 7 folds 73
flops). In run 6 the worst setup slack is -5.2 ps, with 51.5 ps in all, on the
mesh send register and the bridge's slot positions, inside the -47 ps allowed
at placement. The top's own logic is 24,982 cells at synthesis and 28,405 as
placed, besides 3,115 taps, on a die of 48.600 x 1,452.060 um. The picture is
``pequin_rms_placed.png``: the strip is cut into three pieces, each turned a
quarter clockwise so that north is on the right and west on top, and stacked
with the north end in the top row. The top row holds, from the right, the north
band, the two SRAM columns, the bridge band and tile 0, the middle row tiles 1
to 4 and the bottom row tiles 5 to 7.

Not checked here: the clock tree, routing, parasitics, hold at FF, and the
shift and capture modes beyond sign-off's early constraint checks.
