Both levels, laid out with the tree balanced on its routed lags
================================================================

The kept clock run (*Both levels, laid out again with the clock tree kept in
the route stage's legalization*) left the tile 2.8 ps short of its output
budget on ``ring_nb_out[14]``, and the top short of setup, hold, output hold,
slew and skew across the levels. This run lays out both levels again from the
RTL of 67015db, from an empty build, with the changes below.

Changes
-------

=============================================  =======  =======================================================
Change                                         Commit   Reason
=============================================  =======  =======================================================
Tile: the fan-in of each ring output, its      24505a5  global placement spread the northbound registers over
register, inverter and buffers, moved within            the whole tile height; those within 30 um of the south
100 um of its pin in y after global                     edge missed the flow's output budget by up to 15.1 ps
placement; those registers in SL                        on the tree database of the flow of 4dda3f1
Top tree: each branch balanced with its own    d40afd4  the fixed allowances for the trunk (52 ps) and the
lag, measured by a global route of the tree             bridge band's gates (30 ps) left the skew across the
                                                        levels at 136.7 ps at SS
Top tree stage: the timing ECO's one-corner    d40afd4  the timing ECO on the routed database of the kept
probes and edits run on the tree database               clock run found no site for 1,820 of its 3,567 delay
with a global route's wires                             cells
Top tree stage: the repairs after the tree     4289999  the branches are balanced for their routed lags, so
timed on global route wires                             placement estimates read skews that a route takes away
Top tree stage: hold left to the probes        2ee9598  the two-corner hold repair on global route wires had
                                                        taken 56 minutes on 3,853 endpoints in an earlier pass
Top route: the setup repair keeps buffers      d40afd4  so that the tree stage's delay cells stay
Timing ECO edits: a kept port buffer's delay   cbb2ff1  the route stage's slew repair stopped on such a net
cell keeps its net                                      (RSZ-3006), which insert_buffer had renamed
Timing ECO edits: cells put ahead of a         a1aff7d  22 delay cells had stood ahead of one gate input, 249
shared pin count toward the next pin's cells            ps over setup at SS at global route
Top final stage: reads the route stage's       8f3613a  the ECO stage routed every net again, and the tree
database; the ECO stage outside the chain               stage mends what it mended
Top route: hold repair at global route bound   ec04f9e  unbound, it put delay cells of 118 ps and 218 ps on
by 10 ps of setup                                       the path from mesh_rx_valid into the mesh port's
                                                        receive gates (setup -141.5 ps at SS)
=============================================  =======  =======================================================

Tile
----

The tile was built from an empty build at 8 threads, synthesis to stream in
about 47 minutes. Placement moved 160 cells of the ring outputs and gave 576
registers the SL flavour; worst setup after placement was +6.9 ps against
-2.3 ps before, in a scratch build from the same global placement. After the
tree the northbound outputs met the flow's tighter budget by 17.1 ps, where
they had missed it by 15.1 ps. Sign-off, ``signoff run signoff/ring_tile.toml
-j 3``::

  PASS  slack        45 of 45 items passed, 602 s
  PASS  ir           2 of 2 items passed, 966 s
  SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

===========================  ==============================  ==============================
Tile                         Kept clock run                  This run
===========================  ==============================  ==============================
worst setup at SS            -2.8 ps (``ring_nb_out[14]``)   +11.4 ps (``ring_sb_out[78]``)
worst hold at FF             +6.4 ps                         +6.4 ps
static drop, VDD and VSS     0.515%, 0.437%                  0.51%, 0.43% (share 0.6%)
power on the workload        17.32 mW                        17.19 mW
cells routed                 19,904                          19,849
insertion, latest and mean   299.3 ps, 252.9 ps              299.1 ps, 252.1 ps
skew at SS and FF            64.6 ps, 52.1 ps                63.3 ps, 41.6 ps
===========================  ==============================  ==============================

The first sign-off of this tile read FAIL on slack only because the pending
list still held the output setup row, with nothing failing under it; the row
was taken out and the second sign-off passed.

Top
---

The top was built from an empty build at 8 threads. The stage figures below
are the stages' own, both corners in one session, on global route estimates
unless stated.

=============================  ========  =============================================
Stage                          Time      Note
=============================  ========  =============================================
synthesis to placement         about     placement -40.3 ps worst setup after repair,
                               7 min     with ideal clocks
tree                           2,106 s   balancing 519.7 ps target at SS; repairs on
                                         global route wires; -46.1 ps setup at SS
                                         after legalization and a new global route;
                                         the probes' edits: 3,853 delay cells
route, first, flow of 8f3613a  stopped   global route -59.6 ps setup, -91.4 ps hold;
                                         +35.2 ps after the setup repair; the unbound
                                         hold repair (5 cells resized, 1 inserted)
                                         took it to -141.5 ps, the worst from
                                         ``mesh_rx_valid`` through delay cells of 118
                                         and 218 ps into the mesh port's receive
                                         gates; the router stood at 40 to 52
                                         violations from its 46th to 55th iteration
                                         and was stopped
route, flow of ec04f9e         running   global route as above; after the repairs,
                                         the hold repair bound by 10 ps of setup,
                                         -47.0 ps setup and -31.9 ps hold; after the
                                         legalization and incremental route -81.1 ps
                                         setup at SS and -31.9 ps hold at FF; the
                                         router at 40 violations in its 48th
                                         iteration when this record was written
=============================  ========  =============================================

Tree stage
~~~~~~~~~~

A global route of the tree put each branch's mean later than the placement
estimate by its own amount at SS:

=============================  ========  =====================
Branches                       Count     Routing lag
=============================  ========  =====================
trunk leaves (tile pairs)      4         6.1 to 6.4 ps
channel groups                 26        5.9 to 30.5 ps
bridge band groups             64        10.2 to 42.9 ps
SRAM band groups               32        35.0 to 75.4 ps
north band groups              64        85.2 to 109.9 ps
SRAM band gate groups          9         41.2 to 55.7 ps
north band gate groups         32        36.9 to 46.0 ps
=============================  ========  =====================

The region's registers came at 499.8 ps routed against 454.9 ps placed, and
the tile pairs set the target, 519.7 ps late at SS (667 pad buffers in three
rounds). The clock probe on the tree database with a global route of its own
then read the skew across the levels at 73.7 ps at SS and 70.3 ps at FF, and
the latest register at 557.9 ps (``flow/clock_probe.tcl``, ``PARASITICS=
global_route``); the kept clock run's sign-off had read 136.7 ps and 145.4 ps.

The timing ECO's probes on that database, one corner and one mode a session,
asked for delay cells at 2,112 pins (2,087 in function mode at FF, 402 at SS,
276 of those the mesh port's ``rsp_flit`` registers behind ``mesh_rx_flit``,
whose hold misses 63 ps at SS because the input budget counts from the mean
arrival and the registers sit late in the north band). The repair session put
in 3,853 ``HB1xp67_ASAP7_75t_R`` cells, none held back for setup, and the
legalization with the unchanged cells locked found no site for some
(DPL-0036), so every cell was legalized, with a largest move of 50.7 um. The
port register probe found no register outside 30 ps at SS.

Setup and hold after the route stage's repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the legalization and incremental global route of the route stage, the
worst setup path at SS runs from ``mesh_rx_flit[156]`` into ``rsp_flit[156]``
(from ``route_global_setup_paths.txt``)::

  470.0  962.3 ^ input external delay
   82.6 1046.7 ^ hold16908/Y (HB4xp67_ASAP7_75t_R)
   39.8 1114.4 ^ eco_hold_136414089/Y (HB1xp67_ASAP7_75t_R)
   ...    five more HB1xp67_ASAP7_75t_R, 55.5 to 62.9 ps each
  448.0 1391.0   clock network delay (propagated), rsp_flit[156]
  -81.1   slack (VIOLATED)

The tree stage's probes asked for six delay cells there, timing each with its
pin loads alone, and the edits admit cells as far as the pin's setup slack at
SS allows, counting 30 ps a cell. Wired and at SS, each ``HB1xp67`` takes 40
to 63 ps, so the count let through twice the delay that setup could spare. The
route stage's hold repair then added a cell of 82.6 ps, within its bound as it
read the wires at that moment. The input budget counts from the reference
register at 492.3 ps, and the ``rsp_flit`` registers are clocked at 448.0 ps,
so the window between hold and setup on these inputs is narrow at both
corners. The mend, not made, is to count a delay cell at its wired delay at
SS in the edits' setup allowance, and to probe the hold of these inputs with
the new cells' wires estimated.

The worst hold at FF, -31.9 ps, runs from ``u_directory.aux_presence[0]``,
clocked at 317.8 ps, into ``u_directory.g_ring[1].entry[58]``, clocked at
428.4 ps. The tree is balanced at SS, and the directory's registers in the
north band spread by that much at FF.

What is not done
----------------

The top with the flow of ec04f9e has no finished layout in this record, so it
has no sign-off and no own checks of its final database. The pending list
keeps the kept clock run's rows for the top. On the databases of this run the
project's reset simulation, divider proof, floorplan and bump checks pass, and
the tile's scan shift passes (8 chains, 5,752 flops).
