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
