Pequin-RMS interface
====================

Pequin-RMS is the coherent ring fabric of the compute die. You connect eight
cluster agents, one die-to-die mesh adapter and one AXI4-Lite register master
to it. This document gives what is seen at every port and register, and the
rules that the agents and the mesh adapter must keep. Every figure here is
normative for the RTL, the reference model and the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Ring clock, 943 ps. Every register of the ring domain is clocked on its
       rising edge.
   * - ``rst_n``
     - in
     - Ring reset, active low, synchronous to ``clk``. It is also the reset of
       the eight cluster agents and of the mesh adapter (see `Reset`_).
   * - ``axi_aclk``
     - out
     - Register clock, ``clk`` divided by two, forwarded for the AXI4-Lite
       master. Every AXI4-Lite input is sampled and every AXI4-Lite output is
       launched on its rising edge.
   * - ``axi_aresetn``
     - in
     - Register reset, active low, synchronous to ``axi_aclk``.

Both resets are registered on entry, so a reset takes effect one cycle of its
own clock after the port changes. The tiles take the ring reset later, as
`Reset`_ gives.

Flit format
-----------

Every link carries 288-bit flits. Bits 287:256 are the header and bits 255:0
are the data. In the header (``h = flit[287:256]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``h[31]``
     - valid
     - 1 for a flit. Ignored on agent and mesh inputs, where ``*_valid`` marks
       a transfer, and driven 1 on every output transfer.
   * - ``h[30:29]``
     - class
     - 0 REQ, 1 RSP, 2 SNP, 3 SRSP
   * - ``h[28:25]``
     - source
     - Source stop. Tiles are stops 0 to 7 from north to south, and the bridge
       is stop 8. Flits that come from the mesh carry 8.
   * - ``h[24:17]``
     - destination
     - For REQ, RSP and SRSP: destination stop in ``h[20:17]``, with
       ``h[24:21]`` zero. For SNP: target mask, bit *i* for tile *i*.
   * - ``h[16:11]``
     - tag
     - Transaction tag. Responses carry the tag of their request.
   * - ``h[10:7]``
     - opcode
     - See `Opcodes`_.
   * - ``h[6:0]``
     - reservation
     - Used on the ring only (``h[6]`` present, ``h[5:2]`` owner stop,
       ``h[1]`` owner lane, 0 southbound and 1 northbound, ``h[0]`` zero).
       Ignored on inputs and driven zero on outputs.

A flit that names an address carries the 52-bit physical address in data bits
51:0. A region is 1 KB, so address bits 51:10 name the region, bits 17:10 the
directory set and bits 51:18 the tag stored in the directory.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Opcode
     - Name
     - Meaning
   * - REQ
     - 0
     - ``READ``
     - Cacheable read of a line in data[51:0]. Looked up in the directory on
       its way to the mesh, and the requester's presence bit is set.
   * - REQ
     - 1
     - ``READ_NC``
     - Uncached read. Forwarded to the mesh without a lookup.
   * - REQ
     - 2
     - ``WRITE``
     - Write of a line. Forwarded to the mesh without a lookup. The fabric
       carries data bits 255:52 unchanged.
   * - REQ
     - 3
     - ``EVICT``
     - The cluster drops the region of data[51:0]. The directory clears the
       requester's presence bit, then forwards the REQ to the mesh.
   * - RSP
     - 0
     - ``DATA``
     - Read data for the request with this tag.
   * - RSP
     - 1
     - ``DONE``
     - Completion of a write or eviction.
   * - RSP
     - 2
     - ``RETRY``
     - The bridge did not take the request. The agent may send it again. A
       retry counts as the request's response.
   * - SNP
     - 0
     - ``SNOOP_SHARED``
     - Cross-die snoop of the line in data[51:0]. The cluster keeps the region
       and returns a dirty line.
   * - SNP
     - 1
     - ``SNOOP_INVALIDATE``
     - Cross-die snoop. The cluster returns a dirty line and drops the line.
       When the directory sees the answer of every target, it clears their
       presence bits.
   * - SNP
     - 2
     - ``BACK_INVALIDATE``
     - Issued by the bridge when an allocation evicts a region. data[51:0] is
       the region's base address. The cluster writes back its dirty lines of
       the region, drops the region, and then answers.
   * - SRSP
     - 0
     - ``CLEAN``
     - Snoop answer without data.
   * - SRSP
     - 1
     - ``DIRTY``
     - Snoop answer with the line's data in data[255:0].
   * - SRSP
     - 2
     - ``NOT_PRESENT``
     - Bridge to mesh: the directory holds no stop for that region.
   * - SRSP
     - 3
     - ``COMPLETE``
     - Bridge to mesh: every target stop has answered.

Besides a REQ that the bridge cannot queue, the directory answers a ``READ`` or
``EVICT`` with ``RETRY``, while the filter is on, when a snoop in flight holds
its region, when its set has an allocation in flight or no way that may be
evicted, when both allocation slots are busy, or when a single-bit error in its
set outlasts the request's own scrub. Such a ``RETRY`` carries the request's
address in data bits 51:0 and zero above. *Pequin-RMS directory* gives the
rules.

Agent ports
-----------

Each tile has one agent port. At the top level the ports of tile *i* are named
``agent<i>_*``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``agent_rx_valid``
     - in
     - The agent sends a flit. Allowed only while the agent holds a credit.
   * - ``agent_rx_flit[287:0]``
     - in
     - The flit. Class REQ (destination 8) or SRSP (destination 8), or RSP to
       another tile is allowed too. Header bits 31 and 6:0 are ignored, and
       the source field is overwritten with the stop number.
   * - ``agent_rx_credit``
     - out
     - One pulse returns one credit to the agent.
   * - ``agent_tx_valid``
     - out
     - The stop delivers a flit to the agent.
   * - ``agent_tx_flit[287:0]``
     - out
     - The flit.
   * - ``agent_tx_credit``
     - in
     - One pulse returns one credit to the stop.

The stop's receive buffer is its 4-entry inject queue. After reset and the
directory initialisation, and while the ring is enabled, the stop grants the
agent 4 credits, one per cycle, and then one credit for each entry that leaves
the inject queue. An SRSP that matches no snoop is dropped in the stop, and
its credit is returned in the same way. The agent's receive buffer holds 4
flits: the stop starts with 4 transmit credits after reset and spends one for
each flit it delivers. A SNP is delivered with only the receiving tile's bit
set in its target mask.
An ``agent_rx_valid`` without a credit, during reset or during initialisation
is ignored.

The ``agent_rx_valid`` and ``agent_rx_flit`` inputs are registered in the
stop, and ``agent_tx_valid`` and ``agent_tx_flit`` come straight from
registers.

Agent rules
~~~~~~~~~~~

The fabric relies on every cluster agent to keep these rules.

1. An agent takes every flit delivered to it and returns its credit within two
   cycles, whatever it is sending. The ``agent_tx_credit`` pulse for a flit
   comes at the latest in the second cycle after the one in which
   ``agent_tx_valid`` delivered it, and the 4 credits then carry one flit per
   cycle. The rule has no slack. A pulse one cycle later gives 0.8 flit per
   cycle and can break the reservation bound.
2. An agent has at most one outstanding REQ for a region. A REQ is outstanding
   until its RSP (``DATA``, ``DONE`` or ``RETRY``) arrives. The ``WRITE`` REQs
   of rule 6 are the one exception: they may be sent while a ``READ`` of the
   region is outstanding, each with a tag of its own.
3. An agent matches every RSP to its REQ by tag. Order on the ring is free, so
   a completion can arrive before the data of an earlier request.
4. An agent answers each SNP with exactly one SRSP, which carries the SNP's
   tag and destination 8, and opcode ``CLEAN`` or ``DIRTY``.
5. An agent answers a SNP only after every outstanding ``WRITE`` of the same
   region has its RSP. It does not wait for a ``READ`` or ``EVICT`` of the
   region, because the mesh may hold a ``READ`` until its own snoop of the line
   is answered. When it answers ``SNOOP_INVALIDATE`` or ``BACK_INVALIDATE``, it
   drops the data of every ``READ`` of the region that is still outstanding.
6. For ``BACK_INVALIDATE`` the agent writes back the region's dirty lines as
   ``WRITE`` REQs, waits for their ``DONE``, and then answers ``CLEAN``.
7. The agent holds no region while BIST runs.

Mesh port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mesh_rx_valid``
     - in
     - The mesh adapter sends a SNP or RSP flit.
   * - ``mesh_rx_flit[287:0]``
     - in
     - The flit. An RSP names the destination tile and carries the REQ's tag.
       A SNP carries the mesh's tag and the address.
   * - ``mesh_rx_credit[1:0]``
     - out
     - Credit return to the adapter: bit 0 for SNP, bit 1 for RSP.
   * - ``mesh_tx_valid``
     - out
     - The bridge sends a REQ or SRSP flit to the adapter.
   * - ``mesh_tx_flit[287:0]``
     - out
     - The flit.
   * - ``mesh_tx_credit[1:0]``
     - in
     - Credit return from the adapter: bit 0 for REQ, bit 1 for SRSP.

The bridge holds 4 SNP buffers (the snoop FIFO) and 4 RSP buffers (the RSP
share of the bridge inject queue). After reset and initialisation, and while
the ring is enabled, it grants the adapter 4 credits of each class. The
adapter's receive buffers hold 4 REQ and 4 SRSP flits, so the bridge starts
with 4 transmit credits of each class after reset.

A REQ reaches the mesh unchanged, except that a ``READ`` or ``EVICT``, which
names its region in data bits 51:0, arrives with data bits 255:52 zero. For a
cross-die snoop the bridge answers on the SRSP class with the mesh's tag:
``NOT_PRESENT`` at once for a miss, or, for a hit, each ``DIRTY`` answer of a
stop as it arrives (with that stop as source and its data) and then one
``COMPLETE``. These flits carry destination 8, and ``NOT_PRESENT`` and
``COMPLETE`` carry source 8 and zero data.

Mesh rules
~~~~~~~~~~

1. The adapter takes every SRSP and returns its credit at the latest in the
   cycle after the one in which ``mesh_tx_valid`` delivered it, also while
   snoops of its own are pending. The 4 SRSP credits then carry one SRSP per
   cycle. The rule has no slack. A ``mesh_tx_credit[1]`` pulse one cycle later
   gives 0.8 SRSP per cycle, and answers can then fill the bridge's SRSP queue
   and break the reservation bound. The adapter returns every REQ credit
   within a bounded time.
2. The adapter answers every ``WRITE`` with ``DONE`` also while it waits for a
   snoop answer.
3. The adapter is reset by ``rst_n`` with the fabric.

Registers
---------

The AXI4-Lite slave has a 12-bit address and 32-bit data. Channels are named
``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*`` and ``axi_r*``:
``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and
``axi_rresp[1:0]``. ``irq`` is high while any enabled interrupt status bit is
set.

The slave takes one write and one read at a time. A write completes when both
its address and data have arrived. Every access is answered ``OKAY``. Reads of
an unmapped address return zero, and writes to it are ignored. Bits that no
field names, and ``COUNT_CLEAR``, read zero. Byte lanes whose
``axi_wstrb`` bit is low are not written. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low while either domain is in reset and while the
directory initialises after a ring reset. They are registers and follow a
reset one ``axi_aclk`` edge late, as section `Reset in mid-traffic`_ gives.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524D5301
     - Identification.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - [0] ring enable, [1] filter enable.
   * - 0x008
     - ``RESERVE``
     - RW
     - 0x20
     - [7:0] reservation count, in cycles.
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - [0] directory initialised, [1] tracker empty, [2] BIST busy.
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] corrected ECC error, [1] uncorrectable ECC error, [2] BIST done,
       [3] unmatched SRSP at a stop. Sticky, in the ring domain.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0], as ``IRQ_STATUS``.
   * - 0x018
     - ``ERR_COUNT``
     - RO
     - 0
     - [15:0] corrected errors, [31:16] uncorrectable errors. Saturating.
   * - 0x01C
     - ``ERR_WHERE``
     - RO
     - 0
     - [7:0] set and [10:8] way of the last ECC error.
   * - 0x020
     - ``ECC_INJECT``
     - RW
     - 0
     - [0] flip data bit 0 of the next directory write, [1] flip data bits 0
       and 1 of the next directory write. Each bit clears when the write is
       made.
   * - 0x024
     - ``BIST_CTRL``
     - W, RO
     - 0
     - Write [0] = 1 to start. Read: [1] busy, [2] done, [3] pass, [4]
       refused. A start is refused unless ring and filter are disabled and the
       tracker is empty. A cross-die snoop that the directory has not taken
       yet, in the mesh receive register or the snoop FIFO, does not keep the
       tracker from being empty. It is looked up after BIST and the
       initialisation that follows it.
   * - 0x028
     - ``BIST_RESULT``
     - RO
     - 0
     - [7:0] ways that failed.
   * - 0x02C
     - ``SNOOP_LOOKUPS``
     - RO
     - 0
     - Cross-die snoops looked up in the directory.
   * - 0x030
     - ``SNOOP_HITS``
     - RO
     - 0
     - Cross-die snoops that hit.
   * - 0x034
     - ``COUNT_CLEAR``
     - WO
     - 
     - [0] clears both snoop counters, [1] clears ``ERR_COUNT``.

Counters and sticky status live in the ring domain and are read directly,
because the clocks are synchronous. A write that acts in the ring domain (a
W1C, a clear, a BIST start, an injection) acts exactly once. A word with a
double-bit error is not rewritten until the next initialisation, so every
lookup of its set counts it again in ``ERR_COUNT``.

Requests that meet
------------------

Requests from different ports can meet on one region, one directory set, one
snoop tracker entry, one credit, one shared output or one register. This
section gives the outcome in each case, or says that the order is free.
Order on the ring itself is free in every case, because a flit that cannot be
ejected passes on and is overtaken (*Pequin-RMS specification*, section
Ring).

One region
~~~~~~~~~~

A region is the 1 KB named by address bits 51:10. A tile holds a region from
the cycle in which its ``READ`` of the region leaves on ``mesh_tx_flit`` until
its ``EVICT`` of the region leaves there, until the ``COMPLETE`` of a
``SNOOP_INVALIDATE`` that it answered, or until its answer to a
``BACK_INVALIDATE`` of the region. For a ``READ`` that leaves on
``mesh_tx_flit`` after its agent has answered a ``SNOOP_INVALIDATE`` or
``BACK_INVALIDATE`` of the region, dropping the ``READ``'s data under agent
rule 5, either outcome is correct for its tile from that departure until one
of the ends of holding above. A cross-die snoop is looked up
once, at some cycle between its arrival on ``mesh_rx_flit`` and
its first answer on ``mesh_tx_flit``. A tile that holds the region for the
whole of that window gets the SNP, and a tile that holds it at no time in the
window does not. For a tile whose holding starts or ends inside the window
either outcome is correct. While a tile's ``READ`` or ``EVICT`` of the region
is between its agent port and ``mesh_tx_flit``, either outcome is correct for
that tile. With the filter off, or after a double-bit error in
the region's set, every tile gets the SNP.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``READ`` of one region from two tiles
     - Both are looked up, one after the other. Both presence bits are set,
       and both REQs reach the mesh, in either order.
   * - ``READ`` and ``EVICT`` of one region from two tiles
     - Each changes only the presence bit of its own tile.
   * - ``READ`` or ``EVICT`` while a cross-die snoop or a back-invalidation
       of the region is in flight
     - ``RETRY`` to the requester, with the request's address. The region is
       in flight from the snoop's lookup until its ``COMPLETE`` has been sent,
       and during a back-invalidation until the new entry is written. With
       the filter off they pass to the mesh without a lookup.
   * - Two cross-die snoops of one region, first and second by their order
       on ``mesh_rx_flit``, the first a hit
     - The second is looked up only after the first's ``COMPLETE`` has left
       the directory, so its answers follow and it sees the presence bits that
       the first left. With the filter off, snoops of one region are not kept
       in order: each goes to every stop, and their answers may reach the
       mesh in either order.
   * - Two cross-die snoops of one region, the first a miss
     - Both are looked up in turn, and each is answered by the window rule
       above. Their answers may reach the mesh in either order.
   * - ``WRITE`` and a cross-die snoop of one region
     - The ``WRITE`` passes the directory without a lookup. Agent rule 5 and
       mesh rule 2 order the write against the snoop's answer.

One directory set
~~~~~~~~~~~~~~~~~

A set is named by address bits 17:10 and holds eight ways.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Cross-die snoops of one set
     - Looked up one per cycle while no ``READ``, ``EVICT`` or scrub of the
       set is in the lookup pipeline. Behind one of those a lookup waits until
       its write of the set has been made. Nothing is refused.
   * - ``READ`` that misses while a ``READ`` of the same set waits for its
       back-invalidation
     - ``RETRY``, even when the set has an invalid way. The first read's
       entry is written when every stop of the evicted region has answered,
       and its REQ goes to the mesh after that.
   * - ``READ`` that misses with all eight ways in use, while the tracker or a
       snoop just ahead holds the victim's region
     - ``RETRY``. The victim pointer moves on to the next way.
   * - ``READ`` that needs a back-invalidation while two are in flight in any
       sets
     - ``RETRY``.
   * - Lookups of a set whose word has a single-bit error, beside an
       allocation in that set
     - The lookup is replayed with a scrub, which corrects the word from its
       own read. The allocation's entry is never overwritten by the scrub.
       A ``READ`` or ``EVICT`` whose own scrub does not clear the error is
       answered ``RETRY``.
   * - A BIST start during traffic
     - Refused, see ``BIST_CTRL``.

One tracker entry
~~~~~~~~~~~~~~~~~

The bridge tracks at most eight snoops on the ring at a time, cross-die snoops
and back-invalidations together. A SNP on the ring carries the number of its
tracker entry, 0 to 7, as its tag, and each tile keeps one snoop table entry
per tag.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``READ`` or ``EVICT`` arriving at the bridge while no tracker entry is
       free for it
     - Turned into ``RETRY`` in the same slot. While ``READ`` and ``EVICT``
       are accepted, one free entry is kept for the next one.
   * - Cross-die snoop while no tracker entry is free for it
     - Waits in the bridge. The snoop FIFO fills and SNP credits return to the
       adapter only as the snoops leave it, so at most 4 snoops wait.
   * - Two SRSPs from one tile for one SNP
     - The first frees the tile's snoop table entry and counts at the
       tracker. The second matches no table entry, so the stop drops it, its
       credit returns, and ``IRQ_STATUS[3]`` is set.
   * - SRSP whose tag names no snoop that the stop holds
     - Dropped in the stop, as above.
   * - ``DIRTY`` answers and the ``COMPLETE`` of one snoop
     - Every ``DIRTY`` answer is forwarded before the snoop's ``COMPLETE``.
       Answers of different snoops reach the mesh in any order, and the
       adapter matches them by the mesh's tag.
   * - Two cross-die snoops that carry one mesh tag
     - Both are served. The fabric does not check mesh tags, so the adapter
       cannot tell their answers apart. Keep a mesh tag unused until its
       snoop is answered.

Credits
~~~~~~~

Each link has one credit counter per class. An agent or the adapter may send
a transfer in the cycle in which the credit pulse for it arrives. A transfer
that arrives with no credit of its class is ignored and costs nothing. A
credit returned and a credit spent in the same cycle both count.

.. list-table::
   :header-rows: 1

   * - Class
     - Credits
     - Returned
   * - agent receive (``agent_rx_credit``)
     - 4 per tile
     - When the flit's entry leaves the inject queue, one cycle later. An
       SRSP that matches no snoop is dropped in the cycle after its
       ``agent_rx_valid``, and its credit is returned as for an entry that
       leaves the inject queue in that cycle.
   * - agent transmit (``agent_tx_credit``)
     - 4 per tile
     - By the agent. A credit returned in cycle *t* carries a flit that leaves
       on ``agent_tx_valid`` in cycle *t* + 2 at the earliest.
   * - mesh receive, SNP (``mesh_rx_credit[0]``)
     - 4
     - When the directory takes the snoop from the snoop FIFO or its bypass
   * - mesh receive, RSP (``mesh_rx_credit[1]``)
     - 4
     - When the RSP leaves the bridge inject queue for the ring, or at once
       for an RSP that names no tile, which is dropped
   * - mesh transmit, REQ (``mesh_tx_credit[0]``)
     - 4
     - By the adapter. A credit returned in cycle *t* carries a flit that
       leaves on ``mesh_tx_valid`` in cycle *t* + 3 at the earliest.
   * - mesh transmit, SRSP (``mesh_tx_credit[1]``)
     - 4
     - By the adapter, as for REQ

A REQ or SRSP sent on ``mesh_rx_valid`` is ignored and takes no credit. On
the ring itself a slot is the only credit. A stop inserts only into an empty
slot that carries no claim of another stop, and a reservation claims a slot
as *Pequin-RMS specification*, section Reservation, gives.

The bridge takes a REQ from the ring only with room for it, and otherwise
answers it ``RETRY`` in the same slot. A ``WRITE`` or ``READ_NC`` needs room
in the direct queue, which drains to ``mesh_tx``. A ``READ`` or ``EVICT``
needs room in the lookup queue, which drains to the directory, a free tracker
entry, and room in the direct queue as well. A ``WRITE`` is therefore never
turned away because ``READ`` or ``EVICT`` REQs wait for the directory.

Shared outputs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Contenders
     - Order
   * - ``agent_tx`` of one tile
     - kept northbound entry, northbound eject queue, southbound eject queue
     - The kept entry first. Otherwise the lanes alternate, northbound first
       after a southbound flit and southbound first after reset. A flit from
       the kept entry counts as northbound.
   * - Inject queue of one tile
     - flits of its agent
     - Oldest first within a lane. The two lanes are independent.
   * - Bridge departure slot
     - mesh RSPs, directory SNPs and ``RETRY``
     - Alternate when both wait, mesh RSPs first after a ring reset.
   * - ``mesh_tx``
     - REQ and SRSP classes
     - Alternate when both have a flit and a credit, SRSP first after a ring
       reset.
   * - ``mesh_tx``, REQ class
     - ``WRITE`` and ``READ_NC`` from the bridge's direct queue, ``READ`` and
       ``EVICT`` from the directory
     - Alternate when both wait, the queue first after a ring reset. A
       ``READ`` or ``EVICT`` passes the directory on its way, so a later
       ``WRITE`` can reach the mesh first.
   * - ``mesh_tx``, SRSP class
     - ``NOT_PRESENT``, ``COMPLETE``, forwarded ``DIRTY``
     - In turn, one of each while all three wait.

Where two contenders alternate, the contender served last, alone or in a
contest, gives way at the next contest.

One register
~~~~~~~~~~~~

A write acts on the ``axi_aclk`` edge that raises ``axi_bvalid``. A read
returns the register's value from just before the edge that raises
``axi_rvalid``. A write of ``IRQ_STATUS`` or ``COUNT_CLEAR`` acts on the
``clk`` edge after that, so a read whose ``axi_rvalid`` rises on a later edge
sees it. ``ECC_INJECT`` and the busy bit of ``BIST_CTRL`` show a write one
``axi_aclk`` edge later still. No register clears on a read, and a read
changes nothing. ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one
``axi_aclk`` edge later.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write and a read of one register, with the read address taken in
       the same cycle as the last of the write's address and data, or earlier
     - The read returns the value from before the write. When all three are
       taken on one edge, ``axi_rvalid`` and ``axi_bvalid`` rise together on
       the next.
   * - A write and a read of one register, with the read address taken later
     - The read returns the written value.
   * - A second write, or a second read, while one is in flight
     - Not taken. ``axi_awready`` and ``axi_wready`` rise again on the
       ``axi_aclk`` edge after the one that accepts the first write's
       response, and ``axi_arready`` on the edge after the one that accepts the
       read data. Address and data of a write may come in either order.
   * - W1C of an ``IRQ_STATUS`` bit on the ``clk`` edge on which the
       hardware sets it
     - The bit stays set.
   * - ``COUNT_CLEAR`` on the ``clk`` edge of a counted event
     - The counter restarts at 1, with that event counted.
   * - A write of ``ECC_INJECT`` on the ``clk`` edge of a directory write
     - That write is made as armed before. The new injection is armed for
       the next directory write.
   * - ``ECC_INJECT`` written with both bits set, or 0
     - Both set flip two bits, and both clear at the next directory write.
       Writing 0 does not disarm an injection.
   * - A BIST start while BIST runs, while ``CTRL`` is not zero or while the
       tracker is not empty
     - Refused. ``BIST_CTRL`` bit 4 is set, and the next accepted start
       clears it.
   * - A write of ``CTRL`` or ``RESERVE``
     - The bridge, the mesh port and the directory use a new ``CTRL`` one
       ``clk`` cycle after the write acts, and tile *i* *i* + 3 cycles after.
       The bridge places tokens by a new ``RESERVE`` 2 cycles after, and
       tile *i* *i* + 4 cycles after.

Test ports
----------

``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``. In the RTL
``scan_out`` is tied low, and the chains are stitched after placement.

Reset
-----

``rst_n`` alone clears the ring, queues, tracker, snoop tables and BIST, and
then initialises every directory set to invalid over 256 cycles. The ring reset
runs down the strip through one register stage a tile, because no single
cycle reaches from the reset register to tile 7. The bridge, the directory and
the register file enter and leave reset one cycle after ``rst_n`` changes, and
tile *i* enters and leaves reset *i* + 3 cycles after it. A tile's agent port
takes transfers until its own reset starts, and none from then until the
directory is initialised. Credits are
granted, and the register port raises its ready signals, only after that. The
agents and the mesh adapter are reset by the same ``rst_n`` and return with no
credits and no cached region, so nothing is lost across the reset. The register
file keeps its values through a ring reset alone, the counters, ``ERR_COUNT``,
``ERR_WHERE`` and ``IRQ_STATUS`` included, so that software can read what
happened before it. The BIST state is cleared (``BIST_CTRL`` reads zero and
``BIST_RESULT`` zero), and ``STATUS`` shows the live state.

Hold ``rst_n`` low for at least 12 cycles of ``clk``. Tile 7 then enters reset,
10 cycles after ``rst_n`` falls, before the bridge leaves it, and no flit from
before the reset is left on the ring. With ``rst_n`` low for fewer than 3
cycles, a flit that moves north ahead of the reset can reach the bridge after
the bridge's reset has ended, and go on to the adapter that has just been
reset.

``axi_aresetn`` alone returns every field of the register file to its reset
value, the counters and the sticky status included, and holds the AXI4-Lite
ready signals low. Ring traffic continues with those values. Two fields live
in the directory and keep their state. An injection armed in ``ECC_INJECT``
stays armed and acts on the next directory write, and a BIST run goes on,
with ``BIST_CTRL`` bit 1 set and bits 2 to 4 and ``BIST_RESULT`` cleared.
Because ``CTRL`` returns to 0x3, the register reset turns the filter back on
if you had turned it off. While the filter is off, ``READ`` and ``EVICT``
pass without a lookup. Regions that clusters read then are missing from the
directory, and entries written before stay, so cross-die snoops of a region
can miss or go to stops that hold nothing. Turn the filter on, by a write or by
``axi_aresetn`` alone, only while no cluster holds a region and after a ring
reset or a BIST run has initialised the directory since it was turned off.

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

The tables count ``clk`` edges. For ``rst_n``, edge 0 is the ``clk`` edge that
samples it low, and edge 0' the one that samples it high again. For
``axi_aresetn``, edges 0 and 0' are the ``axi_aclk`` edges that sample it, and
the next ``axi_aclk`` edge is edge 2. Every edge of ``axi_aclk`` is also an
edge of ``clk``.

.. list-table:: ``rst_n`` alone
   :header-rows: 1

   * - Port
     - Outcome
   * - Every port
     - Flits on the ring, in the queues and in the port registers are lost.
       The agents and the adapter are reset by the same ``rst_n``.
   * - ``mesh_rx``
     - A flit sampled from edge 0 to edge 0' + 258 is ignored. The first SNP
       and RSP credits are raised on edge 0' + 258.
   * - ``agent<i>_rx``
     - Taken until tile *i*'s reset starts on edge *i* + 3, then ignored until
       the tile's first credit, raised on edge 0' + 260 + *i*.
   * - AXI4-Lite
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` fall on the first
       ``axi_aclk`` edge after edge 0, so the port can still take an address
       or data on that edge, and a read taken then is answered at once. A
       write taken then, or taken earlier and not yet answered, is held. It
       acts, and is answered, on edge 0' + 258 or 0' + 259, whichever is an
       ``axi_aclk`` edge, on which ``axi_arready`` rises. ``axi_awready`` and
       ``axi_wready`` rise on the edge after the one that accepts its
       response.
       Register values are kept except the BIST fields, and an armed ECC
       injection is cleared. ``axi_aclk`` runs on at half the ring rate.

.. list-table:: ``axi_aresetn`` alone
   :header-rows: 1

   * - Port
     - Outcome
   * - AXI4-Lite
     - The ready signals, ``axi_bvalid`` and ``axi_rvalid`` are low from edge
       2. An access in flight is lost without a response, because the master
       is reset with the port. A write answered before edge 0 has acted, and
       if it started BIST or armed an injection, that stays. The ready signals
       rise on edge 0' + 2, so an access offered from the first cycle after
       edge 0' is taken on edge 0' + 4.
   * - Counters and sticky status
     - Cleared from edge 1 to edge 0', counting again from edge 0' + 1.
   * - Agent and mesh ports
     - Unaffected. Credits, flits and snoops go on, with ``CTRL`` 0x3 and
       ``RESERVE`` 0x20 taken as from a write that acts on edge 2.

The testbench runs ``test=ring_reset`` and ``test=axi_reset`` assert each
reset alone in mid-traffic and check these outcomes, and *Pequin-RMS
verification*, section Runs, gives their pass criteria.

Cluster stop tile
-----------------

The tile ``ring_tile`` is hardened once and placed eight times. Besides the
agent port above, it has these ports, which the top ties or wires.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_sb_in[287:0]``, ``ring_sb_out[287:0]``
     - in, out
     - Southbound lane, in on the north edge, out on the south edge.
   * - ``ring_nb_in[287:0]``, ``ring_nb_out[287:0]``
     - in, out
     - Northbound lane, in on the south edge, out on the north edge.
   * - ``stop_id[2:0]``
     - in
     - Stop number, tied at the top.
   * - ``cfg_ring_enable``
     - in
     - High while the ring is enabled and the directory is initialised.
   * - ``cfg_reserve_count[7:0]``
     - in
     - Reservation count.
   * - ``stat_error``
     - out
     - One-cycle pulse for each SRSP from the agent that matched no snoop.

Ring outputs come straight from the slot registers. Ring inputs feed the slot
check of the receiving tile.
