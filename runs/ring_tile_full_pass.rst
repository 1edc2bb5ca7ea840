Tile, full pass from a clean build
==================================

This run rebuilt the tile from synthesis to GDS in an empty build folder, with
the flow of commit 54a2ea0 up to the clock tree and of commit 3f118f1 for
routing onwards, on 8 threads. It then ran ``signoff run
signoff/ring_tile.toml`` on 6 cores, every check, and the project's own scan,
clock and cell checks.

A lost route
------------

The first route stage of this run stopped after 110 minutes, at the end of
detailed routing:

::

  Error: route.tcl, 92 couldn't open "build/ring_tile/reports/route_congestion_repair.rpt": no such file or directory
  ring_tile route: failed after 6621 s

The global router writes its congestion report only where cells overflow, and
the tile has none. The stage counted the report's entries before it wrote the
routed database, so the database was lost. The stage now writes the database
first and counts the report only where it exists (commit 3f118f1), and the
route stage ran again in 76 minutes.

Result
------

``SIGNOFF FAIL ring_tile (not signed off): 23 passed; failed: slack,
electrical; open: clocks, record``. DRC (0 beyond the stock markers), LVS,
equivalence, the gate-level bench (24 of 24), coverage, mutants, crossings,
power and IR pass.

=======================  ==========================  ==================================
Figure                   Value                       Limit
=======================  ==========================  ==================================
setup at SS              -105.4 ps                   0 (316 of 11,530 endpoints, -23.03 ns)
setup at TT and FF       +48.4 ps and +71.5 ps       0
hold at FF               +4.2 ps                     0
slew at SS               337.8 ps on 2 pins          320 ps
clock slew at TT         101.6 ps on 24 pins         60 ps
clock insertion          252.4 ps mean, 299.2 ps     300 ps for the tile (plan)
                         latest at SS
clock skew               41.5 ps                     80 ps
port register skew       26.5 ps                     40 ps
static IR drop           0.373 % (2.61 mV)           0.4 %
power on the workload    12.70 mW
cells                    15,942 synthesized,
                         24,130 routed
utilization              68.2 % of the core
SLVT share               4.6 % of cells              35 %
mutants                  29 of 30, control 19 of 20  85 % and 70 %
coverage                 100 % of lines and branches
scan shift               8 chains, 5,752 flops       every chain
=======================  ==========================  ==================================

The flow's own figures along the way:

::

  cts       before repair, worst setup -190.0 ps, worst hold -60.4 ps
            4,838 hold buffers; slow setup worst 13.6 ps, fast hold worst 5.4 ps
  route     at global route, worst setup -14.2 ps, worst hold -8.6 ps
            724 hold buffers; global route slow setup worst -94.3 ps
            detailed route 8,187, 1,632, 1,107, 84, 14, 14 and 0 violations
  final     slow setup worst -103.7 ps, fast hold worst 4.1 ps

Diagnosis
---------

Every worst setup path starts at ``ring_nb_in[277]``, a header bit:

::

  250.0  520.3 ^ input external delay
   43.7  568.0 ^ input499/Y (BUFx2_ASAP7_75t_L)
  176.0  744.0 ^ hold10120/Y (HB4xp67_ASAP7_75t_R)
   61.0  805.1 ^ place4019/Y (BUFx2_ASAP7_75t_L)
  ...
  -103.7   slack (VIOLATED)

The hold repair keeps its delay cells off the ring input nets themselves since
commit 18447c3, but it put this one on the port buffer's output, which still
feeds the slot decision through ``place4019`` and its seven loads. Setup went
from -14.2 ps to -94.3 ps in the repair at global route. The hold repair needs
its delay cells on the short branches after the last shared buffer, or the
port buffers' own nets kept from it as well. That change has not been made or
run.

The two slew misses are one net, ``hold9164/Y`` into
``u_eject_north.entry[736]``, a long wire from a delay cell. The 24 clock pins
above 60 ps at TT lie on the inject queue's registers, as in the run of commit
48697fe, so the 25 um limit on a leaf cluster's diameter (commit e4eaadc) did
not cure them.

A repair on the routed database was tried by hand after sign-off: take out
the 566 delay cells right behind the ring inputs' port buffers, repair hold
again with those nets kept, and route the touched nets again. It stopped at
its first step, ``global_route -start_incremental`` on ``5_route.odb``, with
the same error as in the run of commit 48697fe:

::

  eco: before, worst setup -103.7 ps, worst hold 4.1 ps
  eco: 566 delay cells behind ring input port buffers
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

So no routed-database repair stage is in the flow yet.

Second pass
-----------

The clock tree and route stages ran again with the flow of commit d3fae75, on
8 threads, from the placed tile of the first pass. Two changes:

- After each hold repair, a delay cell right behind a ring input's port buffer
  that leaves less than the stage's setup margin is taken out, the port
  buffer's output is kept, and the repair runs again. Keeping every port
  buffer's output from the start was tried first and left the registers that a
  port buffer drives directly with nowhere to put a delay cell (hold -30.2 ps
  after the clock tree stage), so it was dropped.
- The clock tree stage clusters 20 sinks a leaf and moves sinks that the tree
  builder left far from their leaf to a nearer leaf of the same tree (19 sinks,
  inject_flit[250] among them, 99 um from its leaf).

::

  cts    slow setup worst 13.6 ps, fast hold worst 6.0 ps, 4,809 hold buffers
  route  at global route, worst setup -11.6 ps, worst hold -2.0 ps
         global route slow setup worst 21.9 ps, fast hold worst 8.6 ps
         router violations 0, in 98 minutes
  final  slow setup worst -15.7 ps, fast hold worst 6.7 ps

Sign-off: ``SIGNOFF FAIL ring_tile (not signed off): 23 passed; failed:
clocks; open: slack, electrical, record``. The clocks check failed only on its
pending row, since nothing fails under it any more, and the row is removed.

=======================  ==========================  ==========================
Figure                   First pass (3f118f1)        Second pass (d3fae75)
=======================  ==========================  ==========================
setup at SS              -105.4 ps, 316 endpoints    -12.7 ps, 2 endpoints
setup at TT and FF       +48.4 ps and +71.5 ps       +49.6 ps and +74.3 ps
hold at FF               +4.2 ps                     +6.7 ps
slew at SS               337.8 ps on 2 pins          331.9 ps on 5 pins
clock slew at TT         101.6 ps on 24 pins         45.7 ps (limit 60 ps)
clock skew               41.5 ps                     37.2 ps
port register skew       26.5 ps                     21.7 ps
static IR drop           0.373 %                     0.368 % (2.58 mV)
power on the workload    12.70 mW                    12.79 mW
cells                    24,130                      24,087
SLVT share               4.6 %                       3.0 %
mutants                  29 of 30, 19 of 20          29 of 30, 19 of 20
=======================  ==========================  ==========================

The project's own checks on this tile all pass: scan shift (8 chains of 719
flops), clock arrivals (mean 252.5 ps, latest 295.6 ps against the plan's
300 ps, skew 37.2 ps, port registers within 21.0 ps at SS), and the SLVT
share.

The remaining setup miss runs from ``ring_nb_in[286]`` through two fan-out
buffers of 19 and 47 loads and an ``AO21x1`` that takes 182 ps into
``ring_nb_out[1]``. The slew miss is one delay cell, ``hold10012``, that
drives four eject queue registers. Both are small enough for a repair on the
routed database, which the flow does not have yet.

The threshold check in the hold repair compares the reported slack after a
unit conversion that scales it by 1e12, so in this run it moved only delay
cells with negative setup slack, not those under the margin. None was moved at
either stage. This is not fixed in the flow that built this tile.

Flavour swaps in the final stage
--------------------------------

The final stage now swaps cells to their SLVT twins where extraction still
shows a miss (commit 4ade0a6). A cell has the same footprint and pins in every
flavour, so the swap needs no routing and keeps the extracted wires. The stage
swaps the cells of every path under 5 ps of setup at SS and the driver of
every pin over its slew limit, then takes back the swaps on any path that
misses hold at FF. It ran on the routed tile of the second pass:

::

  flavour_eco: setup round 0, 13 endpoints under 5 ps, 20 cells swapped
  flavour_eco: 1 slew drivers swapped
  flavour_eco: 0 swaps taken back for hold
  slow  setup worst     8.1 ps, total       0.0 ps
  fast  hold  worst     6.7 ps, total       0.0 ps

Sign-off with ``--record`` on 8 cores: ``SIGNOFF PASS ring_tile: 26 passed``,
with the tile's pending rows for setup and slew removed. Its figures are in
``runs/signoff.csv``.

=======================  ==========================
Figure                   Value (flow 4ade0a6)
=======================  ==========================
setup at SS, TT, FF      +5.0 ps, +49.6 ps, +74.3 ps
hold at FF and SS        +6.7 ps and +10.1 ps
clock slew at TT         45.7 ps (limit 60 ps)
clock skew               37.2 ps
port register skew       21.7 ps
static IR drop           0.368 % (2.58 mV)
power on the workload    12.79 mW
cells                    24,087, 68.3 % of the core
DRC, LVS, equivalence    clean, pass, pass
=======================  ==========================
