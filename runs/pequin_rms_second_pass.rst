Top, second pass
================

The second pass took the top from synthesis to sign-off again with the fixes
that the first pass (``pequin_rms_route.rst``) called for. The tile is the one
that is signed off (flow 4ade0a6); only its abstract was written again.

RTL and synthesis
-----------------

The sign-off's RTL comparison of the first pass could not pair 55 registers.
Commit 977d66c changes the top's RTL so that synthesis and the comparison name
the same registers:

=====================================  ==========================================  ============================================
Points                                 Cause                                       Change
=====================================  ==========================================  ============================================
``tile_reserve_count``, 64 tile        Yosys read the unpacked array of 8 bytes    Declared packed, ``logic [7:0][7:0]``
inputs ``cfg_reserve_count``           as a memory and joined it into two 32-bit
                                       words, so the names paired wrongly
``ring_sb[2300]``, the dir share's     The source field's top bit only ever        The bridge names itself as source at the
entry bits 284, 572, 860, 1148         loads a 1, so synthesis made it a constant  departure slot, not in the shares
``mesh_tx_flit[276]``, ``[285]``,      The SRSP register's destination and class   The directory sets those fields after the
``[286]``                              bits only ever load a 1                     register
=====================================  ==========================================  ============================================

The testbench passed all 12 runs on 977d66c. Tile 0's scan inputs, which the
scan stitching feeds from the top's own chains, are held at 0 in the
comparisons by an ``[[inserted]]`` entry, and the 12 constant outputs and 43
unread inputs are listed under ``[[allow]]`` with their reasons.

Floorplan
---------

=======================================  ===================================================================
First pass                               Second pass (commit 8688afa)
=======================================  ===================================================================
4,584 agent ports drive tile pins        Each agent port has a ``BUFx2`` in a column of rows west of the
straight                                 tiles, 3.456 um wide (the die is 52.110 um wide)
5 fold nets without any wire             Each of the 288 fold nets runs through a ``BUFx4`` below tile 7
24 shorts on the tiles' M6 pins          The tile's abstract cuts its blanket M6 blockage back from its four
                                         M6 signal pins by the layer's spacing
=======================================  ===================================================================

The five open fold nets each joined an M3 pin and an M5 pin of tile 7 that
overlap in x (``ring_sb_out[125]`` at 21.420 to 21.438 um and
``ring_nb_in[125]`` at 21.408 to 21.432 um). The router left those nets with
no wire and reported nothing. The column gets its own M5 and M7 strap pair,
since no strap of the tiles reaches its rows.

Clock tree
----------

The first pass had trees below each clock gate, 40 to 190 ps later than the
region's registers, and the tree builder cloned eight gates. The clock tree
stage now splits every gate into gates of at most 20 registers (336 in all),
each placed amid its registers and driving them straight. Three runs decided
how the gates hang on the region's tree:

=======================================  ============  ============  ==========================================
Run                                      Setup at SS   Hold at FF    What it showed
=======================================  ============  ============  ==========================================
Gates as sinks of the region's net,      -75.7 ps      -9.1 ps       The tree builder took the gates as macros
channel registers given to the tree                                  and built them a tree whose pins came
builder (8688afa)                                                    about 100 ps before the registers'; it
                                                                     cloned a channel buffer, leaving one
                                                                     register at 309 ps against about 680 ps
Gates hung on the nearest leaf,          -88.4 ps      -3.1 ps       Tiles within 9 ps of the region's mean
pads taken back where a branch ends                                  after the pads, channel registers within
late (1556afa)                                                       7 ps
=======================================  ============  ============  ==========================================

In the run of 1556afa the ungated registers of the region arrive at 627.6 ps
and the gated ones at 657.4 to 777.2 ps (means of each gate) at SS, against
the first pass's 648.7 and 690 to 790 ps. The setup misses after the stage's
repairs are on the mesh port's receive gates, whose enable comes from the
``mesh_rx_valid`` input: the hold repair put a 196 ps delay cell on the input's
shared net, since the port's minimum input delay of 0 needs hold at the
registers behind it:

::

  470.0 1151.9 ^ input external delay
   59.9 1213.9 ^ input355/Y (BUFx2_ASAP7_75t_L)
  195.9 1409.8 ^ hold12415/Y (HB4xp67_ASAP7_75t_R)
  112.7 1522.5 ^ hold12398/Y (BUFx2_ASAP7_75t_R)
          -88.4   slack (VIOLATED)

Route
-----

The route stage of 1556afa ran through ``make top-route`` on 12 threads. At
global route, before its repairs, setup read -98.4 ps and hold -159.2 ps. The
setup repair took setup to -2.7 ps against its 35 ps margin. The hold repair
keeps its margin of -100 ps from the first pass, so it mended only the 52
endpoints below -100 ps (53 delay cells) and left -86.6 ps.

A global route of the same tree database in a session of its own
(``estimate_parasitics -global_routing``, 3 threads) gave the clock arrivals
by group at SS:

==============================  =========  ==============  =====================
Clock pins                      Pins       Tree stage      Global route
==============================  =========  ==============  =====================
Region, ungated registers       1,520      627.6 ps        709.2 ps
Region, gated registers         5,622      657 to 777 ps   783.1 ps (731 to 874)
Channel registers               75         674 to 693 ps   761.0 ps (658 to 927)
Tile registers (pin + 260.5)    8 tiles    677 to 694 ps   714 ps (702 to 736)
==============================  =========  ==============  =====================

The region's tree came out about 80 ps later than the tree stage estimated,
against about 28 ps for the trunk, so the balancing at the tree stage leaves
the tiles early. The channel registers spread most, because each of their five
buffers sits behind a chain of 14 pad buffers whose short nets the router keeps
on M6 and M7. The worst hold paths at global route are the shift registers of
the tiles' settings that run through the channels:

::

  -159.2  tile_reserve_count[53] to tile_reserve_count[52]
  -122.0  u_tile_7 to stat_chain[7]
  -108.0  tile_reserve_count[37] to tile_reserve_count[36]
   -85.6  tile_ring_enable[2] to tile_ring_enable[3]

Detailed routing did not converge. Its violations went from 26,823 after the
first iteration (18,486 in the first pass) to 1,302 after the ninth, about
100 an iteration at 3 to 4 minutes each, mostly shorts and end-of-line
spacing on M6 and M4:

::

  Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      1      0      1      0      1      0    164      0
  Metal Spacing       11      4      0      0      0      1      0     91      0     52
  Short               94    159      0    192      0    109      1    770      6     32
  eolKeepOut           3      4      0     90      0      9      0     90      0      6

The global route had 4,831 cells with no capacity left (6 in the first pass),
81 along each of about 60 nets such as ``tile_reserve_count[44]`` and
``net26``. Global placement had put 114 cells that drive the tiles' east pins
(tie cells for ``stop_id``, the settings pipeline's inverters, a clock pad) in
the open column west of the tiles, and each of their nets crossed a tile,
over which no horizontal layer is free. The run was stopped there, so the
second pass has no routed database.

Keeping the column for the agent buffers
----------------------------------------

Four placements decided how to keep other cells out of the column. Each ran
the top's stages from the floorplan to placement:

=================================================  ==============================================
Column                                             Placement
=================================================  ==============================================
Exclusive region for the agent buffers (ae96028)   1,931 cells left over the tiles, beyond the
                                                   legalizer's reach of 100 rows (DPL-0036)
Buffers fixed on free sites at the grid stage,     the placement check failed on the 12,772 fixed
one blockage over the whole column                 buffers and end caps inside it (DPL-0033)
Buffers fixed, a blockage on each free span of     87 cells left over the tiles: the settings
each row (3,996)                                   pipeline's flops and wire buffers, whose loads
                                                   are the tiles' east pins
As before, and a column of the same width east     legal: no other cell beside the tiles in the
of the tiles for those cells (6280ea4)             west column, 919 cells in the east column, and
                                                   -5.4 ps of setup after the placement's repair
=================================================  ==============================================

The route stage now also repairs hold at global route with the tile's margin
of 10 ps (ae96028), and the clock tree stage pads the tiles 52 ps past the
region's estimated mean, the difference in routing lag measured above
(6729175).

Route with both columns
-----------------------

The run of commit 6280ea4 went through ``make top-route`` on 12 threads. The
clock tree stage padded the tiles 52 ps past the region's estimated mean:

::

  cts: region registers at 671.7 ps at SS (618.7 ps ungated), tile insertion 260.5 ps
  cts: 336 gates that drive their registers, whose means lie from 651.9 to 750.1 ps
  slow  setup worst   -47.6 ps, total    -446.8 ps
  fast  hold  worst   -26.0 ps, total  -14388.1 ps

At global route the router reported no congestion, and the tiles and the
region now met within the hold repair's reach:

=====================  ==================  ==================
At global route        Run of 1556afa      Run of 6280ea4
=====================  ==================  ==================
setup before repair    -98.4 ps            -58.0 ps
hold before repair     -159.2 ps           -33.7 ps
setup after repair     -2.7 ps             +35.0 ps (margin met)
congested cells        4,831               none reported
=====================  ==================  ==================

The hold repair at global route then found 3,881 endpoints under its margin
of 10 ps (worst -54.0 ps with the margin, -24.76 ns in all), but it inserted
only 4 delay cells and ended at -33.7 ps with the margin on
``u_tile_6/agent_rx_flit[1]``. The agent ports' nets are kept from the
repairs, so a tile's agent input cannot get a delay cell, and the tiles'
later clocks make those inputs need more hold. A route stage with a hold margin
of -20 ps, started by hand on the same tree database in a build folder of its
own (495 endpoints, 80 delay cells, the same worst endpoint), was stopped to
leave the cores to the run through make.

Detailed routing converged this time, from 16,217 violations after the first
iteration to 55 at the end (102 minutes for the whole stage on 12 threads).
All 55 lie on M6 at the tiles' four agent control pins (``agent*_rx_valid``,
``rx_credit``, ``tx_valid``, ``tx_credit``), shorts with the tile and spacing
between neighbouring control nets, so the abstract's clearance of one M6
spacing around those pins is not enough. The final stage swapped 318 cells to
SLVT:

::

  slow  setup worst   -45.4 ps, total    -379.2 ps
  fast  hold  worst   -46.6 ps, total   -4751.0 ps
  cells 39577, cell area 60797.1 um2, 80.3 % of the core

``runs/pequin_rms_second_pass_final.png`` shows the final cells by unit and
``runs/pequin_rms_second_pass_routed.png`` the routed stream.

Sign-off, in part
-----------------

``signoff run signoff/pequin_rms.toml --only
slack,electrical,equiv,structure,rtl,parasitics -j 14`` on that layout:

=============  =====================================================================
Check          Result
=============  =====================================================================
equiv,         pass; each fails only on its row in ``signoff/pending``, which
structure,     this pass removes
rtl,
parasitics
slack          setup -61.2 ps at SS on 30 endpoints (``mesh_rx_valid`` to the
               receive gates' enables); hold -35.7 ps at FF on 175 endpoints
               (``mesh_rx_flit[13]`` to ``rsp_flit[13]`` worst), -25.4 ps at SS
               from ``scan_in[0]``; output hold -31.7 ps from ``clk`` to
               ``axi_aclk`` in the test modes
electrical     slew up to 505 ps on 102 pins at SS (``place10259/A``); the 8
               ``scan_out`` ports have no buffer; the agent ports all have one
=============  =====================================================================

Against the first pass, hold at FF went from -71.7 ps on 1,311 endpoints to
-35.7 ps on 175, setup at SS from -38.4 ps on 152 endpoints to -61.2 ps on 30,
and the open fold nets and the agent ports without buffers are gone. Routing,
LVS, DRC, clocks, IR and the rest of sign-off were not run on this layout.

The project's own checks on the same databases (``make check-flat-timing``,
``check-clocks`` for the top, ``check-slvt``):

::

  flat_timing: FAIL  setup slack: worst -53.8 ps, total negative -559.6 ps at SS
  flat_timing: FAIL  hold slack: worst -51.8 ps, total negative -8057.4 ps at FF
  clock_checks: FAIL  ring_clk insertion: latest 839.3 ps, mean 682.7 ps, limit 600 ps at SS
  clock_checks: pass  axi_clk insertion: latest 709.1 ps, mean 666.2 ps, limit 710 ps at SS
  clock_checks: FAIL  skew across the levels: 179.5 ps (166.3 ps at FF), limit 100 ps
  clock_checks: pass  skew between neighbouring tiles: worst 25.0 ps (14.6 ps at FF), target 40 ps
  clock_checks: FAIL  port registers: farthest +94.8 ps (+101.4 ps at FF), limit 40 ps
  check_floorplan: pass  SLVT share: 4.8 % of 39561 cells, limit 35 %

``scripts/scan_shift.sh pequin_rms`` on the final databases gave ``scan_shift:
PASS (8 chains, 53232 flops)``, each chain 6,654 flops and not inverted. The
floorplan check was not run on the second pass.

Logic checks on the tree stage's netlist
----------------------------------------

With the 13 trunk nets renamed as the final stage does, sign-off's logic
checks ran on the tree database of 1556afa in a copy of the configuration
whose only change was the database (``--only equiv,structure,rtl -j 3``):

::

  PASS  structure    7 of 7 items passed, 59 s
  PASS  equiv        6 of 6 items passed, 66 s
  PASS  rtl          7 of 7 items passed, 281 s
        note: not a full proof: 42 of 32106 compare points rest on 20000 random cycles

So the split gates, the agent and fold buffers, the RTL changes of 977d66c and
the declarations hold up to the tree stage, and the same checks pass on the
final layout below.

Whole sign-off
--------------

``signoff run signoff/pequin_rms.toml -j 10`` on the same layout, without
``--only``:

::

  SIGNOFF FAIL pequin_rms (not signed off): 21 passed; failed: grid, ir, levels;
  open: routing, lvs, slack, clocks, electrical, record

=============  =====================================================================
Check          Result
=============  =====================================================================
grid           9,856 supply pins on no net: those of the 4,640 agent port
               buffers and the 288 fold buffers. ``global_connect`` passes over
               cells marked dont_touch, and the flow marks those buffers so
ir             not run: the current of those buffers cannot be counted
lvs            4 shorts between the agent control nets of tiles 1, 2, 4 and 5,
               at the M6 pins
routing        the 55 router violations on M6 (29 shorts, 25 spacing, 1 cut
               spacing), and 6 shorts among them
clocks         port register skew 88.9 ps at SS against 47.2 ps
               (``mesh_tx_flit[5]`` at 777.7 ps, mean 688.7 ps, 247 of 570
               port registers over); clock slew up to 189.2 ps at TT against
               60 ps on 406 of 7,217 clock pins
levels         the tile's sign-off report predates the top-only RTL changes of
               977d66c, which its configuration also lists
drc            pass: 0 beyond the stock markers on 173 of 864 windows
power, sdc,    pass
mutants,
gatesim,
crossings,
constrained
=============  =====================================================================

Of the 414 clock pins over 60 ps at TT in a session of its own on the same
files, 106 hang on a register tree leaf and 308 on a split gate. The worst
leaf, ``clkbuf_leaf_31_clock_region_3``, drove 54 pins, 39 of them split
gates of the mesh port and the bridge's response shares, up to 44 um away.
Its gates' clocks arrived 130 ps after the leaf at FF, which made both the
mesh port's hold misses and its port register skew. The split gates
(``ICGx4``, up to 20 registers) reach 60 to 190 ps of slew where their
registers spread.
