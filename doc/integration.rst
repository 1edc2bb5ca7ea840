Pequin-RMS integration notes
============================

You place Pequin-RMS as one hard block, the top ``pequin_rms``, in the
north-south strip between the core clusters to the west and the graphics engine
to the east. Its outline is 55.566 by 1,418.58 um, long side north to south,
and it holds the eight cluster stop tiles ``u_tile_0`` (north) to ``u_tile_7``
(south), the bridge stop, the mesh port, the AXI4-Lite registers, the memory
BIST and the eight directory SRAMs. What is seen at its ports is specified in
*Pequin-RMS interface*, and the plan behind it in *Pequin-RMS specification*.

The current layout is that of the RTL of 67015db, the tile built from an empty
build at commit 0d20045 and the top with the tree stage of commit 56e689d and
the final stage of commit ddc69e2 (run record *Top with the register feed one
stage short of the north band*, the north feed run). The tile is signed off. The top is not (see
`Open items`_). The
floorplan and pin places below were read from the top's database of commit
9b40f24, and the scripts that set them are unchanged in the current flow.
Every other figure names its run.

Floorplan
---------

The strip is one tile wide. From south to north it holds the eight tiles, the
bridge stop right above tile 0, the SRAMs in two columns of four with their pins
facing the channel between them, and the band of the mesh port, tracker,
registers, BIST and clock divider under the north edge. The core is inset
1.296 um from the east and west edges and 1.08 um from the north and south
edges.

====================================  =================  ======================
Region                                x (um)             y (um)
====================================  =================  ======================
tiles 7 to 0, as in the tile table    4.752 to 50.814    8.64 to 1,110.24
bridge stop                           1.296 to 54.270    1,110.24 to 1,157.76
SRAM ways 0 to 3, mirrored            1.296 to 18.016    1,157.76 to 1,329.36
SRAM ways 4 to 7                      37.530 to 54.250   1,157.76 to 1,329.36
mesh port, registers, BIST, divider   1.296 to 54.270    1,329.36 to 1,417.50
====================================  =================  ======================

The channels between the tiles are 4.32 um high and hold the top's repeaters
and clock buffers. A column 3.456 um wide west of the tiles holds only the
agent ports' buffers, and one of the same width east of them holds the cells
that drive or take the tiles' east pins.

Pins
----

Every signal pin is a rectangle on the edge that reaches 0.4 um into the block:
0.018 um wide on M3, 0.024 um on M4 and M5, and 0.032 um on M6. Places are the
pin centres, in um from the south-west corner, along x for the north and south
edges and along y for the east and west edges.

=====  ===========================================================  ==========  ==================
Edge   Ports                                                        Layers      Place (um)
=====  ===========================================================  ==========  ==================
north  ``mesh_rx_flit[287:0]``, alternating bit by bit with the     M3          1.125 to 54.297
       transmit flit
north  ``mesh_tx_flit[287:0]``                                      M5          1.212 to 54.396
north  ``mesh_rx_valid``, ``mesh_rx_credit[1:0]``,                  M3 and M5   17.217 to 21.756
       ``mesh_tx_valid``, ``mesh_tx_credit[1:0]``
north  ``axi_aclk``, ``axi_aresetn``, ``rst_n``, ``scan_en``,       M3 and M5   22.581 to 30.249
       ``test_mode``, ``scan_in[7:0]``
north  AXI4-Lite write address, write data and response             M3 and M5   30.717 to 42.060
       channels
north  AXI4-Lite read address and read data channels, ``irq``       M3 and M5   42.309 to 52.713
south  ``scan_out[7:0]``                                            M3 and M5   44.973 to 52.236
west   ``agent<i>_rx_flit[287:0]`` and ``agent<i>_tx_flit[287:0]``  M4          beside tile *i*
       alternating bit by bit
west   ``agent<i>_rx_valid``, ``agent<i>_rx_credit``,               M6          middle of tile *i*
       ``agent<i>_tx_valid``, ``agent<i>_tx_credit``
east   ``clk``                                                      M4          559.404
=====  ===========================================================  ==========  ==================

The control, reset, test and AXI4-Lite pins of the north edge lie between the
mesh flit pins. The agent ports of each tile sit on the west edge within the
tile's own height, and their flit pins follow one another at 0.192 to 0.240 um.

=====  =====================  ======================  ==================
Tile   Outline, y (um)        Flit pins, y (um)       Control pins, y (um)
=====  =====================  ======================  ==================
0      976.32 to 1,110.24     977.772 to 1,108.764    1,041.232 to 1,045.200
1      838.08 to 972.00       839.532 to 970.524      902.992 to 906.960
2      699.84 to 833.76       701.292 to 832.284      764.752 to 768.720
3      561.60 to 695.52       563.052 to 694.044      626.512 to 630.480
4      423.36 to 557.28       424.812 to 555.804      488.272 to 492.240
5      285.12 to 419.04       286.572 to 417.564      350.032 to 354.000
6      146.88 to 280.80       148.332 to 279.324      211.792 to 215.760
7      8.64 to 142.56         10.092 to 141.084       73.552 to 77.520
=====  =====================  ======================  ==================

The block has 5,351 signal pins. You can print these groups again from any
database of the top with ``LEVEL=pequin_rms openroad -exit flow/pin_report.tcl``
(``DATABASE`` names another database than the final one).

Keep-outs and blockages
-----------------------

The block owns every layer over its outline. Its LEF abstract blocks M1 to M9
over the whole outline, so route chip signals around the strip and never across
it, and reach each pin from outside the edge on the pin's own layer. The one
opening is on M6 within 0.544 um of the west edge, where the blockage leaves
0.072 um of clearance around each of the 32 agent control pins (the spacing
that M6 asks from a shape as wide as the block). The abstract has no halo
beyond the outline, so keep your cells and wires the kit's spacing away from
it. The placement blockages and macro halos inside the block are its own and do
not concern you.

Clock
-----

``clk`` enters on M4 at the east edge, 559.404 um from the south edge, in the
channel between tiles 3 and 4, beside the root of the clock trunk. Every micron
between the pin and the root would add to the latest tile register, so the pin
stands where the clock budget of *Pequin-RMS top*, section Clock budget, puts
it, and the floorplan check holds it within half a channel of that place. The
constraints drive every input with ``BUFx4_ASAP7_75t_R``, which gives a slew of
16.6 ps at SS and 8.3 ps at FF at the pin, so drive ``clk`` at least as
strongly. On the routed database of the current clock structure, ahead of its
ECO stages (flow of commit 1ebd1bd), the top's own port registers see the
rising edge on average 485.3 ps after the pin at SS and 366.4 ps at FF, and
with the tiles' registers, flat, the mean is 477.2 ps and the latest register
563.7 ps at SS. These figures move with the ECO stages. On the current
layout, after every ECO stage, the flat mean is 462.7 ps and the latest
register 571.9 ps at SS.

The port budgets count from the mean arrival at the block's port registers, so
clock your registers that face the block at the pin's arrival plus that mean,
within the specification's 100 ps of skew across the levels. ``axi_aclk`` is
``clk`` divided by two inside the block and leaves on the north edge, and you
clock the AXI4-Lite master from it. The two clocks are synchronous, and you need
no synchronizer between them.

The AXI4-Lite budgets also count from a mean arrival inside the block, that of
``axi_clk`` at the registers on the register port's paths, and not from
``axi_aclk`` at its pin. The master launches and samples on ``axi_aclk`` as it
reaches the master. Take *d* as the time by which that mean follows the
arrival of ``axi_aclk`` at its pin, and *w* as your clock wire from the pin to
the master. The master then has 1,040 ps + *d* - *w* for an input of the block
and 1,040 ps - *d* + *w* for an output. ``make check-clocks`` prints both
arrivals at each corner (the note ``forwarded clock``). On the kept clock
run's layout they are:

======  ==============================  ========================  =================
Corner  ``axi_aclk`` at its pin         Mean at the registers     *d*
======  ==============================  ========================  =================
SS      482.2 ps early, 553.2 ps late   486.0 ps                  -67.2 to +3.8 ps
FF      361.2 ps early, 413.4 ps late   370.3 ps                  -43.1 to +9.1 ps
======  ==============================  ========================  =================

Take the *d* that binds each of your paths: the smallest for an input of the
block, the largest for an output.

Resets
------

Both resets are active low and synchronous to their own clock. Connect the one
``rst_n`` to the block, to the eight cluster agents and to the mesh adapter, so
that they leave reset together with no credits and no cached region. At power-up
assert ``rst_n`` and ``axi_aresetn`` together, because the divider's toggle flop
is cleared only while both are low. ``axi_aclk`` then runs at the ring rate.
You may release the two in either order. Once both are low, the register port
stays in reset until the ring reset has ended, and the register clock starts
from a known phase: ``axi_aclk`` rises on the ``clk`` edge that samples
``rst_n`` high and on every second edge after it.

Hold ``rst_n`` low for at least 12 cycles of ``clk``, so that tile 7 enters
reset before the bridge leaves it. The reset reaches tile *i* *i* + 3 cycles
after ``rst_n`` changes, and the tile's agent port takes transfers until its
own reset starts. After ``rst_n`` rises, the block initialises its directory
for 256 cycles, and only then grants agent and mesh credits and raises the
AXI4-Lite ready signals. ``axi_aresetn`` may be asserted alone, and ring traffic
then continues while the registers return to their reset values. *Pequin-RMS
interface*, section Reset, gives what each reset clears.

In function mode tie ``scan_en`` and ``test_mode`` low. For scan, raise
``test_mode`` and drive ``clk`` at 100 MHz, so that the divider passes every
edge and the whole block runs on ``clk``. ``scan_en`` is high to shift and low
to capture. The eight chains enter at ``scan_in[7:0]``, pass the top's own
flops and tiles 0 to 7 in order, and leave at ``scan_out[7:0]``. In the
north feed run's layout they hold 53,408 flops in all (``make check-scan``).

Port budgets
------------

Every port is registered inside the block. The outside of each path may take
the budget below, counted from the mean clock arrival at the block's port
registers, and the block meets the rest of the period. Hold is met with zero
delay outside the block.

=========================================  ==================  ==========  ==========
Ports                                      Clock               Input       Output
=========================================  ==================  ==========  ==========
``agent<i>_*``                             ``clk``, 943 ps     380 ps      380 ps
``mesh_*``                                 ``clk``, 943 ps     470 ps      470 ps
AXI4-Lite, ``axi_aresetn`` and ``irq``     ``axi_clk``,        1,040 ps    1,040 ps
                                           1,886 ps
``rst_n``, ``scan_en``, ``test_mode``,     ``clk``, 943 ps     377.2 ps    377.2 ps
``scan_in``, ``scan_out``
every data port in shift and capture       ``clk``, 10,000 ps  4,000 ps    4,000 ps
=========================================  ==================  ==========  ==========

The constraints of each mode are ``constraints/pequin_rms/func.sdc``,
``shift.sdc`` and ``capture.sdc``, and the views folder holds copies of them.
They drive each input with ``BUFx4_ASAP7_75t_R``, load each output with 3 fF,
and take 28 ps of setup and 8 ps of hold uncertainty with 5% on-chip variation.
``axi_aresetn`` has two ring periods to reach the divider's toggle flop,
because in every state it matters there only on an edge that follows one the
divider's gate blocked. In function mode ``scan_en`` and ``test_mode`` are held
low. ``axi_clk`` is the divider's output inside the block. ``axi_aclk`` is a
generated clock on its output pin in every mode, of ``axi_clk`` in function
mode and of the scan clock in shift and capture, and it has no output budget.
Time the block with one corner loaded in each session. With the slow and fast
corners in one session, OpenROAD and OpenSTA give ``axi_clk`` the slow
corner's latency up to the divider's gate at the fast corner too, so hold from
``ring_clk`` into ``axi_clk`` reads short there. The block's own flow leaves
that hold out of its two-corner sessions, and the constraint files keep it.

The constraints take the mean clock arrival from ``at_mean_arrival``, which
they source from the sign-off command's installation (``/opt/signoff/sdc.tcl``).
It adds a reference pin at every corner once the clock tree is built. Where that
command is not installed, give each budget your own reference to the mean
arrival at the port registers, from the figures in `Clock`_.

Mesh adapter
------------

The adapter must keep the mesh rules of *Pequin-RMS interface*, section Mesh
rules. Rule 1 has no slack. Return each SRSP credit on ``mesh_tx_credit[1]``
at the latest in the cycle after the one in which ``mesh_tx_valid`` delivered
the SRSP. Two figures of the block hold only with such an adapter: one snoop
filtered per cycle, because every cross-die snoop is answered with at least
one SRSP, and the reservation bound of the count plus 36 cycles for a stop
whose token flit goes to the bridge. With one more cycle in the adapter's
credit loop, the 4 SRSP credits carry 0.8 SRSP per cycle, so the bridge
filters at most 0.8 snoops per cycle, and a token flit to the bridge can pass
it and break the bound.

Power and bumps
---------------

The block has one supply, VDD, and its ground, VSS. Both are pins on M9, 13 VDD
and 14 VSS straps 1.6 um wide that run the strip's full length, alternating on
a 2 um grid across it (VDD centres at 3.696 um plus multiples of 4 um, VSS at
1.696 um plus multiples of 4 um). M8 carries straps of the same width and pitch
east to west, so that M8 and M9 are nearly solid metal. Below them M7 straps
lie over each pair of the tiles' M5 straps and feed the tiles' M6 grid, which
has extra straps over the ring spine.

The package lands one column of bumps over the strip's middle (x = 27.783 um)
at 50 um pitch, VDD and VSS alternating, so each rail has a bump every 100 um.
The block's grid script centres the 28 rows along the strip, so the first VDD
bump of the current outline lies at y = 34.29 um and the last VSS bump at
1,384.29 um. Each bump is a 16 um pad, and sign-off feeds it as points 4 um
apart on the M9 straps under the pad. If the package grid is offset from the
strip, the bump points must be written again for the new offset
(``make top-bumps``), and ``make check-bumps`` fails until sign-off's table
holds them.

The static IR drop limit of 3% per rail at 1.25 times the power-virus workload
is counted from the bump pads. The package's own drop comes on top of it. Inside
the block the limit is shared between the levels, because their drops add.

============  ======================  ==========================  ===================================================
Level         Share at the workload   Share at 1.25 times         Current layout
============  ======================  ==========================  ===================================================
tile          0.6%                    0.75%                       VDD 0.51%, VSS 0.43% (sign-off, north
                                                                  feed run)
top           1.8%                    2.25%                       VDD 1.23%, VSS 1.07% (sign-off, north
                                                                  feed run)
both          2.4%                    3.0%                        VDD 2.17%, VSS 1.88% at 1.25 times
                                                                  (``make check-ir-scaled``, north
                                                                  feed run)
============  ======================  ==========================  ===================================================

Each directory SRAM is taken as 2 mW. The workload draws 199.6 mW in the top's
sign-off of the north feed run, tiles and SRAMs included, and 17.19 mW in the
tile's own sign-off of that run.

Hand-off views
--------------

``make views`` builds both levels to their streams and abstracts, then writes
the views of each into ``build/views/ring_tile/`` and
``build/views/pequin_rms/``. Each view is a stage of its own and is made again
only when the content of its inputs changes.

=========  ===========================================  =====================
View       How it is made                               Top's file, bytes
=========  ===========================================  =====================
GDS        copy of the final stream, tiles merged in    119,070,808
LEF        abstract of the final database               873,278
Liberty    timing model at SS, TT and FF                4,261,301 at SS
netlist    final Verilog, with fill and taps removed    5,767,157
SPEF       extraction at SS, TT and FF                  80,127,342 each
SDC        copies of the three modes' constraints       5,293 for ``func``
=========  ===========================================  =====================

The sizes are from ``make views`` at commit 85d3354 on the databases of commit
9b40f24. Each folder holds ``manifest.txt`` with the size and sha256 of every
view, the file it was made from, and whether a sign-off report recorded that
file with the same checksum. The ``.sha256`` files beside the views are the
flow's hashes of each stage's inputs, not checksums of the views. The SRAMs
stay in the stream as empty cells named ``fakeram_256x64``, because the kit has
no layout for them.

The tile's LEF and Liberty are the very files that the top's stages and its
sign-off read, ``build/ring_tile/ring_tile.lef`` and
``build/ring_tile/ring_tile_SS.lib``, ``_TT.lib`` and ``_FF.lib``. They are
copied and never written again, and the manifest fails unless the top's
sign-off report records the same sha256 for each. The tile's abstract is
written from its routed database with every used layer blocked, and its M6
blockage is cut back around the agent control pins as the top's is. Each of
the tile's Liberty files is written in a session with one corner loaded,
because with several loaded every view takes the slow corner's clock to
output. Its constraints give the inputs no driving cell, because the model
writer would add the driver's delay into every arc.

The top's abstract is written by the same script as the tile's. Its Liberty is
written in one session per corner from that corner's SPEF, with the tile's view
of the same corner, and with the driving cells of the top's constraints left
out for the same reason. Timing through the SRAMs rests on the kit's
typical-only model, derated by 10% at every corner, and is an estimate. The
three SPEF files of a level carry the same resistance and capacitance, because
the kit has one set of extraction rules, and they differ from the flow's own
SPEF only in the cells that the final stage swapped to SLVT after its
extraction.

The tile's Liberty is written from its routed database in a session with one
corner loaded, from a constraint set whose clock port has no driving cell.
This avoids two faults of the model writer, which gives every corner the slow
clock to output when several are loaded and adds a clock driver into every
arc. The top is timed with that Liberty, so its own report leaves out the
paths inside the tiles. Flat timing at SS and FF reads the final netlists and
SPEF of both levels, the tile's under each instance, and it is the figure that
counts for the ring hop. OpenSTA keeps one set of parasitics for each net of
the flat design, so a net that crosses a tile edge would take the wire of one
level alone. The top's SPEF is therefore joined to each tile's wires between
its ports and its cells before it is read (``scripts/stitch_spef.py``), and
you must do the same when you time the block flat. The port budgets of a flat
session must also count from the top's own registers, as in the top's timing,
where the tiles and SRAMs are macros and stay out of the mean clock arrival.
Counted among them, the tiles' registers move the reference about 19 ps
earlier at FF, which fails hold on the input paths. Simulation of the top uses
the tile's RTL.

Open items
----------

The block is not signed off. These items stand open, each with its figure from
the current layout unless stated. Sign-off's misses are listed with their
figures in ``signoff/pending``.

- The top misses setup by 20.0 ps at SS (40 endpoints, the worst from the
  directory's M3 operation register into a tracker entry's load gate enable),
  hold by 29.5 ps at FF (142 endpoints, the worst from the mesh port's FIFO
  into the directory's M2 operation register), 14.6 ps at TT and 2.1 ps at SS,
  output hold by 2.4 ps at FF on 23 agent outputs (``agent7_tx_flit[170]`` the
  worst), the slew limit on 81 pins (371.7 ps against 320 ps) and the clock
  slew limit at TT on 3 clock pins (63.4 ps against 60 ps). All are listed.
  Its RTL comparison, grid, routing, DRC, LVS, IR drop and port register items
  pass.
- Flat timing across the levels misses setup (-20.0 ps at SS) and hold (-29.5
  ps at FF). The skew across the levels (119.6 ps at SS, 124.4 ps at FF,
  against 100 ps) and the port registers (+64.4 ps at SS, +85.3 ps at FF from
  their mean, against 40 ps) miss too; the latest ring clock register meets its
  limit (590.6 ps against 600 ps). The tree stage balanced every branch from
  504.8 to 535.7 ps at SS on a global route of the tree; routed, the SRAM and
  north bands' registers come 41 and 57 ps later than balanced.
- The reservation bound is model checked at the tiles only up to 12 of the
  ring's 18 positions, and with the bridge as a token flit's destination the
  RTL lets a token SRSP pass while REQs take the mesh port in turn. One
  mutant of the top (tile 0's northbound snoop check held
  true) survives the bench, because only a snoop that the agents' rules exclude
  would show it.
- The top's Liberty has no timing arcs for the 106 AXI4-Lite ports and
  ``irq``, and its arcs at ``axi_aclk`` are related to ``axi_aclk`` itself,
  because the model writer cannot express a clock that the block generates and
  forwards. Time the register port from the SDC with the netlist and SPEF.
- The hand-off views were built for the earlier structure of commit 9b40f24
  and not for the current layout. In them, the top's stream differs in
  checksum from the one that sign-off of that build read. The final stage ran again after sign-off, when a comment changed in an
  input of the chain, and the stream writer stamps the date into the file. The
  final database is byte-identical to the one sign-off read (its recorded
  sha256 begins a79ba91d), but the two streams were not compared.
- ``make signoff`` has not run as one command on the current RTL and flow. The
  current tile was built from an empty build, and the current top from its
  synthesis by one ``make top-gds``, in a build folder that held a copy of the
  tile's; sign-off and the project's checks were then run one by one.
