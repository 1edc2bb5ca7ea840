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
