Pequin-RMS specification
========================

Pequin-RMS is the coherent ring fabric of the compute die in a stacked client
processor. Eight cluster stops and one bridge stop sit on a slotted ring that
runs south on one lane and north on the other, folded at the south end of a
north-south strip between the core clusters and the graphics engine. The bridge
joins the ring to the base die's mesh through the die-to-die adapter, and it
filters cross-die snoops with a partial directory of the 1 KB regions that are
cached on this die. The design is built in ASAP7 at 943 ps (1.06 GHz) as two
levels: the cluster stop tile ``ring_tile``, hardened once and placed eight
times, and the top ``pequin_rms``, about 225,000 cells and eight SRAMs in all.

You find the ports, the flit format, the opcodes, the registers and the rules
that the agents and the mesh adapter must keep in *Pequin-RMS interface*.

Ring
----

The ring is one loop of 18 slot registers. Each tile has a southbound and a
northbound slot register. The bridge has a departure position on the southbound
lane and an arrival position on the northbound lane. A slot therefore passes
the bridge departure, tiles 0 to 7 southbound, the fold below tile 7, tiles 7
to 0 northbound and the bridge arrival, and a round trip takes exactly 18
cycles. Tiles are stops 0 to 7 from north to south, and the bridge is stop 8.

A slot carries one 288-bit flit, a 32-bit header above 256 bits of data. The
bit positions and opcodes are in *Pequin-RMS interface*, section Flit format.

=====  ===================  ===========================  =========================================
Class  From                 To                           Carries
=====  ===================  ===========================  =========================================
REQ    cluster              bridge, then mesh            reads, writes and region evictions
RSP    mesh or a cluster    cluster                      data, completions and retries
SNP    bridge               cluster stops in the mask    cross-die snoops and back-invalidations
SRSP   cluster              bridge                       snoop answers, with data when dirty
=====  ===================  ===========================  =========================================

Each cycle, each slot position makes one decision on the slot that arrives.

1. Eject. A REQ, RSP or SRSP whose destination is this stop, or a SNP whose
   mask bit for this stop is set, is written into the lane's eject queue if
   there is room. On the northbound lane a flit in a slot that carries a
   token may use every entry, and any other flit all but the last entry. A
   SNP also needs the snoop table entry of its tag (tag bits 2:0) to be free.
   The stop clears its mask bit, and the slot stays full until the mask is
   zero. A flit that cannot eject
   passes on unchanged.
2. Insert. A slot that is empty after step 1 takes the oldest inject queue
   entry for this lane, unless it carries a claim of another stop or lane. A
   stop sends southbound to a stop further south, and northbound to a stop
   further north or to the bridge. The bridge sends only southbound.
3. Token. A stop that has waited too long marks a slot for itself, as described
   in `Reservation`_.

The bridge arrival position puts a ``READ`` or ``EVICT`` into the lookup queue,
which feeds the directory, any other REQ into the direct queue, which feeds the
mesh, and an SRSP into the SRSP queue. Lookups that wait for the directory
therefore never take the room of a ``WRITE``. A REQ that cannot be queued, or
a ``READ`` or ``EVICT`` when no unreserved tracker entry is left, is turned in
the same slot into an RSP ``RETRY`` to its source, with source 8 and its tag
kept. An SRSP that cannot be queued passes on and comes round again.

Order on the ring is free, because a flit that cannot eject is overtaken by
later ones. Endpoints match responses by tag, and a cluster has at most one
request per region outstanding, except the write-backs of a
back-invalidation (agent rule 2 in *Pequin-RMS interface*). A stop can eject
and insert in the same slot, so each stop inserts and ejects one flit per lane
per cycle.

Reservation
-----------

Each stop counts, per lane, the cycles for which the head of its inject queue
has waited. When the counter is at least the reservation count
(``RESERVE[7:0]``) and the stop has no token or claim outstanding on that lane,
the stop writes a token into the reservation field of the next slot that is
full after step 1 and carries no reservation. The token holds the stop number
and the lane. It stays with the slot, and when the flit in the slot is ejected
at any stop, the empty slot carries the token on as a claim that only its owner
may fill. The owner clears the field when it inserts into the claim, or when
the claim reaches it with nothing to insert. The counter restarts when the head
is inserted. The bridge takes the count as 0 while its directory share is full
(*Pequin-RMS top*, section Bridge stop).

A stop takes token flits into a kept entry on its northbound lane only. A flit
ejected there from a token slot goes into the last entry of the northbound
eject queue, which other flits never take, and it is the first to leave for the
agent port. The kept entry has room when it is free or when the agent port will
take it in the next cycle, so a token flit can arrive in every cycle. A token
flit that finds the kept entry held goes into the FIFO if it has room. On the
southbound lane a flit in a token slot is ejected like any other flit if there
is room, and otherwise passes on. It reaches the northbound position of the
same stop later in the round trip, 2(7 - *j*) + 1 cycles later from tile *j*,
which is one hop at tile 7 and 15 cycles at tile 0. The derivation below does
not depend on that spacing. The bridge ejects only at its arrival position,
which is on the northbound lane, and it keeps the last entry of its direct and
SRSP queues for token flits.

The head of a lane waits at most the count plus two round trips, 36 cycles. It
is derived from the rules above as follows. Each stop holds at most one
reservation per lane, so at most 16 of the 18 slots carry a reservation that is
not the waiting lane's own (14 of other tiles, 1 of the bridge and 1 of the
stop's other lane). A lane's claim comes back exactly one round trip after its
token was placed, and its next token follows at the earliest in the next cycle,
so the reservations of one lane pass any position at least 19 cycles apart.
Each of those 16 lanes' reservations therefore passes the waiting stop at most
once in the 18 cycles after the count is reached, and at least two unreserved
slots pass. The first of them takes either the head, if it is empty, or the
token, if it is full. The token slot comes back to its owner exactly one round
trip later, and on the way it passes the northbound position of its
destination, or of every target of a snoop. The flit is ejected there at the
latest, so the slot comes back as the owner's claim and the head goes in, at
most 36 cycles after the count was reached. The bound is claimed for counts of
at least 18, one round trip, although no step above relies on the count. The
``ring_reservation`` model holds it at the scaled counts 0 to 3 as well (run
``ring_token_lane_six_short_counts``).

The derivation needs every token flit to be ejected at the latest at the
northbound position of its destination. Token flits reach one northbound
position at most once per cycle, and the agent port takes the kept entry before
any other flit, so the kept entry is free again for the next one. This holds
while every agent returns each credit within two cycles (agent rule 1 in
*Pequin-RMS interface*), because the port then delivers a flit in every cycle.
At the bridge a REQ in a token slot is queued or turned into a ``RETRY`` in the
same slot, and that RSP reaches its source before the slot comes back to its
owner. The ``ring_reservation`` model checks the rule for a tile with both
lanes of the destination and up to ten starving stops (*Protocol models*,
section Ring reservation), and ``test=reserve`` asserts the bound with every
stop starving toward one destination.

Bridge as destination
~~~~~~~~~~~~~~~~~~~~~

An SRSP in a token slot must enter the bridge's SRSP queue on its first pass.
That queue has two shared entries and the kept entry. Its room flags are
registered and do not count on a pop in the same cycle, so the queue takes an
SRSP in every cycle only while the directory takes its head in every cycle in
which one waits. The directory takes a ``CLEAN`` answer at once. A ``DIRTY``
answer must be forwarded to the mesh, and it leaves the queue only when the
directory's SRSP output register is free or is sent in that cycle. The mesh
port sends that register in every cycle only while it holds an SRSP credit,
so mesh rule 1 in *Pequin-RMS interface* asks the adapter to return each SRSP
credit at the latest in the cycle after the one in which the answer reached
it. The 4 credits then carry one SRSP per cycle.

With that rule the ``ring_reservation`` model holds the bound with the bridge
as the destination at the full 18 positions, for any mix of ``CLEAN`` and
``DIRTY`` answers (run ``ring_bridge``). Credits returned one cycle later, at
0.8 SRSP per cycle, or held as in *Pequin-RMS design review*, T1, let a token
flit pass the bridge.

The RTL meets the need only while nothing else wants the SRSP output.
The mesh port gives a waiting REQ every other turn, and the directory's output
register serves ``NOT_PRESENT``, ``COMPLETE`` and forwarded ``DIRTY`` answers
in turn. A ``DIRTY`` answer at the head of the queue then waits a cycle, the
answers behind it fill the shared entries, a ``DIRTY`` answer in a token slot
takes the kept entry and waits for the next turn, and the token flit after it
passes the bridge. The model finds this case with three starving stops (run
``ring_bridge_req_turns``). The bound is therefore not shown for a stop whose
token rides an SRSP while ``DIRTY`` answers meet mesh REQs or the directory's
own answers. To hold it, the bridge must forward the ``DIRTY`` answer at the
head of its SRSP queue in every cycle in which an SRSP credit is left, ahead of
REQs and of ``NOT_PRESENT`` and ``COMPLETE``. That is a change to the
RTL, and the case stays open.

Cluster stop tile
-----------------

``ring_tile`` holds one stop. The stop number comes from ``stop_id[2:0]``,
which the top ties.

=========================  =================================================================
Module                     Contents
=========================  =================================================================
``rms_slot``, per lane     288-bit slot register, header decode, eject, pass or insert
                           decision, 288-bit insert mux
``rms_inject_queue``       4 entries of 288 bits used by both lanes, oldest first within a
                           lane
``rms_eject_queue``        one per lane, ``EJECT_DEPTH`` entries of 288 bits, on the
                           northbound lane the last kept for token flits
``rms_agent_port``         flit registers each way, credit counters, arbitration of the two
                           eject queues with token flits first
``rms_snoop_table``        8 entries, one per tracker entry, matching each SRSP to its snoop
``rms_reserve``            wait counters per lane, token and claim state
=========================  =================================================================

An SRSP from the agent that matches no table entry is dropped and flagged on
``stat_error``. The hop is one cycle from a slot register in one tile, across
the channel, through the slot check and insert mux of the next tile, to its
slot register. At the tile edge, a ring output leaves within 250 ps of the
clock, and the receiving tile has the rest of the period. The decision
uses only the incoming header and registered local state (inject head and lane,
eject queue room, table room, claim state), so the 288-bit select fans out from
a few gate levels. The chapter *Cluster stop tile* describes the units.

Top
---

=======================  =====================================================================
Module                   Contents
=======================  =====================================================================
``rms_bridge``           two ``rms_slot`` positions, inject queue for mesh RSPs and directory
                         SNPs, eject queues for lookups, other REQs and SRSPs
``rms_mesh_port``        flit registers each way, credits per class, snoop FIFO
``rms_directory``        eight ``rms_sram_256x64`` ways, each a wrapper of
                         ``fakeram_256x64``, SECDED, lookup and write pipeline,
                         initialisation
``rms_snoop_tracker``    8 entries: region, target mask, answered mask, mesh tag, kind
``rms_allocator``        way choice, back-invalidation, retry of REQs it cannot take
``rms_regs``             AXI4-Lite slave and register file on the divided clock
``rms_mbist``            March C- on all eight ways in parallel, under register control
``rms_clock_divider``    toggle flop, clock gate, forwarded clock buffer (``rms_clock_buffer``)
``rms_clock_gate``       wrapper of the integrated clock gate cell, used for every gated clock
``ring_tile``            ``u_tile_0`` to ``u_tile_7``, written out one by one
=======================  =====================================================================

Tile 7's ``ring_sb_out`` is wired to its own ``ring_nb_in``, which is the fold.
BIST starts only while the ring and the filter are disabled and the tracker is
empty, and the directory is initialised again after it. The chapter *Top
level* describes the bridge, the mesh port, the registers and the divider.

Directory
---------

A directory entry is 64 bits wide. Physical addresses are 52 bits and regions
are 1 KB, so the set index is address bits 17:10 and the tag is bits 51:18.
Each way is one SRAM, and a set is read from all eight ways in one access. The
SRAMs are single-port, so a write takes the cycle of a lookup.

=========  =====  ==============================================================
Field      Bits   Contents
=========  =====  ==============================================================
tag        34     address bits 51:18
state      2      invalid, shared, owned or evicting
presence   8      one bit per tile that may hold the region
reserved   13     written as zero
check      7      SECDED over the other 57 bits
=========  =====  ==============================================================

=====  ========================================================================
Stage  Work
=====  ========================================================================
M0     mesh receive register, drained every cycle
M1     choose the operation (writes first), check set and region, reserve a
       tracker entry, drive the SRAM address
M2     SRAM read, tag compare in all ways, hit select, registered
M3     SECDED check of all ways, miss answer or tracker entry and snoop flit
M4     bridge inject queue
M5     southbound departure slot
=====  ========================================================================

The receive register drains every cycle, an RSP into the RSP entries of the
bridge inject queue and a SNP into the snoop FIFO ahead of M1, which is
bypassed when empty. A snoop reaches the departure slot 4 cycles after the
mesh receive register when nothing is in its way (*Top level*, section Snoop
path), inside the required six cycles, and one snoop is filtered per cycle
between directory writes. A miss is answered ``NOT_PRESENT`` from M3. A hit
goes out as one SNP flit whose mask is the presence vector. Each ``DIRTY``
answer of a stop is forwarded to the mesh as it arrives, and ``COMPLETE``
follows when the last target has answered. The tracker then writes the new
state. With the filter disabled, snoops go to all eight stops and ``READ`` and
``EVICT`` pass to the mesh without a lookup.

The pipeline reads a set in M2 and writes it several cycles later, so M1
guards every operation with these rules.

* An operation waits at M1 while a write to its set is waiting.
* Lookups of one set follow each other every cycle while none of them writes
  the set, so a run of snoops to one set is filtered at full rate. A lookup is
  replayed only when an operation just ahead of it hit the same region or will
  write that set.
* A ``READ`` or ``EVICT`` that reaches M1 while the tracker holds its region is
  answered ``RETRY``. A held read would block the bridge's lookup queue, and
  with it every ``READ`` and ``EVICT`` of other regions, until the snoop
  completes. The agent's ``WRITE`` REQs of the region, whose ``DONE`` it waits
  for before it answers the snoop (agent rule 5), pass in the direct queue. A
  snoop whose region the tracker holds waits at M1.
* A tracker entry is reserved when a REQ is accepted and when a lookup leaves
  M1, and released at M3 if unused. With no unreserved entry, REQs are retried
  and snoops wait at M1.

A ``READ`` that hits sets the requester's presence bit. A miss takes an
invalid way or evicts one. The evicted region's stops get a
``BACK_INVALIDATE``, and the new entry is written when all of them have
answered. The REQ goes to the mesh only after its entry is written, so a
cross-die snoop never misses a region that is on its way to this die. A
``READ`` that misses in a set with an allocation in flight is answered
``RETRY``, and its agent sends it again.

A single-bit error replays the lookup with a scrub flag, and the scrub writes
the word corrected from the replay's own read. A double-bit error is logged
and treated as a hit with every presence bit set. A way that shows a
double-bit error is never written or allocated again until the next
initialisation, so every later lookup of that set sees the error again and
sends its snoop to all stops. *Pequin-RMS directory* gives the pipeline
cycle by cycle.

Clocks
------

=============  ==========================================  ========  ==========
Clock          Source                                      Period    Insertion
=============  ==========================================  ========  ==========
``ring_clk``   port ``clk``                                943 ps    600 ps
``axi_clk``    output of the divider's clock gate,         1,886 ps  710 ps
               generated from ``ring_clk``
forwarded      port ``axi_aclk``, generated from           1,886 ps
               ``axi_clk``
=============  ==========================================  ========  ==========

The divider's clock gate passes every second ring edge, and every edge in
``test_mode``. The two clocks are synchronous, so paths between them are timed
normally. Counters and sticky status live in the ring domain and are read
directly, and control pulses from the register domain are taken on the divider
phase so that each acts once. The AXI4-Lite ports are timed as every other
port is, from the mean arrival of ``axi_clk`` at the block's registers on
their paths, and not from ``axi_aclk`` at its pin. The integration notes say
how the master's side of each budget follows from that mean and the arrival of
``axi_aclk`` at its pin. In shift and capture, ``axi_aclk`` is the scan clock
that the gate passes, so it is a clock output in every mode.

===============================================================  ============
Skew                                                             Limit
===============================================================  ============
within a tile                                                    80 ps
across levels                                                    100 ps
between the slot registers of neighbouring tiles                 40 ps target
port registers of one clock, all levels, at SS and at FF         40 ps of
                                                                 their mean
===============================================================  ============

The last row keeps every port register within 5% of the period of the mean
arrival, which sign-off checks across the levels. The trunk branches are
balanced by wire length rather than by buffer padding, because padding drifts
by about 40 ps between SS and FF. The trunk's leaves still take a few pad
buffers each, because the register region's feed and tree are longer than the
trunk, so the port register check at SS and FF also watches that drift.

Modes and scan
--------------

=========  ========================================  ===============
Mode       Pins                                      Clock
=========  ========================================  ===============
func       ``scan_en`` low, ``test_mode`` low        943 and 1,886 ps
shift      ``scan_en`` high, ``test_mode`` high      100 MHz
capture    ``scan_en`` low, ``test_mode`` high       100 MHz
=========  ========================================  ===============

Every flop is a scan flop except the divider's toggle flop. ASAP7 scan flops
have no asynchronous reset, so the design has none. Queue and table entries
are clock gated through ``rms_clock_gate``, whose test enable is ``scan_en``.
Each tile has eight chains, stitched after placement. At the top, chain *i*
runs from ``scan_in[i]`` on the north edge through the top's own flops, then
through tiles 0 to 7 in order, to ``scan_out[i]`` on the south edge, which a
buffer of the top drives. The measured chain lengths come from the run records in runs/.

Reset
-----

Both resets are active low and synchronous to their own clock, ``rst_n`` to
``clk`` and ``axi_aresetn`` to ``axi_aclk``. Each is registered on entry, so it
takes effect one cycle of its own clock after the port changes. That holds for
the bridge, the directory and the register file.

The tiles take the ring reset later. No single cycle reaches from the north
band to tile 7. Sent in one cycle, the ring reset missed setup at tile 7 by
310 ps in the placed top (run record pequin_rms_place.txt). The ring reset,
the ring enable and the reservation count therefore run down the strip through
one register stage a tile, and the tiles' error pulses run back up through one stage a
tile. Tile *i* enters and leaves reset *i* + 3 cycles after ``rst_n`` changes,
and its agent port takes transfers until its own reset starts (*Pequin-RMS
interface*, section Reset).

``rst_n`` alone clears the ring, the queues, the tracker, the snoop tables and
BIST. After it rises, the directory initialises every set to invalid over 256
cycles. Until that ends, the stops grant no agent credits, the bridge grants
no mesh credits, ``agent_rx_valid`` and ``mesh_rx_valid`` are ignored, and
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low. The cluster agents
and the mesh adapter are reset by the same ``rst_n``, so they return with no
credits and no cached region. The register file keeps its values, counters and
sticky status included, except the BIST fields, which clear with BIST.

``axi_aresetn`` alone returns
the whole register file, counters and sticky status included, to its reset
values and holds the AXI4-Lite ready signals low. Ring traffic continues with
those values.

The divider's toggle flop is held at 1 while ``rst_n`` is low and the register
port is in reset, so the gate passes every edge and both domains see their
reset. ``axi_aresetn`` would then have one ring period to arrive, so once both
domains are in reset the register port stays in reset until the ring reset has
ended, whatever ``axi_aresetn`` does. The hold of the toggle flop ends on the
edge that samples ``rst_n`` high, so a reset of both starts ``axi_clk`` from a
known phase: it rises on that edge and on every second edge after it. A reset
of either domain alone leaves ``axi_clk`` divided and running. In every state
``axi_aresetn`` matters only on an edge that follows an edge the gate blocked,
so its path to the toggle flop has a two-cycle exception, with its reason, in
the functional constraints of the top. The flop is kept out of the scan chains.

Floorplan
---------

The tile core is 43.85 by 131.76 um (die 46.01 by 133.92 um) at 52%
utilization, with its long side north to south (run record
ring_tile_place.txt). The slot registers and insert muxes form a spine down
the middle, the queues lie between the spine and the agent pins on the west
edge, and the snoop table and reservation logic lie on the east side with the
control and test pins. The ring pins sit on the north and south edges, 576
on each. Bits of the two lanes alternate along the edge on M3 and M5, and each
pin has the same x on both edges, so the wires between tiles are straight and
the fold below tile 7 is a short U-turn. The tile routes on M1 to M6.

The top is a strip one tile wide with a column of rows 3.456 um wide on each
side of the tiles, 55.57 by 1,431.54 um (run record
pequin_rms_second_pass.rst). The west column holds only a buffer for each
agent port, beside the tile pin it drives or is driven by. The east column
holds the cells that drive or take the tiles' east pins, so that no net
crosses a tile, over which no horizontal layer is free. From north to south
the strip holds these parts.

* The mesh and register ports on the north edge.
* A band with the mesh port, the tracker, the registers, BIST and the divider.
* The eight SRAMs (16.72 by 42 um each) in two columns of four, mirrored so
  that their pins face a central channel about 17 um wide, where the tag
  compare and hit select sit.
* The bridge stop, right above tile 0.
* Tiles 0 to 7, with channels of 4.32 um that hold the top's repeaters and
  clock buffers. The tiles sit on an 8.64 um grid in y, where the rows and the
  M4 and M6 tracks meet, so that every tile's M6 pins lie on the top's M6
  tracks.

The clock enters on the east edge beside the channel between tiles 3 and 4,
which is the middle of the tile column. A binary trunk of channel buffers on
the east side runs north and south from there: a root in that channel, one
buffer in each of the channels two tiles away, one in each of the channels
between tiles 1 and 2 and between tiles 5 and 6, and a leaf in the channel of
each pair of tiles, which drives both tiles' clock pins. Every branch from the
root to a tile's clock pin has the same wire length, about 500 um, and runs
on M7 over the tiles. The top's clock nets are routed on M6 and M7. The register region north
of tile 0 takes its feed from the northern branch. Each of its clock gates is
split into gates of at most 20 registers, each placed amid its registers and
hung on the nearest leaf of the region's tree, at most four to a leaf; further
gates hang in fours on sibling buffers fed beside that leaf. The top's registers in the
channels are driven in groups of at most 20 by buffers fed beside the nearest
leaf and delayed by pad buffers, so that they see about the tiles' own
insertion. Each fold net below tile 7 passes through a buffer in the channel
under the tile. The top routes on M1 to M7.

Power
-----

The tile's grid ends on M6, with extra straps over the ring spine where the
workload current concentrates. The top places an M7 strap over every tile M6
strap and joins them to an M8 and M9 mesh that is nearly solid, with M9
running along the strip. M8 and M9 carry only power. The package lands bumps
on a 50 um pitch over the whole strip, VDD and VSS alternating, so a strip one
bump wide has a bump of each rail every 100 um. Each bump is given to sign-off
as points spread over its pad. IR drop is run on the placed tile and on the
north end of the strip before the floorplan is frozen.

Sizes and margins
-----------------

The tile was planned before synthesis from about 5,200 scan flops at 0.36 um2
and 21,000 other cells at 0.09 um2. That is 3,800 um2 of cells, and 52%
utilization needs 7,300 um2 of core, about 49 by 149 um at 3 to 1. The eject
queues move the size most, at 576 flops for each step of depth.
``EJECT_DEPTH`` is 4 by plan, and it is set to the value from 2 to 6 whose
tile comes nearest 26,000 cells. Throughput does not depend on it. The trial
synthesis (``make tile-synth EJECT_DEPTH=N``) gave these counts, so
``EJECT_DEPTH`` is 6.

===========  ========  ==========================================
Depth        Cells     Source
===========  ========  ==========================================
2            11,094    trial synthesis
3            12,123    trial synthesis
4            13,344    trial synthesis
5            14,013    trial synthesis
6            15,520    run record ring_tile_place.txt
===========  ========  ==========================================

With the parameter set, the tile stays about 40% under the plan. The plan
assumed 21,000 cells besides the flops, and the RTL needs far fewer, because
the queue and table storage sits behind clock gates and has no hold
multiplexers. No function is padded or cut to reach the planned size. The
tile placed at 17,527 cells (run record ring_tile_place.txt) and routed at
23,514 cells, which include the clock tree and 4,693 hold buffers (run record
ring_tile_route.rst).

The top's own logic came to 25,053 cells at synthesis, against a plan of
17,000 and a sign-off limit of 34,000 (run record pequin_rms_place.txt). The
bridge's queues and the directory's buffers make the difference. The bridge
holds eject queues of 2, 3 and 3 entries and an inject queue of two 4-entry
shares (*Top level*, section Bridge stop), and the directory keeps room for
every result of a lookup in its ring output, ``NOT_PRESENT``, mesh REQ and
replay queues (*Pequin-RMS directory*, section Holds and replays).

===================================  =====================  ======================
Area                                 Plan                   As built
===================================  =====================  ======================
tile core                            about 49 by 149 um     43.85 by 131.76 um
tile die                                                    46.01 by 133.92 um
channels between tiles               at most 10 um          4.32 um
SRAM columns                         4 by 42 = 168 um       172.80 um
north band and bridge stop           about 80 um            86.94 and 47.52 um
strip                                about 51 by 1,520 um   55.57 by 1,418.58 um
===================================  =====================  ======================

The tile's as-built figures come from the run record ring_tile_place.txt,
and the top's from the floorplan of the fourth pass (pequin_rms_fourth_pass.rst,
flow of commit 90257cb).

The ring hop is the critical path of the tile. Its budget at SS with 5% OCV:

==========================================  ========
Item                                        ps
==========================================  ========
clock period                                943
clock uncertainty                           -28
data OCV                                    -35
clock OCV                                   -25
setup                                       -25
skew between neighbouring tiles             -40
launch and wires                            -180
header decode and decision                  -250
select fanout and insert mux                -170
to spare                                    about 190
==========================================  ========

If neighbouring tiles differ by the full 100 ps of skew, about 130 ps are left.
The shortest hop is about 95 ps. Against 8 ps of uncertainty, the hold time,
25 ps of clock OCV and 40 ps of skew it meets hold at FF by little, and at the
full 100 ps it misses by about 45 ps. Hold buffers go on the mux data branch
after its fork from the decoder, so the decision path is not slowed.

The directory's SRAM read, tag compare and hit select fit in one cycle. The
SRAM model is typical only, so this budget is an estimate.

==========================================  ========
Item                                        ps
==========================================  ========
clock period                                943
SRAM clock to output, 218 plus 10%          -240
tag compare                                 -120
hit select                                  -80
wires                                       -20
setup, uncertainty and OCV                  -78
to spare                                    about 400
==========================================  ========

The IR drop limit is 3% per rail at 1.25 times the workload's power, which is
2.4% at the workload itself. Because the drops of the two levels add, it is
divided between them. The workload draws about 1.2 W/mm2 before queue and mux
power, and each SRAM is taken as 2 mW.

==============  ===============  ========================
Level           At the workload  At 1.25 times
==============  ===============  ========================
tile            0.6%             0.75%
top             1.8%             2.25%
sum             2.4%             3.0%
==============  ===============  ========================

The top takes the larger part because one bump column gives each rail a bump
every 100 um only. The clock trunk takes about 300 ps and the tile tree about
250 ps, inside the 600 ps limit of the ring clock. The divided clock adds the
divider's gate and its own tree, inside its limit of 710 ps. The measured
slack, IR drop, skew, insertion delay and area of each run come from the run
records in runs/.

Verification
------------

The snoop protocol, the directory pipeline and the ring reservation are model
checked in Murphi (``snoop_protocol``, ``directory_pipeline`` and
``ring_reservation``), and the chapter *Protocol models* gives their sizes,
what they leave out and what they decided. The self-checking testbench drives
every port and checks every delivered flit against a SystemVerilog reference
model. Its runs are listed in *Pequin-RMS verification*. The workload run
(``test=workload``) is the power virus. It fills every slot between tiles in
both lanes with alternating data, inserts and ejects at every stop (on both
lanes at tiles 1 to 6), and looks the directory up every cycle. The four slot
positions at the ends of the lanes stay empty, because only flits that pass the
fold or traffic to and from the bridge can use them, and the lookups take the
whole mesh port. It must measure at least 0.95 flits per cycle at the slowest
agent port and direction, and at least 0.95 snoop lookups per cycle.
*Pequin-RMS verification*, section Workload, gives its pattern and measured
rates. The review findings and the runs that cover them are
in *Pequin-RMS design review*.

The tile's logic is frozen at commit 977d66c. Its shared eject and inject
queues have since gained the bridge's early entry writes, which the tile
leaves off, so the tile's synthesized netlist changed but not its logic. The top's RTL changed after 977d66c
only to mend four faults, each with a bench phase that fails on the RTL of
977d66c (the directory's replay queue, the order of snoops of one region, the
bridge's REQ queues under a hot set and the mesh receive credits), and to end
the divider's reset hold on a registered reset, with the divider's proof as
its reason, and to write the bridge's eject queue entries early, with the
repair run's setup report as its reason (run record *Both levels, laid out again after four RTL repairs*),
and to write the bridge's directory share and the directory's ring output
queue early, with the early write run's setup report as its reason (run record
*Both levels, laid out again with the bridge's early entry writes*), and to
make the inject queue's age matrix a packed array and set the mesh port's
constant header bits after its transmit register, with the RTL comparison as
its reason (run record *Both levels, laid out again with the RTL comparison's
registers paired*).
A further change to the RTL needs a failing test or a sign-off report as its
reason.
