Top level
=========

The top ``pequin_rms`` wires the eight tiles ``u_tile_0`` to ``u_tile_7`` and
the directory to four units of its own: the bridge stop ``rms_bridge``, the
mesh port ``rms_mesh_port``, the register file ``rms_regs`` and the clock
divider ``rms_clock_divider``. The ring runs from the bridge departure position
through the southbound slots of tiles 0 to 7, turns at tile 7, whose
``ring_sb_out`` feeds its own ``ring_nb_in``, and returns through the
northbound slots of tiles 7 to 0 to the bridge arrival position. Tile *i* has
``stop_id`` tied to *i*, and every tile gets the test pins.

The ring reset, ``cfg_ring_enable`` and ``cfg_reserve_count`` run down the
strip through one register stage a tile, and the tiles' ``stat_error`` pulses
run back up through one stage a tile, where each tile's pulse is ORed with the
one from the south. The chain's north end sets ``IRQ_STATUS`` bit 3. The
stages are there because no single cycle reaches from the north band to tile
7. When the reset ran to the tiles in one cycle, the placed top missed setup
on it by 310 ps (run record pequin_rms_place.txt). Tile *i* therefore enters
and leaves reset *i* + 3 cycles after ``rst_n`` changes.

Bridge stop
-----------

The bridge is stop 8. It holds two ``rms_slot`` positions, each with its own
288-bit slot register.

=============  ==========  ================================================================
Position       Lane        Work
=============  ==========  ================================================================
arrival        northbound  ejects REQ and SRSP flits for stop 8 into the eject queue of
                           their class and, for a REQ, its opcode, turns a REQ that cannot
                           be queued into a ``RETRY``
departure      southbound  inserts from the inject queue, places and uses the bridge's
                           tokens
=============  ==========  ================================================================

Each eject queue is an ``rms_eject_queue``. Two shared entries are the least
that sustain one flit per cycle, and the kept entry takes flits that ride in a
token slot. The bridge builds its queues with ``EARLY_WRITE`` set. A free entry
under the write pointer then takes every valid flit that is addressed to stop 8
and has the queue's class, whether or not it is pushed, if that entry is empty
at the start of the cycle, and only the push moves the pointer and sets the
entry valid. A shared push needs room, which is there exactly when that entry
is empty. The entry clock gate enables therefore wait for the class and
destination bits alone, not for the room check, the opcode or the pop, which matters because tile 0's ring output reaches the bridge late in
the cycle. The tile's queues write on the push.

==========  ================  ========================  ============================
Queue       Entries           Takes                     Head goes to
==========  ================  ========================  ============================
lookup      2 shared          ``READ``, ``EVICT``       the directory's ``req_in``
direct      2 shared, 1 kept  ``WRITE``, ``READ_NC``    the mesh REQ output
SRSP        2 shared, 1 kept  SRSP                      the directory's ``srsp_in``
==========  ================  ========================  ============================

The arrival position takes room by class. Every REQ needs room in the direct
queue, because the slot check reads one room flag per class. A ``READ`` or
``EVICT`` also needs room in the lookup queue and ``req_accept_ok`` from the
directory, and when one is ejected, the bridge pulses ``req_accept`` so that
the directory reserves a tracker entry for it. The lookup queue's room reaches
the slot check without a token case, so that queue keeps no entry for token
flits. A REQ without room leaves the position in the same slot as ``RETRY`` to
its source, with source 8 and its tag kept. An SRSP without room passes on and
comes round again. An RSP addressed to stop 8 is ejected and dropped, because
nothing would ever take it off the ring.

A ``WRITE`` therefore never waits behind a ``READ`` or ``EVICT`` that waits
for the directory, and is turned away only while ``WRITE`` and ``READ_NC``
flits fill the direct queue. The write-backs of a back-invalidation reach the
mesh while lookups are stalled, and each one taken empties its slot ahead of
the departure position. The mesh REQ output alternates between the direct
queue head and the directory's ``mesh_req`` flits when both wait.

The inject queue has two shares, each an ``rms_inject_queue`` of 4 entries.
The RSP share takes mesh RSPs and is as deep as the mesh RSP credits, so it
never refuses one. The directory share takes the directory's ``ring_out``
flits (SNPs and ``RETRY``) and is ready while it is not full, which its
``full`` output gives from the entries' valid flags. It is built with
``EARLY_WRITE`` set, so its lowest free entry takes the ``ring_out`` flit,
lane and age in every cycle and only the push sets the entry valid. The
directory's ring output valid is decided late in M3 and crosses to the bridge,
so this keeps it off the entry clock gate enables. The tile's inject queue
writes on the push. The departure
position offers one head per cycle and alternates between the shares when both
have one. An ``rms_reserve`` counts the wait of that head against
``RESERVE[7:0]`` and places the bridge's tokens on the southbound lane. While
the directory share is full, the count is taken as 0, so the bridge places its
token on the next full slot without waiting. The directory takes no REQ at M1
then, and behind a stream of same-slot ``RETRY`` flits nearly every slot
reaches the departure position full, so the claims are the bridge's main way
onto the ring.

Mesh port
---------

The mesh port registers every input and drives every output from a register.

=================  ==================================================================
Register           Contents
=================  ==================================================================
receive            ``mesh_rx_valid`` and the flit (M0), drained every cycle
transmit           ``mesh_tx_valid`` and the flit
credit return      ``mesh_rx_credit[1:0]``, one pulse per credit
credit input       ``mesh_tx_credit[1:0]``, counted one cycle after it arrives
=================  ==================================================================

The receive register drains every cycle. A SNP goes to the snoop FIFO, and an
RSP goes to the RSP share of the bridge inject queue. The header of a received
flit leaves with valid set, source 8 and the reservation field zero.

For each receive class (bit 0 SNP, bit 1 RSP) the port counts the credits that
the adapter holds and the credits that are out, held or buffered. While
``cfg_ring_enable`` is high and fewer than 4 credits are out, it returns one
credit per cycle. A SNP buffer is freed when the directory takes the snoop, and
an RSP buffer when the RSP leaves the inject queue for the ring. A flit that
arrives while the adapter holds no credit of its class is ignored, and so are
REQ and SRSP flits. An RSP whose destination is not a tile is dropped and its
credit returned.

The snoop FIFO holds 4 flits, one per SNP credit. When it is empty, the snoop
in the receive register goes straight to the directory's ``snp_in``, and it is
written into the FIFO only if the directory does not take it in that cycle.

The transmit side starts with 4 REQ and 4 SRSP credits after a ring reset. It
sends one flit per cycle. When both classes have a flit and a credit, it
alternates between them. Each flit leaves with valid set and the reservation
field zero. A credit that the adapter returns in the cycle after the flit
reached it, as mesh rule 1 asks for SRSPs, can be spent again four cycles after
the flit was sent, so 4 credits carry one flit per cycle.

Snoop path
----------

The table follows a cross-die snoop that hits, with nothing in its way. Cycle
0 is the edge that loads the receive register.

=====  ========  ===================================================================
Stage  Loaded    Work
=====  ========  ===================================================================
M0     0         mesh receive register
M1     1         FIFO bypass, operation choice, SRAM address (registered in the SRAMs)
M2     2         SRAM read, tag compare, hit select, into the directory's M3 registers
M3     none      SECDED check and snoop flit, through the empty ring queue of the
                 directory
M4     3         directory share of the bridge inject queue
M5     4         departure slot register
=====  ========  ===================================================================

The snoop is in the departure slot 4 cycles after the receive register and 5
cycles after it was on ``mesh_rx_flit``, and tile 0's southbound slot holds it
one cycle later. That is one cycle inside the six-cycle limit. A miss is
answered ``NOT_PRESENT`` from M3 on the SRSP class.

Registers
---------

``rms_regs`` is the AXI4-Lite slave. Its channels and the register file of
*Pequin-RMS interface* run on the divided clock ``axi_clk``, and the fields
that count or latch ring events run on ``clk``.

=================================================================  ===========  ===============
Fields                                                             Clock        Cleared by
=================================================================  ===========  ===============
``CTRL``, ``RESERVE``, ``IRQ_ENABLE``                              ``axi_clk``  ``axi_aresetn``
``IRQ_STATUS``, ``ERR_COUNT``, ``ERR_WHERE``, the snoop counters   ``clk``      ``axi_aresetn``
``BIST_CTRL`` done and refused, ``BIST_RESULT``                    ``clk``      either reset
``STATUS``, ``BIST_CTRL`` busy, ``ECC_INJECT``                     directory    ``rst_n``
=================================================================  ===========  ===============

Each ready signal is a register. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are high while the slave is idle, the register reset is over,
the ring reset is over and the initialisation after it has finished. BIST and
the initialisation that follows it leave them high, so that you can poll
``STATUS`` and ``BIST_CTRL``. A write acts on the first ``axi_aclk`` edge after
both its address and its data have been taken, and ``axi_bvalid`` rises on that
edge. A write that is held while the ring domain is in reset waits until the
reset and the initialisation are over. ``axi_rvalid`` rises on the first edge
after the one that takes the read address. Ring-domain fields are read
directly, because ``axi_clk`` is divided from ``clk``.

A write that acts in the ring domain raises a pulse for one ``axi_clk`` cycle,
which is two ``clk`` cycles. The ring domain takes it only on the ``clk`` edge
between two divided edges, so each W1C, clear, BIST start and injection acts
once. A BIST start is refused, and ``BIST_CTRL`` bit 4 set, unless ``CTRL`` is
zero, the tracker is empty and BIST is not already running. ``BIST_RESULT``
reads zero until BIST is done. ``ERR_COUNT`` halves saturate, and the snoop
counters wrap at 2^32. ``cfg_ring_enable`` is ``CTRL[0]`` and the directory's
``init_done``, registered on ``clk`` and low during a ring reset. ``irq`` is
registered on ``axi_clk``.

Clock divider
-------------

A toggle flop on ``clk`` drives the enable of an ``rms_clock_gate``, whose
output is ``axi_clk``. The gate passes every second ``clk`` edge, and every
edge while ``test_mode`` is high. ``axi_clk`` is forwarded to the port
``axi_aclk`` through ``rms_clock_buffer``, a ``BUFx4_ASAP7_75t_R`` that gives
the forwarded clock a fixed source pin. The flop (``u_clock_divider`` register
``pass_q``) has no reset and is the only flop outside the scan chains. The
divider also holds the register port's reset register, ``axi_rst`` on
``axi_clk``, which takes ``axi_aresetn``.

While ``rst_n`` is low and the register port is in reset, the toggle flop is
held set, so the gate passes every edge and both domains see their reset.
``axi_aclk`` then runs at the ring rate, and a change of ``axi_aresetn`` would
have one ring period to arrive. So once both domains are in reset,
``axi_rst`` stays set until the registered ring reset has ended, whatever
``axi_aresetn`` does. The hold of the toggle flop ends on the edge that samples
``rst_n`` high (edge 0'), one edge ahead of the registered ring reset, so the
gate blocks edge 0' + 1, ``axi_clk`` rises on edge 0' and every second edge
after it, and ``axi_rst`` next samples the port on edge 0' + 2. A reset of
either domain alone leaves ``axi_aclk`` divided.

``axi_aresetn`` therefore matters to the divider only on a ``clk`` edge that
follows an edge the gate blocked, in every state. Its paths to ``axi_rst`` and
to the toggle flop have two ring periods from the ``axi_aclk`` edge that
launches it, and the top's functional constraints give the path to the toggle
flop that exception with this reason. ``make check-divider`` proves it with
SymbiYosys. Two copies of the divider start alike and see the same ``clk``
and ``rst_n``, and the second sees every change of ``axi_aresetn`` one ring
edge later than the first. From any such state, with ``rst_n`` changing on
``clk`` edges and ``axi_aresetn`` on ``axi_aclk`` edges, the two never differ
in the toggle flop, in ``axi_rst`` or in ``axi_clk``. A cover run reaches the
ring-rate edges and the blocked edges at which the two copies see different
values, and the release of a reset of both domains. The toggle flop's output,
``divided_edge_next``, tells the register file which ``clk`` edge is a divided
one.

Clock tree
----------

The clock enters on the east edge beside the channel between tiles 3 and 4,
which is the middle of the tile column, and drives the root of the tiles'
trunk. The clock tree stage (``flow/top_cts.tcl``) builds the trunk and the
region's feeds itself from ``BUFx16f_ASAP7_75t_SL`` buffers on a column beside
the east edge. Their nets carry the rule ``clock_trunk``, which doubles the
spacing on M6 and M7 and keeps the default width, because the kit allows no
M6 or M7 wire of twice the minimum width and wants every via exactly as wide
as its wire. The tree builder builds only the register trees of the region's
three bands, in ``BUFx12_ASAP7_75t_SL`` buffers.

===========  ==========================================  ===========================
Level        Place                                       Drives
===========  ==========================================  ===========================
root         channel between tiles 3 and 4, beside clk   north and south
north        channel between tiles 2 and 3               northern branch, both feeds
south        channel between tiles 4 and 5               southern branch, two dummy
                                                         loads that mirror the feeds
branch       channels 1/2 and 5/6                        two leaves each
leaf         channels 0/1, 2/3, 4/5 and 6/7              the pair's tile buffers and
                                                         a tap for its channel groups
tile         beside each tile's clock pin                that pin
===========  ==========================================  ===========================

Every branch from the root to a tile's clock pin has the same length, 484 um.
A buffer beside each tile's clock pin drives the pin over a few microns, so
the pin sees about 14 ps of slew at SS, less than the ``BUFx4_ASAP7_75t_R``
that the tile was signed off with. The top's registers in the channels are
grouped by channel, at most 20 to a buffer amid them, and each channel's
buffers hang on a tap beside the nearest leaf.

The register region north of tile 0 has three bands: the bridge band between
tile 0 and the SRAMs, the SRAMs' central channel, and the band north of the
SRAMs. Two feeds of repeaters run from the trunk's north buffer up the trunk's
column. The first, in stages of at most 140 um (four stages), ends one stage
short of the north band's middle and feeds a tap amid each band's ungated
registers, on the segment that passes the band's middle, the north band's tap
on its last segment; each band's registers are then no more feed stages from
the root than the others'. Ended at the north band's middle, with one stage
more, it left that band's registers 50 ps after every other branch once
balanced. The second, in stages of at most 190 um (four stages), runs to the
middle of the north band's clock gates and feeds a tap amid each band's clock
gates, on the segment that passes the band's middle; its fewer stages let the
gates' clocks arrive about a gate's delay ahead of the ungated registers, so
that the registers behind the gates land with the others.
Every clock gate except the divider's is split into gates of at most 20
registers and at most 30 um across (``ICGx5_ASAP7_75t_SL``), each placed amid
its registers, and each band's gates hang in groups of at most 16 on
``BUFx12_ASAP7_75t_SL`` buffers amid them, fed from the band's gate tap. That
gives the gates two levels below their tap, where the tree builder had built
four or five. The SRAM clock pins hang on the nearest leaf of their band's
register tree. The divider's gate stays on its band's register net and is
lifted up that tree until the registers of ``axi_clk`` are no later than the
region's ungated registers, because the flow cannot repair hold between the two
clocks in its two-corner sessions.

Balancing
~~~~~~~~~

Each branch is balanced on its mean late arrival at SS after the trees are
built. A tile pair counts at its clock pins plus the tile's insertion from its
view. Routed, each branch comes out later than the placement estimate by its
own amount: in the tree stage of flow commit 56e689d, the channel groups by
about 6 to 31 ps, the bridge band's groups by 1 to 34 ps, the north band's by
22 to 47 ps and the gate groups by 12 to 77 ps (85 to 110 ps for the north
band with its tap one feed stage further on, flow of commit 0d20045). The
stage therefore routes the tree globally once,
takes each branch's lag from that route, and adds it to the branch's offset.
The later of the region's routed mean and the latest tile pair sets the
target, and every other branch, each channel group and the divider's tree get
pad buffers (``BUFx4_ASAP7_75t_L``, about 30 ps each at SS) ahead of their
root until their mean, lag included, is within half a pad of it. Each round
sizes every branch's pads before it changes any net, because a changed net has
no estimated wire until the next estimate and would make the branches after it
look early. The test controls' nets are repaired for slew with the functional
case analysis lifted, since the split gates' scan enables spread over the
region: once on placement estimates, and once more on a global route's wires
with a slew margin of 20%, because the scan enable of the bridge direct
queue's kept gate, whose 25 parts lie over 120 um of the north band, read
253 ps on placement estimates and 486 ps routed.

The setup repair after the tree is timed on global routes too, since a tree
balanced for its routed lags reads skews on placement estimates that a route
takes away. Hold is not repaired there. The tree stage instead ends with the
timing ECO's probes and edits (described below) on its own database, with the
wires of a global route of every net: delay cells ahead of each pin whose hold
misses 10 ps in any mode at SS, TT or FF, as far as the pin's setup slack at SS
allows, a clock cell ahead of each port register more than 30 ps before the
mean arrival, and the clock slew splits. The new cells are legalized while the
rows still have room, and the route stage's setup repair keeps buffers, so
that the delay cells stay. A delay cell ahead of an agent port's kept buffer
goes on a free site beside that buffer in the column west of the tiles, and the
column's blockage is split around it, because the legalizer would move it into
a channel between tiles. The route stage's hold repair, whose session loads
both corners, is given a margin of -1 ns, so that hold stays with this mend.

Clock budget
~~~~~~~~~~~~

The budget is set at SS, late, from the ``clk`` pin. A tile's registers come at
its clock pin plus its own insertion, 253.6 ps mean and 299.4 ps latest in the
tile's own clock check, so the tiles' pins must arrive by about 260 ps for the
latest register to stay 40 ps under the specification's 600 ps. Every micron
between the pin and the trunk's root would add to that, so the pin stands at
the root, beside the channel between tiles 3 and 4, and every branch to a tile
pin has the same length. The region's feeds and trees are built to land
within the tiles' spread, and only the early branches get pads. The skew across the levels is the spread
of all registers' arrivals, the tiles' own 40 ps included, against 100 ps, and
the port registers must lie within 40 ps of their mean. The clock slew at each
tile's clock pin must be no worse than that of the ``BUFx4_ASAP7_75t_R`` driver
that the tile is signed off with, and at most 60 ps at TT, as at every
register.

The figures below are the clock probe's (``flow/clock_probe.tcl``) on the
tree stage's database, with placement estimates and with global routes of its
own, at SS unless stated.

=========================================  ===========  ===========  ===========
Group, late arrival                        Budget       Tree stage   Global route
=========================================  ===========  ===========  ===========
trunk root output                          40 ps        34.9 ps      35.3 ps
tile clock pins                            260 ps       248.3 to     up to
                                                        250.4 ps     256.2 ps
tile registers, latest                     560 ps       549.8 ps     559.1 ps
region feed, last tap                      -            352.9 ps     374.6 ps
gate feed, last tap                        -            352.4 ps     377.8 ps
region registers, latest                   560 ps       497.4 ps     555.2 ps
``axi_clk`` registers, latest              670 ps       462.3 ps     488.1 ps
mean of all ring clock registers           -            480.9 ps     491.9 ps
skew across the levels, SS                 90 ps        95.9 ps      92.4 ps
skew across the levels, FF                 90 ps        65.2 ps      94.9 ps
clock slew at the tile pins, TT            60 ps        10.3 ps      -
clock slew at the tile pins, SS            -            13.9 ps      14.6 ps
clock slew at the registers, TT            60 ps        70.5 ps      -
=========================================  ===========  ===========  ===========

The budget keeps 10 ps of the skew limit for the route, which the global route
already spends. The register clock slew over 60 ps lies on a few leaf nets of
the region's trees, and the slew split after routing takes it down (see below).
The routed figures are in the run record ``pequin_rms_clock_tree.rst``.

The final stage reads the route stage's database through
``flow/pequin_rms_final.tcl``. The stages below stand outside that chain and
run by name. An ECO stage (``flow/top_eco.tcl``) reads the routed database. On
the extracted wires it repairs the test controls' nets for slew
with the functional case analysis lifted, repairs hold at both corners with a
margin of 10 ps, and adds the delay cells that sessions with one corner loaded
ask for: ahead of the register clock's scan inputs whose hold from ``clk``
misses 40 ps at FF, and ahead of ``axi_aclk``, which leaves before the ring
clock's mean register arrival that the test modes time it against. It ties the
supply pins of the kept port and fold buffers, which ``global_connect`` passes
over, legalizes only the new and changed cells and routes again the nets whose
pins changed or moved.

A timing ECO stage (``flow/top_timing_eco.sh``) then mends what sign-off still
finds on that database. It extracts the wires with the kit's via resistances
and applies the final stage's threshold swaps first, so that it starts from
the timing that sign-off reads. Sessions with one corner loaded, which read
the wires ahead of the constraints and the kit's sequential Liberty with the
clock gates' falling-arc condition removed, as sign-off does, then list its
edits:

- a ``BUFx2_ASAP7_75t_L`` ahead of each port register clocked more than 30 ps
  before the mean arrival at SS, and the SLVT flavour for the clock gates and
  buffers, up to two levels up the tree, of the registers more than 30 ps after
  it (the project's clock check allows 40 ps, sign-off 5% of the period,
  47.15 ps);
- for each clock driver whose registers see more than 50 ps of clock slew at
  TT, the SLVT flavour if it is a clock gate or sees at most 80 ps, else a
  split into parts placed amid their own sinks' pins. A clock gate is never
  copied, because a copy loads its enable, and a split leaves macro clock pins
  on the driver, because the probes cannot see a new net's wires;
- ``HB1xp67_ASAP7_75t_R`` delay cells ahead of each pin whose hold misses
  10 ps in any mode at SS, TT or FF, as many as the worst of those sessions
  needs and as far as the pin's setup slack at SS allows.

The repair session applies them, repairs slew with the test controls free and
setup by sizing, legalizes only the new and resized cells, and routes every
signal net again on the guides that the database holds, which are new only for
the touched nets. An incremental detailed route that kept the other nets' wires
stopped at scan enable pins without an access point (DRT-1231) and left shorts
where those nets alone were routed again.

Because that route changes every wire, a second round (``flow/top_timing_mend.sh``)
reads the timing ECO's result in the same way: it extracts it, applies the final
stage's threshold swaps, and lists delay cells by the same one-corner hold
probes. Sign-off of the first round's result found its last slew and setup
misses on the tracker's load gates, whose copies stand along the die's edge over
some 150 um, with each enable and test enable net driven from one end. The
round puts a ``BUFx4f_ASAP7_75t_SL`` repeater half way between the driver and
the pins more than 40 um from it on each net whose pins see more than 260 ps of
slew at SS with the test controls free, and moves those pins to it. It then
repairs setup with a margin of 10 ps, legalizes the new and resized cells, and
routes in detail only the nets of the cells that it added, resized or moved;
should the router leave a violation that way, it routes every signal net again
on its guides, as the timing ECO does. The round routes clock nets again with
the signal nets, so that the clock slew that sign-off reads can move.

A touch stage (``flow/top_timing_touch.tcl``) changes threshold flavours only,
which keeps every footprint, pin and wire: a clock gate whose enable misses
5 ps of setup at SS takes its SLVT flavour if the registers behind it keep
5 ps of setup at SS and of hold at FF, and the buffers and gates on paths under
5 ps of hold at FF take the RVT flavour, the slowest, while their pins keep
30 ps of setup at SS. It chooses them in a session that extracts the wires and
applies them to the mended database in a session of its own, because
extraction rewrites the wires held in the database and drops the router's
patches. The clock slew split below reads its database.

A trial stage outside that chain, ``make top-clock-mend``
(``flow/top_clock_mend.sh``, with its steps in ``flow/top_clock_mend.tcl``),
tried to mend clock slew in the wires. Sign-off of the touched database read up
to 78.8 ps at TT against 60 ps on 12 register clock pins: six behind the
channel buffer ``clock_channel_2``, 80 um from it at the end of 82 um of M3,
and three each behind two of the tracker's load gate copies, whose 16
registers stand in a column of 120 um. The drivers' own output slew was 12 to
37 ps, and a larger driver, tried in the timing session, took at most 7 ps
off, so the slew lay in the wires. The stage extracts the touched database,
times it at TT alone, and lists each clock net one of whose register clock
pins sees more than 50 ps. It gives those nets a rule of double spacing on M3
to M7 and double width on M3, M6 and M7 (M1 and M2 keep theirs, for the pins'
access; double width on M4 and M5 left rectangle-only violations that the
router did not clear), destroys their wires, routes them globally and in
detail, and keeps every other wire. Where the router stops on a pin without
an access point (DRT-1231), the net of that pin is routed again as well, at
most four times. On the touched top of flow commit 191c8f3 the route was
clean, but the worst register clock pin went from 78.8 ps to 111.5 ps at TT
and the pins over 50 ps from 51 to 101: the new routes of the tracker's load
gate nets and the region leaf took more segments and vias (the region leaf's
summed wire resistance rose from 1.10 to 1.97 kohm), and only the channel
buffer's registers improved (to 51.9 ps). The final stage therefore does not
read it.

The stage that follows, ``make top-clock-slew`` (``flow/top_clock_slew.sh``,
with its steps in ``flow/top_clock_slew.tcl``), shortens those wires instead,
and the final stage reads its database. It lists each clock driver one of whose
register clock pins sees more than 60 ps at TT, sign-off's limit, splits each
in two at the widest gap between its sinks along the longer side of their box,
keeps the nearer half on the driver and moves the driver amid it, and gives the
other half a copy of the driver on the driver's own inputs, placed amid it. It
legalizes the new and moved cells only and routes their nets, keeping every
other wire, freeing a pin without access point as the clock mend does. A hold
round follows: the timing ECO's one-corner hold probes list the pins short of
10 ps of hold on the split's result, delay cells go ahead of them as far as
their setup allows, setup is repaired by sizing, and the touched nets are
routed. On the touched top it split ``clock_channel_2`` and the tracker's load
gate copies of ``g_entry[0]`` and ``g_entry[3]``, put 122 delay cells ahead of
86 pins, and the whole sign-off of the final stage's result passed (clock slew
58.9 ps at TT, setup +10.4 ps at SS, hold +2.1 ps at FF). The stage runs at
six threads, since the detailed router's result depends on the count.

A first form of the stage split every driver behind pins over 55 ps, ten in
all. Clock slew then passed (55.5 ps), but the seven drivers under the limit
cost slack: a gate copy's enable branch lengthened its sibling parts' enable
net (-11.2 ps of setup at SS), and a buffer copy's load on its feed net
delayed the other branches there (hold at FF on input paths). At 58 ps the
route moved the wires of an untouched load gate net nearby, from 57.2 to
87.7 ps (``runs/pequin_rms_clock_slew.rst``).

The trunk's nets run on M7 over the tiles, because the tiles block M1 to M6.
The route stages give clock nets M6 and M7, the layers that the tree stage
estimates them on, but the global router keeps that range for the nets between
tree cells only: a leaf net, whose sinks are registers or macros, takes the
signal layers. In the routed database of flow commit 191c8f3, 44 of 779 clock
nets lie mostly on M6 and M7, among them the trunk's root, north and south
nets and the region's feed, while the trunk's leaves to the tiles' clock pins
(139 um each) lie on M3 to M5. Routed on M2 to M7, the region's feed had taken
the lower layers and its registers came about 190 ps later than the tree stage
had balanced them. The trunk keeps the default wire width, because the global
router spends minutes taking a wide-wire rule off each net in the congested
SRAM band.

Reset
-----

``rst_n`` is registered on ``clk``, and ``axi_aresetn`` on ``axi_clk`` in the
divider (see `Clock divider`_).

=====================  ==============================================  ===============================
Reset                  Ring domain                                     Register port
=====================  ==============================================  ===============================
``rst_n`` alone        bridge, mesh port, directory, BIST and tiles    ready signals low until the
                       cleared (tile *i* *i* + 3 cycles after          initialisation ends, writes
                       ``rst_n`` falls), then 256 cycles of            wait, register values kept
                       initialisation. Mesh and agent credits are      except the BIST fields
                       granted after it, and mesh transfers are
                       ignored until then.
``axi_aresetn`` alone  traffic continues with ``CTRL`` 0x3 and         every field of ``rms_regs`` to
                       ``RESERVE`` 0x20                                its reset value, ready signals
                                                                       low
both                   as ``rst_n`` alone                              as ``axi_aresetn`` alone, with
                                                                       ``axi_aclk`` at the ring rate,
                                                                       held in reset until the ring
                                                                       reset ends
=====================  ==============================================  ===============================

The directory's armed ECC injection is cleared by ``rst_n`` only.
