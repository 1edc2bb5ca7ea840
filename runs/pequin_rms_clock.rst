Top clock tree
==============

These runs decided how the top clocks its tiles, its register region and its
SRAMs. Each started from the placed top.

Tree builder alone
------------------

The first runs gave the whole of ``ring_clk`` to ``clock_tree_synthesis``,
with the SRAM clock pins taken off and hung on the register tree afterwards.

::

  cts: mean insertion 3100.5 ps at slow
  cts: mean insertion 1917.7 ps at fast
  cts: before repair, worst setup -1649.6 ps, worst hold -2274.8 ps

The tile's view came from the placed tile, whose clock was not yet a tree, so
its ``max_clock_tree_path`` was 838 ps. The tree builder balanced the register
tree against it with chains of about 20 ``delaybuf`` cells. With the routed
tile's view (270 ps at SS) the mean insertion was still 1,075.6 ps at SS and
the skew 665 ps: the register tree spread over 1,000 um of strip in 17 levels,
and the gated trees were balanced apart from it.

Own trunk
---------

``flow/top_cts.tcl`` now places the trunk itself (see *Top level*, section
*Clock tree*) and lists only the region's net and the gated nets for the tree
builder. With clock wires estimated on M5, each 142.56 um level of the trunk
took about 119 ps. On M7, where the trunk has to run over the tiles, it took
about 66 ps, and the tiles' clock pins arrived within 4 ps of one another:

::

  32.2 ^ clock_trunk_port/Y    151.2 ^ clock_trunk_root/Y
  ... 300.8 ^ clock_trunk_leaf_01/Y   326.2 ^ u_tile_0/clk
  ... 300.8 ^ clock_trunk_leaf_67/Y   322.7 ^ u_tile_7/clk

The port then moved beside the root's channel, between tiles 3 and 4, which
saves a level. The register region's feed and tree left its registers about
110 ps behind the tiles' and its gated trees about 200 ps behind its divided
clock's registers. The run of commit 48697fe on the routed tile's views gave,
after the clock tree stage's repair:

::

  slow  mean insertion  626.8 ps
  slow  setup worst  -355.2 ps, total   -7075.2 ps
  fast  hold  worst  -211.9 ps, total  -22310.0 ps

The worst setup path runs from a ring register of the region (clock at
654 ps) to a divided-clock register (clock at 450 ps), with four hold delay
cells on it.

Balancing
---------

Each branch now gets pad buffers at its root until its registers' mean late
arrival at SS is within half a pad of the region's ungated registers (commit
4dbaf99). On the routed tile's views:

::

  cts: region registers at 635.3 ps at SS, tile insertion 261.0 ps
  cts: balancing round 0 added 50 pad buffers
  cts: balancing round 1 added 7 pad buffers
  cts: clock_trunk_leaf_01 registers at 665.1 ps
  cts: clock_trunk_leaf_01_channel registers at 629.0 ps
  cts: net367 registers at 744.1 ps

The gated trees, the divided clock's among them, stay later than the region's
ungated registers, because a pad can only delay. The ring clock's insertion is
therefore above its 600 ps limit at SS in both runs.

Cloned gates, pads and the divider's gate
-----------------------------------------

These trials ran the top's clock tree stage by hand on a top placed with the
views of this tile's clock tree stage (not its routed views), from commit
372dd65 onwards. Their figures are estimates after placement.

The tree builder cloned eight clock gates of the bridge, the mesh port and the
directory, and left each clone's 204 registers on the clone's output with no
tree:

::

  dbg: clonenet_1_u_bridge.u_req_queue.g_entry\[0\].entry_clk 204 pins at 1677.2 ps

A second ``clock_tree_synthesis`` in the same session stopped with CTS-0065,
and in a fresh session it crashed placing dummy loads. The stage now writes
``4_1_trees.odb`` and builds the clones' trees in ``flow/top_cts_balance.tcl``,
in a session of its own and without dummy loads. The clones' registers then
arrived at 701 to 747 ps.

The pads sat behind each branch's root buffer, so the last ``BUFx4`` drove
two tiles' clock pins (161 ps of slew at the pins). They now go ahead of the
root.

At the fast corner the divided clock took the slow corner's latency up to its
gate, so hold from ``ring_clk`` into ``axi_clk`` read -400 ps there:

::

  41.3   45.6 ^ clock_trunk_root/Y (BUFx12_ASAP7_75t_L)     (capture, axi_clk, corner fast)
  18.8   20.5 ^ clock_trunk_root/Y (BUFx12_ASAP7_75t_L)     (launch, ring_clk, corner fast)
       -400.0   slack (VIOLATED)

That is the hold repair that had put slow delay cells on the setup path of
commit 4dbaf99. The constraints now keep the flow's two-corner sessions from
repairing hold between those clocks, and sign-off judges it one corner at a
time.

Feeding the region's clock gates from earlier in the region's feed, and lifting
all 60 of them two levels up the region's tree, each made the gated trees later
(up to 805 ps and 893 ps), and the early gate clocks took up to 728 ps from the
gates' enables. Balancing every branch to the latest one padded the whole
region and ended at 758 ps of mean insertion with the gated trees up to 995 ps.

The stage now lifts only the divider's gate, whose enable comes from its own
flop, and balances every branch to the region's ungated registers (commit
9f09084):

::

  cts: divider's gate lifted 3 levels, its registers at 647.8 ps against the region's 633.9 ps
  cts: region registers at 650.8 ps at SS, tile insertion 265.4 ps
  slow  mean insertion  657.1 ps
  slow  setup worst   -72.9 ps, total    -311.6 ps
  fast  hold  worst     1.1 ps, total       0.0 ps

The gated trees stay up to 120 ps later than the region's registers (770 ps at
most), and the mean insertion of 657 ps is above the 600 ps limit.

Global route on the placed top
------------------------------

Before these trials, a global route of the placed top (placed without the
tile's views, no clock tree) with the route stage's settings, ten congestion
iterations and the layer adjustment of 0.15, ended with 14 overflowing cells,
all in the SRAM band, in 4 minutes 28 seconds:

::

  M3     1381170   302710   21.92%   0 / 1 /  2
  M5     1731252   252376   14.58%   0 / 1 / 11
  M7      881741   103545   11.74%   0 / 1 /  1
  Total  7305927   804348   11.01%   0 / 3 / 14

Placed again with the tile's clock-tree views, the top reached -7.0 ps of
setup after the placement's repair (-373.5 ps before it).

Trial route
-----------

The route stage of commit 3f118f1 then ran by hand on the last trial's clock
tree database, on 6 threads. Global routing and the setup repair ended at
-126.4 ps (``u_tile_5/agent_rx_valid``). The hold repair at global route
started at -156.6 ps into the bridge's gated registers, which arrive up to
120 ps after the region's:

::

  0 | 0 | 0 | 0 | +0.0% | -156.601 | -347757.188 | u_bridge.u_srsp_queue.entry[54]$_DFF_P_/D

It had printed no further line after two hours and twenty minutes and was
stopped, so the top has not reached detailed routing.

Clock layers at global route
----------------------------

The top was placed again with the routed tile's views of commit 3f118f1 and
its clock tree stage run with the flow of commit 1fae903 (the tree builder
left its eight cloned gates' clock pins open this time, and the balancing
stopped on an unclocked branch until the clones were hung on the register
tree). A global route of that tree database, with the route stage's settings,
then showed where the hold misses of the stopped trial route came from:

::

                        clock nets on M2 to M7     clock nets on M6 and M7
  estimate at placement mean 674.6 ps              674.6 ps
  global route          mean 865.9 ps              723.8 ps
  setup at SS           -122.2 ps, -21.1 ns        -141.3 ps, -33.1 ns
  hold at FF            -96.0 ps, -184.5 ns        -33.5 ps, -21.4 ns

Free on every layer, the region's feed took the lower ones. Its buffers took
about twice their estimated delay (``clock_region_1`` 103 ps against 45 ps at
FF), so the bridge's registers came about 250 ps after the tiles' at FF and
every path from a tile into the bridge missed hold. The tree stage estimates
clock wires on M7, so the route stage now keeps the top's clock nets on M6
and M7. The global router also spent several minutes on each trunk net taking
its wide-wire rule off in the SRAM band, so the trunk no longer has one. With
the clock nets on M6 and M7 the SRAM band has 37 overflowing cells, against 14
before.

The setup misses at global route are enable paths into the directory's clock
gates, whose clock pins hang on the region's tree about 150 ps before its
registers:

::

  692.5 ^ u_directory.m3_operation_q[0]$_DFF_P_/CLK
  130.8 886.9 v hold13948/Y (HB4xp67_ASAP7_75t_R)
       1573.9   u_directory.u_tracker.g_entry[5].u_load_gate.u_cell/ENA
  1486.3 ^ u_directory.u_tracker.g_entry[5].u_load_gate.u_cell/CLK
  -141.3   slack (VIOLATED)
