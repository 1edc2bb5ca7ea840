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
