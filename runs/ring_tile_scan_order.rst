Tile, scan chains ordered by clock group
========================================

The signed-off tile (flow 9b40f24) stitched its chains by location alone: each
chain walked one eighth of the tile from north to south. Of its 5,744 scan
hops, 4,942 joined registers of different clock groups, that is under
different clock gates or one gated and one free. A scan path runs straight
from ``QN`` to ``SI``, so every such hop read the difference of two branches
of the tree as hold, and the hold repair put a delay cell ahead of 4,632 scan
inputs.

The global placement stage now orders each chain by clock group first and by
location within each group (``flow/scan_order.tcl``, commits 474b282 and
dee2783). Whole groups go into the chains while they fit, and the flops of
the groups that fit nowhere whole are dealt out by location into the room
left, so that each chain takes the parts beside its pins. Each group or part
is walked as a closed tour of strips, shortened by 2-opt moves, entered next
to the chain's position. The chains keep their ports, their length of 719
flops and their ends beside their pins.

The hold repair's check of the delay cells behind the ring inputs' port
buffers read the setup slack through ``sta::time_sta_ui``, which scaled a
value that was in ps already by 1e12, so only cells with negative setup slack
were taken out. It now compares the slack as read (commit d1d6732). In this
run it took out none at either stage: the 403 delay cells behind those port
buffers after the tree kept 207.5 ps of setup or more.

The tile was built by ``make tile-gds THREADS=8`` and ``make tile-abstract
tile-views THREADS=8`` on commit dee2783, from the signed-off build's
databases up to the pin stage, so synthesis, floorplan, grid and pins were
kept. The first route stage was killed by the machine's out-of-memory killer
after 2,856 s, in its second detailed-route iteration, while other work held
most of the memory. The route ran again from the same tree database in
3,545 s.

Stitching
---------

Hops are measured between the flops' places after global placement, on the
signed-off build's and this build's ``3_1_global_place.odb``, whose flop
places are the same.

::

  before  5744 hops, 5434 um in all, mean 0.95 um, longest 15.2 um, 0 over 20 um, 4942 between clock groups
  after   5744 hops, 18217 um in all, mean 3.17 um, longest 50.4 um, 20 over 20 um, 47 between clock groups

The flops of one group are spread over the whole tile at about a fifteenth
of the density of all flops, so a hop within a group is about three times as
long. The tile has 27 clock groups. Seven chains hold two whole groups of 279
or 280 flops each and chain 4 the 696 free registers. Three inject queue
entries and the agent port's receive register fit nowhere whole, and each
chain holds the parts of them that lie beside its pins, 4 to 48 flops each.
Chain 2 also holds the eight snoop table groups of three flops, which lie
beside its pins. The first flop of a chain lies 3.5 to 36.9 um from its input
pin (5.5 to 23.6 um before) and the last 3.3 to 18.6 um from its output pin
(5.5 to 16.0 um before).

Hold census
-----------

``scripts/hold_census.tcl`` runs the clock tree stage's steps on the placed
database up to its hold repair and counts the endpoints under each margin at
FF with the test controls released, as the repair sees them.

::

  signed-off  under  6 ps at FF,  6011 endpoints,  4115 of them scan inputs
              under 10 ps at FF,  6891 endpoints,  4753 of them scan inputs
  this run    under  6 ps at FF,  1962 endpoints,    66 of them scan inputs
              under 10 ps at FF,  2393 endpoints,   260 of them scan inputs

The hold cells are the instances named ``hold*`` in ``6_final.odb``, which
is how the hold repair names the delay cells and buffers it adds.

::

  signed-off  cts: Found 6012 endpoints with hold violations. Inserted 4809 hold buffers.
              route: Found 910 endpoints with hold violations. Inserted 722 hold buffers.
  this run    cts: Found 1963 endpoints with hold violations. Inserted 760 hold buffers.
              route: Found 721 endpoints with hold violations. Inserted 540 hold buffers.

Result
------

``signoff run signoff/ring_tile.toml -j 4`` on this build, in about 18
minutes:

::

  FAIL  record       30 of 32 items passed, 0 s
        fail cell_area_um2: 3482.7, recorded as 3912.5 (within 78.3)
        fail wire_length_um: 1.9707e+05, recorded as 1.9054e+05 (within 3.81e+03)
  SIGNOFF FAIL ring_tile (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every check of the layout, timing, function, power and IR passes. The only
failure is the record check, which holds the main figures to within 2% of
``runs/signoff.csv``: the cell area fell by 429.8 um2 and the wire length
rose by 6,533 um (3.4%). The figures were not recorded, so the miss stays
until a run with ``--record`` takes them. The lock check had nothing to
compare, because the run started from a worktree with no ``../shared/lock``
beside it. The limits file is the same as the locked one (compared with
``diff``).

The worst hold at FF is now a scan path,
``u_eject_south.entry[924]$_DFF_P_/QN`` to ``u_eject_south.entry[929]$_DFF_P_/SI``,
at +6.6 ps. The worst setup at SS is ``ring_nb_in[286]`` to
``ring_nb_out[1]$_DFF_P_/D`` at +3.5 ps, 1.5 ps less than signed off, on the
path that the tile's full pass record names as the last setup miss.

==========================================  ============================  ============================
Figure                                      Signed-off (9b40f24)          This run (dee2783)
==========================================  ============================  ============================
scan hops between clock groups              4,942 of 5,744                47 of 5,744
scan hops in all                            5,434 um                      18,217 um
endpoints under 6 ps at FF before repair    6,011                         1,962
of them scan inputs                         4,115                         66
hold cells in the final database            5,531 (5,527 delay cells,     1,300 (1,293 delay cells,
                                            4 buffers)                    7 buffers)
scan inputs right behind a hold cell        4,632                         377
cells synthesized                           15,942                        15,942
cells routed                                24,087                        19,874
cell area                                   3,912.5 um2                   3,482.7 um2
utilization of the core (sign-off)          68.3 %                        60.8 %
wire length (sign-off)                      190,540 um                    197,073 um
setup at SS (sign-off)                      +5.0 ps, TNS 0                +3.5 ps, TNS 0
hold at FF (sign-off)                       +6.7 ps                       +6.6 ps
clock skew, port skew, clock slew at TT     37.2, 21.7 and 45.7 ps        40.3, 24.1 and 47.8 ps
power on the workload, static IR drop       12.79 mW, 0.368 %             12.68 mW, 0.370 %
sign-off                                    PASS, 26 passed               FAIL on record only,
                                                                          26 passed
==========================================  ============================  ============================

The flow's own figures along the way:

::

  place     before setup repair -15.0 ps worst, after -0.0 ps; HPWL 156,921 um legalized (146,907 um signed-off)
  cts       before repair, worst setup -189.5 ps, worst hold -36.1 ps
            slow setup worst 15.1 ps, fast hold worst 6.0 ps
  route     at global route, worst setup -11.6 ps, worst hold -12.7 ps
            global route slow setup worst 13.8 ps, fast hold worst 9.7 ps
            detailed route 8,227, 1,582, 1,048, 36, 10, 10, 10 and 0 violations
  final     3 flavour swaps; slow setup worst 5.4 ps, fast hold worst 6.6 ps

The abstract is byte for byte the signed-off one, and the timing views
differ.

Own checks
----------

``scripts/scan_shift.sh ring_tile`` passed through every chain: ``scan_shift:
PASS (8 chains, 5752 flops)``, each chain 719 flops, inverted, 320 bits
followed. The floorplan check on the placed database with ``SCAN=stitched``
passed 14 checks, with 8 chains of 719 flops each ending at its own output.
Run on the final database as well, the check traces the same chains through
the hold cells and fails only its utilization window (60.8 % of the core in
cells and taps against 48 to 58 %), which is meant for the placed database.
``make check-clocks CHECK_LEVELS=ring_tile`` passed at SS and FF: latest
insertion 299.4 ps against 300 ps at SS (295.6 ps signed-off), mean
253.6 ps, skew 40.3 ps, port registers within 23.3 ps. The latest insertion
keeps only 0.6 ps to the plan's limit.

Not run
-------

No stage of the top was run. The top's global placement takes the same
order, with its chains ending at tile 0's scan inputs. On the signed-off
top's flop places, the order has 51 hops between clock groups against 5,210,
and 27.1 mm of scan hops against 9.8 mm, with the first flop of chains 6 and
7 about 150 um from their input pins and the last flop of chains 1 to 6
150 to 280 um from tile 0. The top is neither built nor signed off with it.

Recorded sign-off
-----------------

The tile was built again from an empty build by ``make signoff`` with the
files of commit 1ebd1bd (``THREADS=8``). Its route and tree databases have the
same sha256 in two builds run side by side, and its final summary gives the
same 19,874 cells and 3,482.7 um2. ``signoff run signoff/ring_tile.toml -j 4
--record`` on it, in 28 minutes beside other runs:

::

  SIGNOFF PASS ring_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=3482.7 wire_length_um=1.9707e+05 power_mw=17.15 period_ns=0.943 setup_slack_ns=0.003469 hold_slack_ns=0.006551 ...

The record check is not applicable in a run that writes the record, and the
lock check had no lock to compare beside that worktree.
