Top route
=========

The top was placed and clocked by ``make top-gds`` with the flow of commit
08c8625, on the tile's routed views of commit d3fae75 (before the tile's
flavour swaps), on 6 threads up to the clock tree and 10 in the route stage.

Clock tree stage
----------------

::

  cts: balancing round 0 added 133 pad buffers
  cts: mean insertion 657.8 ps at slow
  cts: before repair, worst setup -587.7 ps, worst hold -268.7 ps
  slow  setup worst   -53.7 ps, total    -548.6 ps
  fast  hold  worst    -1.0 ps, total      -1.0 ps

The gated trees came out between 690 and 790 ps at SS, the clones of the
bridge's gates at 716 to 789 ps, against 648.7 ps for the region's ungated
registers.

Route stage
-----------

The route stage ran for 110 minutes and stopped before it wrote a database:

::

  route: at global route, worst setup -83.2 ps, worst hold -53.8 ps
  setup repair   final | 23 removed | 601 resized | 86 inserted | WNS -19.731 | TNS -70661.1
  hold repair        0 | -53.844 | -34876.328 | u_bridge.u_srsp_queue.g_kept.stored[222]$_DFF_P_/D
                 final | 4 resized | 1379 buffers | -39.149 | -19613.301 | agent1_tx_flit[177]
  [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Global routing with pin access took about 18 minutes, the setup repair 18, the
hold repair 56 and the incremental route after the repairs 20. The first
global route allows the SRAM band's overflow, but the incremental one did not,
so it stopped on the same congestion. Commit e6608b2 lets it go on with
overflow as well, which changes nothing for the tile, whose route has none.

The hold misses at global route follow from the clock. Its nets, kept on M6
and M7, arrive about 50 ps later on average than the tree stage estimated on
M7 alone, and later in the region than at the tiles. The hold repair took
close to a minute for every 25 delay cells, since each one reroutes its nets
globally, and it stopped with 1,379 of them at -39.1 ps. Commit e6608b2 leaves
hold at global route to the tree stage's repair in the top's first pass, so
that the top reaches sign-off with its hold misses listed.

The route stage of e6608b2 was then started by hand on the tree database above,
on 13 threads. It was not run through make, which would first have placed the
top again on the tile's views after the flavour swaps.

First pass of the top
---------------------

The route stage of commit e6608b2 ran by hand on 13 threads from the tree
database above. It ended in 81 minutes with the database written:

::

  route: at global route, worst setup -83.5 ps, worst hold -53.8 ps
  global route slow  setup worst   -18.1 ps, total     -62.2 ps
  global route fast  hold  worst   -53.8 ps, total  -34519.3 ps
  router violations 24

The final stage of commit f1c895e then renamed 17 nets that shared their
names with the trunk buffers driving them. Without that, sign-off's
equivalence check and the scan shift simulation could not read the top's
netlist, and the final stage's own timing left those clock nets without their
extracted wires (it read a mean insertion of 454.9 ps, against 709.6 ps once
renamed). The stage swapped 613 cells to SLVT:

::

  slow  mean insertion  709.6 ps
  slow  setup worst   -38.4 ps, total   -1792.8 ps
  fast  hold  worst   -71.7 ps, total  -76745.7 ps
  cells 36545, cell area 60751.8 um2, 90.9 % of the core

``runs/pequin_rms_final.png`` shows the final cells by unit (north to the
right, the strip cut into three rows) and ``runs/pequin_rms_routed.png`` the
routed stream. ``runs/pequin_rms_ir_signoff.png`` is the drop map of sign-off.

Sign-off
--------

``signoff run signoff/pequin_rms.toml -j 10`` on the tile of commit 4ade0a6:

=============  ======================================================================
Check          Result
=============  ======================================================================
slack          FAIL: setup -38.4 ps at SS (152 endpoints), hold -71.7 ps at FF
               (1,311 endpoints), output hold -42.8 ps at FF
electrical     FAIL: slew up to 779.3 ps on the cloned gates' SE pins (113 pins at
               SS), 4,584 ports without a port buffer
routing, lvs   FAIL: 5 ring_fold nets open below tile 7, 24 shorts on M6 over the
               tiles' agent pins
parasitics     FAIL: the same 5 nets
equiv          FAIL: 8 tile scan_in pins differ from synthesis (the top's stitching)
structure      FAIL: 12 constant outputs and 43 unread inputs not allowed
rtl            FAIL: 12 registers' next states and 64 tile inputs differ from the RTL
               in the synthesized netlist, not yet examined
drc            PASS: 0 beyond the stock markers, on 146 of 730 windows
mutants        PASS: survivors in rms_inject_queue, rms_eject_queue and rms_slot
ir             PASS: VDD 6.43 mV, VSS 9.00 mV worst (0.92 % and 1.29 % of 0.7 V)
power, bench,  PASS
gatesim,
coverage,
crossings,
macros, grid,
corners,
placement,
design, size
=============  ======================================================================

The run ended after 96 minutes: ``SIGNOFF FAIL pequin_rms (not signed off): 20
passed; failed: equiv, rtl, structure, routing, lvs, parasitics, slack, clocks,
electrical, record``. The clocks check found port register skew of 76.8 ps at
SS against 47.2 ps (217 of 571 port registers) and clock slew up to 281.6 ps at
TT on 75 clock pins of the channel registers; sdc, constrained, exceptions,
levels and goals pass.

The project's own checks on the final databases:

::

  flat_timing: FAIL  setup slack: worst -114.7 ps, total negative -18413.7 ps at SS
  flat_timing: FAIL  hold slack: worst -63.8 ps, total negative -41740.1 ps at FF
  clock_checks: FAIL  ring_clk insertion: latest 882.7 ps, mean 647.3 ps, limit 600 ps at SS
  clock_checks: pass  axi_clk insertion: latest 675.3 ps, mean 632.7 ps, limit 710 ps at SS
  clock_checks: FAIL  skew across the levels: 292.8 ps, limit 100 ps
  clock_checks: FAIL  skew between neighbouring tiles: 45.0 ps (u_tile_1 to u_tile_2), target 40 ps
  clock_checks: FAIL  port registers: farthest +186.7 ps, limit 40 ps at SS
  check_floorplan: pass  SLVT share: 7.7 % of 36529 cells, limit 35 %

The scan shift through the top's eight chains needs 53,488 cycles, and Icarus
ran about 200 cycles a minute on the flat netlist of the top and its eight
tiles. It was stopped after 3,000 cycles, so no chain of the top is checked.

Causes, for the next pass: the hold misses run from the tiles' ring outputs
into the bridge's kept entries, whose gated trees arrive up to 187 ps after the
mean; the open fold nets and the M6 shorts are the detailed router's last 24
violations; the slew misses are the scan enable nets of the cloned gates, which
the tree builder placed far from their drivers; and the top has no port buffers
on the agent ports that pass straight to the tiles.
