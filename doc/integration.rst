Pequin-RMS integration notes
============================

You place Pequin-RMS as one hard block, a strip of 48.60 by 1,450.98 um (run
record pequin_rms_place.txt) with its long side north to south, between the core clusters to the west and the
graphics engine to the east. The block holds its eight cluster stop tiles, the
bridge and the eight directory SRAMs. What is seen at its ports is in
*Pequin-RMS interface*, and the plan behind it in *Pequin-RMS specification*.

Hand-off views
--------------

The Makefile builds every view from the routed databases of both levels.

==========  ===========================================  ==========================
View        Contents                                     Use
==========  ===========================================  ==========================
GDS         the top with its tiles and SRAMs merged      chip assembly
LEF         abstract of the top                          chip floorplan and routing
Liberty     timing model of the top at SS and FF         chip timing
netlist     Verilog of both levels                       simulation, LVS
SPEF        parasitics of both levels at each corner     flat timing
SDC         clocks and port budgets for func, shift      chip constraints
            and capture
==========  ===========================================  ==========================

The abstract blocks every routing layer over the strip, because the block
routes signals on M1 to M7 and fills M8 and M9 with its power mesh. Route chip
signals around the strip, not across it. The measured figures of each view,
and whether the block is signed off, come from the run records in runs/.

The tile abstract
-----------------

``ring_tile`` is hardened first, and the top sees it only as its LEF, its
Liberty and its GDS. The eight instances ``u_tile_0`` to ``u_tile_7`` are
placed in one orientation from north to south. Because each ring pin has the
same x on the north and south edges, the ring wires cross the channels
straight. The top's M7 power straps land on the tile's M6 straps.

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

Ports and budgets
-----------------

=======  ======================================================================
Edge     Ports
=======  ======================================================================
north    ``mesh_*``, AXI4-Lite channels, ``axi_aclk``, ``axi_aresetn``, ``irq``,
         ``scan_in[7:0]``
west     ``agent0_*`` to ``agent7_*``, each beside its tile
east     ``clk`` at mid-strip, with ``rst_n``, ``scan_en`` and ``test_mode``
         beside it
south    ``scan_out[7:0]``
=======  ======================================================================

Every port is registered inside the block. Your side of each path gets the
budget below, counted from the mean clock arrival at the block's port
registers. Hold is met with zero delay outside the block.

=========================================  ============  ==========  ==========
Ports                                      Clock         Input       Output
=========================================  ============  ==========  ==========
``agent<i>_*``                             ``clk``       380 ps      380 ps
``mesh_*``                                 ``clk``       470 ps      470 ps
AXI4-Lite, ``axi_aresetn`` and ``irq``     ``axi_aclk``  1,040 ps    1,040 ps
all others, and every port in shift and    ``clk``       40% of      40% of
capture                                                  the period  the period
=========================================  ============  ==========  ==========

Sign-off drives each input with ``BUFx4_ASAP7_75t_R`` and loads each output
with 3 fF.

Clock and reset hook-up
-----------------------

Drive ``clk`` from the chip's ring clock at 943 ps. Inside the block it
reaches every register within 600 ps, so balance your tree to the pin. Clock
the AXI4-Lite master from ``axi_aclk``, which is ``clk`` divided by two and
leaves the block on the north edge. The two clocks are synchronous, and you
need no synchronizer between them.

Connect the one ``rst_n`` to the block, to the eight cluster agents and to the
mesh adapter, so that they leave reset together with no credits and no cached
region. The reset reaches tile *i* *i* + 3 cycles after ``rst_n`` falls, and
the tile's agent port takes transfers until then (*Pequin-RMS interface*,
section Reset). After ``rst_n`` rises, the block initialises its directory for
256 cycles before it grants any credit. Until then it ignores every agent and
mesh transfer and holds the AXI4-Lite ready signals low. ``axi_aresetn`` is
synchronous to ``axi_aclk`` and may be asserted alone. At power-up assert both
resets together, because the divider's toggle flop is held at 1 only while
both are low, and the register clock then starts from a known phase.

In function mode tie ``scan_en`` and ``test_mode`` low. For scan, raise
``test_mode`` and drive ``clk`` at 100 MHz. The divider then passes every edge,
so the whole block runs on ``clk``. ``scan_en`` is high to shift and low to
capture. The eight chains enter at ``scan_in[7:0]``, pass the top's own flops
and tiles 0 to 7 in order, and leave at ``scan_out[7:0]``. Their lengths come
from the run records in runs/.

Power bumps
-----------

The block expects one column of bumps on a 50 um pitch over the whole strip,
with VDD and VSS alternating, so each rail has a bump every 100 um. M9 runs
along the strip under the bumps and feeds the nearly solid M8 and M9 mesh.
Sign-off models each bump as points spread over its pad. If the package grid
is offset from the strip, the top's grid must be moved with it.

The static IR drop limit of 3% per rail at 1.25 times the workload's power is
counted from the bump pads, and the package's own drop comes on top of it.
Inside the block it is divided into 0.4% for the tile and 2.0% for the top at the
workload, and each directory SRAM is taken as 2 mW. The workload's power and
the measured drop of both levels come from the run records in runs/.
