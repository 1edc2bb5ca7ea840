Cluster stop tile
=================

The cluster stop tile ``ring_tile`` joins one cluster agent to both lanes of
the ring. It holds one slot position on each lane, an inject queue shared by
the lanes, an eject queue per lane, the agent port, a table of outstanding
snoops and the reservation logic of each lane. Its ports are listed in the
Pequin-RMS interface, section Cluster stop tile.

=====================  ==========================================================
Module                 Contents
=====================  ==========================================================
``rms_slot``           Slot register, header decode, decision, insert mux
``rms_reserve``        Wait counter, token and claim state of one lane
``rms_inject_queue``   4 entries of 288 bits for both lanes, oldest first
``rms_eject_queue``    ``EJECT_DEPTH`` entries of 288 bits, northbound the last kept
``rms_agent_port``     Flit registers, credit counters, choice between lanes
``rms_snoop_table``    8 entries, one per snoop tag
``rms_clock_gate``     Clock gate in front of every queue and table entry
=====================  ==========================================================

The tile has one parameter, ``EJECT_DEPTH``, which is 6. Depths from 2 to 6
are allowed, and 6 comes nearest the planned size (*Pequin-RMS specification*,
section Sizes and margins). The top level does not override it.

Slot decision
-------------

Each cycle, each slot position decides in three steps what its slot register
holds next.

1. Eject. A REQ, RSP or SRSP is for this stop when its destination
   (``h[20:17]``) equals the stop number, and a SNP is for this stop when its
   mask bit is set. The flit is written into the eject queue of the lane if
   the queue has room for it (see `Eject queues`_). A SNP also needs the entry
   of its tag in the snoop table to be free. An ejected SNP is copied, its
   mask bit is cleared, and the slot stays full while other mask bits remain.
   A flit that cannot be ejected passes on unchanged.
2. Insert. If the slot is empty after step 1, the stop inserts the oldest
   inject queue entry of this lane. A slot that carries a claim of another
   owner is left empty. Inserting into the stop's own claim clears the
   reservation field.
3. Token. If the lane wants a token and the slot is full after step 1 and
   carries no reservation, the stop writes its token into the slot.

A stop can eject and insert in the same slot in one cycle.

======================  ============================  ===============================
Arriving slot           Condition                     Slot register holds
======================  ============================  ===============================
empty, no reservation   head of this lane waiting     the head, no reservation
empty, own claim        head of this lane waiting     the head, reservation cleared
empty, own claim        no head on this lane          empty, reservation cleared
empty, other claim      none                          the same claim
full                    flit ejected, slot freed      as an empty slot, same reservation
full                    flit stays                    the flit, mask bit cleared after
                                                      a snoop copy, token if wanted
======================  ============================  ===============================

The lane of a new flit is chosen when it enters the inject queue. A flit for a
tile further south goes southbound. Every other flit goes northbound, which
includes flits for the bridge and for the stop's own number.

Reservation
-----------

Each lane counts the cycles for which the head of its inject queue has waited.
The counter is zero in the first cycle of a head, saturates at 255 and restarts
when the head is inserted. From the first cycle in which it is at least the
``cfg_reserve_count`` of two cycles before, the lane wants a token, unless it
already holds a token or claim. The count is registered on entry and the token
request is a register, so a new ``cfg_reserve_count`` decides token placement
from the second cycle after it reaches the port. The token is
``{present, owner, lane}`` in ``h[6:1]``. It stays with its slot. When the flit
in that slot is ejected anywhere, the slot becomes empty and the token becomes
a claim, which only the owner can fill. When the claim reaches its owner, the
owner inserts its head into it or, with nothing to insert on that lane, clears
it. Either way the lane may ask for a new token.

A lane's head waits at most ``cfg_reserve_count`` + 36 cycles. You can derive
the bound from the rules in three steps.

1. The head waits ``cfg_reserve_count`` cycles before the lane wants a token.
2. Within the next 18 cycles the head is inserted or the token is placed. At
   most 16 other owner positions exist (both lanes of eight tiles and the
   bridge departure, less your own), each with at most one reservation. A
   reservation comes back to its owner 18 cycles after the token was placed, 1
   to 17 cycles after it passed you, and the owner places its next token at the
   earliest in the following cycle. Its next reservation therefore passes you
   at least 19 cycles after the last one did. In 18 consecutive cycles, all 18
   slots pass you, and at most 16 of them carry another owner's reservation.
   The first one without is either empty and takes the head, or full and takes
   the token. If the lane still holds a reservation of an earlier head, that
   reservation comes back within the same 18 cycles and takes the head.
3. A token slot comes back to its owner exactly 18 cycles after the token was
   placed. On the way it passes every position once, the northbound position
   of its destination too, or of every target of a snoop. Its flit is ejected
   there at the latest, and the slot arrives as a claim that takes the head.

The head is therefore inserted at most ``cfg_reserve_count`` + 35 cycles after
it became the head, one cycle inside the bound. No step relies on the count,
but the bound is claimed for counts of at least 18, one round trip, and
``test=reserve`` asserts it only there.

Step 3 holds only if every flit in a token slot is ejected at the latest at
the northbound position of its destination. The bound depends on each of these
provisions.

* Only the northbound eject queue keeps an entry for token flits. Token flits
  reach one northbound position at most once per cycle, and the agent port
  takes the kept entry before any other flit. The kept entry has room when it
  is free or when the port will take it in the next cycle, so a token flit
  arriving in every cycle always finds room. Agents must take every flit and
  return each credit within two cycles (agent rule 1), so that the agent port
  delivers one flit per cycle.
* Each SNP is answered with exactly one SRSP that carries its tag (agent rule
  4), and the bridge has at most one snoop per tag on the ring. The snoop
  table entry of an arriving snoop is then always free.
* The bridge never turns a REQ away. A REQ it cannot queue becomes an RSP
  ``RETRY`` in the same slot, and that RSP reaches its source before the slot
  comes back to any owner that could have put a token on the REQ, because REQs
  travel northbound and the RETRY returns southbound. An SRSP in a token slot
  must enter the bridge's SRSP queue on its first pass, which needs mesh rule 1
  and is not shown while REQs or the directory's own answers compete for the
  bridge's SRSP output (*Pequin-RMS specification*, section Reservation).

If both lanes kept an entry, token flits could reach the two lanes of one stop
in the same cycles while the port serves one of them, and a token flit would
pass its destination. The ``ring_reservation`` model finds this case at an
eject depth of 3 (run ``ring_kept_entry_per_lane``). With the kept entry on the
northbound lane alone, it holds the bound with up to ten starving stops and
both lanes of the destination. The testbench run ``test=reserve`` measured a
worst wait of 50 cycles at a count of 32 (bound 68), 42 at 24 (bound 60) and
36 at 18 (bound 54).

Eject queues
------------

Each lane has its own eject queue of ``EJECT_DEPTH`` entries. On the
southbound lane all entries form a FIFO, and a flit in a token slot is taken
like any other flit. On the northbound lane entries 0 to ``EJECT_DEPTH`` - 2
form a FIFO, and the last entry is kept for flits that ride in a token slot.

=======================================  ===============================
Flit arriving northbound                 Goes into
=======================================  ===============================
in a slot without token                  the FIFO, if it is not full
in a token slot, kept entry free         the kept entry
in a token slot, kept entry leaving      the kept entry
in a token slot, kept entry held         the FIFO, if it is not full
=======================================  ===============================

The queue offers the kept entry first and otherwise the FIFO head. Its room
flags are registers that account for the flit leaving in the same cycle, so a
flit can enter in the cycle after an entry has left. The kept entry also
counts as free when the agent port can send in the next cycle, because the
port then takes it in that cycle and the arriving token flit is written in its
place. The port reports this from its credit count and the
``agent_tx_credit`` pulse of the current cycle.

Agent port
----------

``agent_rx_valid`` and ``agent_rx_flit`` are registered on entry. In the next
cycle the flit enters a free inject queue entry with valid set, its source set
to the stop number and its reservation field cleared. The stop counts the
credits that the agent holds from the cycle of each ``agent_rx_credit`` pulse,
and ignores a flit that arrives while the agent holds none. After reset the stop grants 4 credits, one per cycle, and then one
credit for each entry that leaves the inject queue and for each SRSP that it
drops. Credits are granted only while ``cfg_ring_enable`` is high. An entry
that leaves in cycle *t* raises ``agent_rx_credit`` in cycle *t* + 1, so the
credit loop is 4 cycles long and 4 credits carry one flit per cycle.

The stop starts with 4 transmit credits after reset. Each ``agent_tx_credit``
pulse is registered and can be spent in the cycle after it arrives. When the
agent raises ``agent_tx_credit`` at the latest in the second cycle after the
one in which ``agent_tx_valid`` delivered the flit, the credit loop is 4 cycles
long and the port delivers one flit every cycle. The port takes a flit from the
kept entry of the northbound eject queue before any other flit, and otherwise
alternates between the lanes. A delivered flit has ``h[31]`` set and the
reservation field zero. A SNP is delivered with only this tile's bit set in its
target mask.

Snoop table
-----------

The snoop table has one entry per value of the SNP tag bits 2:0. An entry is
taken when a SNP is ejected and records tag bits 5:3. An SRSP from the agent
matches when the entry of its tag bits 2:0 is taken and holds its tag bits
5:3. A matching SRSP frees the entry and enters the inject queue. An SRSP that
matches no entry is dropped, its credit is returned, and ``stat_error`` pulses
for one cycle, two cycles after the ``agent_rx_valid`` of that SRSP. A SNP
whose entry is taken is not ejected and passes on.

Reset and enable
----------------

``rst_n``, ``stop_id``, ``cfg_ring_enable`` and ``cfg_reserve_count`` are
registered on entry, and every state register of the tile is reset
synchronously from the registered ``rst_n``. Reset empties both slots and
clears the valid bits of queues and table, the wait counters, tokens and
claims, and the credit counters. Entry storage is not reset. Flits in the tile
are lost, which is safe because the agents are reset by the same ``rst_n``.

``cfg_ring_enable`` only holds back receive credits. Flits already in the tile
are still inserted, ejected and delivered, so the ring drains while it is
disabled.

``scan_en`` is the test enable of every clock gate. ``test_mode`` and
``scan_in`` are not used in the RTL, and ``scan_out`` is tied low until the
chains are stitched after placement.

Scan chains
-----------

The tile has eight chains of 719 scan flops. Chain *i* enters at
``scan_in[i]`` and leaves at ``scan_out[i]``, whose pins sit side by side on
the east edge in the middle of the *i*-th eighth of the tile's height, counted
from the north. A buffer beside the first flop takes ``scan_in[i]`` and a
buffer beside the last drives ``scan_out[i]``. The scan flops have only an
inverted output, so a chain of 719 inverts.

The global placement stage stitches the chains once the flops are placed
(``flow/global_place.tcl`` with ``flow/scan_order.tcl``). It orders the flops
by clock group first and by location within each group. A clock group holds
the registers whose clock pin one clock gate drives, and the free registers
on ``clk`` form one more. The tile has 27 groups: the 26 clock gates of the
queue entries, the agent port's two flit registers and the snoop table
entries, and the free registers.

============================  ======  ================================
Groups                        Flops   Spread
============================  ======  ================================
eject queue entries (12)      280     the whole tile
inject queue entries (4)      279     the whole tile
agent port, transmit          280     west two thirds
agent port, receive           276     west edge
snoop table entries (8)       3       beside the east edge
free registers                696     the whole tile
============================  ======  ================================

Each chain first takes whole groups, largest first, while they fit. The
flops of the groups that fit whole nowhere are then dealt out by location,
north to south, so that each chain takes the parts of them that lie beside
its own pins. A chain walks its groups and parts one after another. Each is
a closed tour in strips, so the walk through a group ends next to where it
began and the hop to the next group is short, and the chain starts and ends
beside its pins.

A scan path runs straight from one flop's output to the next flop's scan
input, so its hold slack is little more than the flop's clock to output delay
less the difference of the two clock arrivals. A gated register's clock
comes from its gate's branch of the tree and arrives at another time than a
free register's. Within one group the clocks arrive nearly together, so few
scan inputs need a delay cell. The stitching by location alone, which hopped
between groups at 86% of the scan paths, left 4,115 scan inputs within the
6 ps hold margin at FF ahead of the repair, against 66 with the chains by
group (run record ring_tile_scan_order.rst). The scan wires are longer,
3.2 um a hop on average against 0.95 um.

Repair margins
--------------

Each repair asks for more slack than sign-off needs, because every later step
moves the timing. The margins are set from how far each step moved the worst
slack in the tile's own runs, and they are the same in the top's stages before
routing.

=====================  ==============  ==============  =============================================
Stage                  Setup margin    Hold margin     Covers
=====================  ==============  ==============  =============================================
clock tree             15 ps           6 ps            hold inside a tile in flat timing across
                                                       the levels, which reads 4 to 6 ps worse
                                                       than the tile alone
global route           35 ps           10 ps           legalization, detailed routing and the
                                                       extracted wires, which read slower than
                                                       the global route's estimate
final                  5 ps            -               setup swaps to a faster threshold flavour
                                                       only, on the extracted wires
=====================  ==============  ==============  =============================================

In the tile build of flow commit 1ebd1bd, the one signed off with the record,
the worst slack moved as follows (each stage's summary report, and sign-off):

==========================================  ==============  ==============
Point                                       Setup, SS       Hold, FF
==========================================  ==============  ==============
clock tree, before repair                   -189.5 ps       -36.1 ps
clock tree, after repair                    +15.1 ps        +6.0 ps
global route, before repair                 -11.6 ps        -12.7 ps
global route, after repair                  +13.8 ps        +9.7 ps
final, extracted wires                      +5.4 ps         +6.6 ps
sign-off                                    +3.5 ps         +6.6 ps
==========================================  ==============  ==============

The global route's estimate moves the worst setup slack by about 27 ps and
hold by about 19 ps after the tree stage, so the tree stage's margins only
keep the repair at global route small. From global route to sign-off, setup
lost 10.3 ps and hold 3.1 ps. The hold margin of 10 ps covers that loss and
keeps the 6 ps that flat timing needs. The setup margin of 35 ps is more than
the loss, but the repair at global route stops short of it at 13.8 ps on the
ring hop, which sizing and buffering cannot shorten further, so the signed-off
tile keeps +3.5 ps of setup rather than the margin.

The tree stage and the global route repair hold with the test controls
released, so that the scan paths are repaired too. The kit's delay cells
(``HB*xp67``) are freed for these repairs only. A delay cell ahead of a ring
input's fork would also delay the slot decision, so the ring inputs' nets are
kept from the repair. After each repair, a delay cell right behind a ring
input's port buffer that leaves less than the stage's setup margin is taken
out, the port buffer's output is kept, and the repair runs again, which puts
the delay on the branches behind that buffer.

Pipeline
--------

A hop is one cycle. The slot register of one stop drives the ring input of the
next, and the receiving stop decodes the header, makes the decision and steers
the 288-bit insert mux in the same cycle.

==============  ===========  =================================================
Path            Latency      Registers passed
==============  ===========  =================================================
agent to ring   3 cycles     receive register, inject queue entry, slot
                             register (``agent_rx_valid`` in cycle *t*, flit on
                             the ring output in cycle *t* + 3)
ring to ring    1 cycle      slot register of the next stop
ring to agent   2 cycles     eject queue entry, transmit register (ejected in
                             cycle *v*, ``agent_tx_valid`` in cycle *v* + 2)
==============  ===========  =================================================

The decision uses only the arriving header and registered state: the stop
number, the head valid flag and token request of each lane, the room flags of
each eject queue and the snoop table valid bits. The head flit of each lane is
selected by registered valid, lane and age bits well before the ring input
arrives. The 256 data bits choose between the arriving flit and the head by a
single signal (the flit stays), which fans out a few gate levels after the
decision. The late results (eject, insert, token placed, claim taken) only
pick among next values that the queues, counters and credit logic have
already prepared.

Slot check at the bridge
------------------------

The bridge builds its arrival and departure positions from ``rms_slot``, and
may use ``rms_reserve`` for its departure lane. Inputs marked registered must
come straight from registers or through a gate or two from them.

=============================================  ===================================
Parameter or port                              Use
=============================================  ===================================
``LANE``                                       0 southbound, 1 northbound
``RETRY``                                      1 turns a REQ for this stop that
                                               cannot be ejected into an RSP
                                               ``RETRY`` to its source (source 8,
                                               tag, data and reservation kept)
``stop[3:0]``                                  Stop number, 8 at the bridge
``room_normal[3:0]``, ``room_token[3:0]``      Registered eject room by class, for
                                               a flit without and with a token
``room_allocate``                              From registers, a READ or EVICT may
                                               be ejected (tiles tie it high, the
                                               bridge gives the AND of two flags)
``snoop_free[7:0]``                            Registered, snoop entry free by tag
``head_valid``, ``head_flit[287:0]``           Registered insert candidate, whose
                                               valid bit and reservation field
                                               are replaced on insertion
``want_token``                                 Token request from ``rms_reserve``
``eject``, ``eject_token``                     Write ``ring_in`` into the eject
                                               queue of its class, in a token slot
``insert``, ``token_placed``, ``claim_taken``  Head taken, token written, own
                                               claim used or cleared
``ring_in[287:0]``, ``ring_out[287:0]``        Arriving slot and slot register
=============================================  ===================================
