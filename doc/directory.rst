Pequin-RMS directory
====================

The directory is the bridge's snoop filter. It records, for each 1 KB region
cached on this die, which of the eight cluster stops may hold it, so that a
cross-die snoop that misses is answered at once and a hit goes only to the
stops that hold the region. It holds 256 sets of eight ways, one single-port
SRAM per way, so a set is read from all eight ways in one access and a write
takes the cycle of a lookup.

========================  =============================================================
Module                    Contents
========================  =============================================================
``rms_directory``         lookup and write pipeline, replay queue, output queues,
                          initialisation, error injection
``rms_sram_256x64``       one way, a wrapper of ``fakeram_256x64``, eight instances
``rms_secded_encode``     SECDED (64,57) check bits
``rms_secded_decode``     single and double error flags and the corrected data
``rms_snoop_tracker``     8 entries: region, target mask, answered mask, mesh tag, kind
``rms_allocator``         way choice, parked reads of back-invalidations, retries
``rms_mbist``             March C- on all eight ways in parallel
========================  =============================================================

Entry format
------------

A set index is address bits 17:10 and a tag is address bits 51:18. An entry is
in use when its state is not invalid and its presence vector is not zero. The
directory writes only the invalid and shared states, and it reads owned and
evicting as in use. An invalid entry is the all-zero word.

=======  =========  ==========================================================
Bits     Field      Contents
=======  =========  ==========================================================
63:57    check      SECDED check bits over bits 56:0
56:23    tag        address bits 51:18
22:21    state      0 invalid, 1 shared, 2 owned, 3 evicting
20:13    presence   bit *i* for tile *i*
12:0     reserved   written zero
=======  =========  ==========================================================

The code is a Hamming code over positions 1 to 63, with the data bits 56:0 in
order on the positions that are not powers of two. Check bit *j* (bit 57 +
*j*) is the parity of the data bits whose position has bit *j* set, and bit 63
makes the parity of the whole word even.

Pipeline
--------

=====  =======================================================================
Stage  Work
=====  =======================================================================
M1     choose one operation, writes first, check the set holds and the room
       in the tracker and the output queues, drive the SRAM address
M2     SRAM read, tag compare in all ways, hit select, syndrome of each way,
       region check against the tracker, victim word select, registered
M3     classify each way's syndrome, decide, answer to the ring, the mesh or
       the tracker, load the pipeline write
M4     bridge inject queue (the SNP of a cross-die hit reaches it from M3)
M5     southbound departure slot
=====  =======================================================================

M1 takes, in order, the pipeline write loaded by M3 in the cycle before, a
write of the tracker, the oldest replay that may go, and then new snoops and
reads in turn.
So a REQ's presence write is made in the cycle after its M3. A snoop that
meets no other operation leaves M1 in the cycle after the mesh receive
register, and its SNP is offered to the bridge in M3. It reaches the departure
slot 4 cycles after the receive register, inside the required six (*Top
level*, section Snoop path). Only that SNP bypasses the ring output
queue, and a retry or a back-invalidation leaves a cycle later. The queue's
tail entry is written for every operation in M3, pushed or not, so that its
clock gate enables wait for registers alone and not for the late M3 decision.

With ``cfg_filter_enable`` low, an operation passes M1 to M3 without an SRAM
access. A snoop goes to all eight stops without waiting for an earlier snoop
of its region, its tracker entry collecting the answers, and a READ or EVICT
goes to the mesh.

Outcomes
--------

=================  =============================================  ====================
Operation          Case                                           Result at M3
=================  =============================================  ====================
snoop              miss                                           ``NOT_PRESENT``
snoop              hit                                            SNP to the presence
                                                                  vector, new entry
snoop              double-bit error in the set                    SNP to all stops,
                                                                  new entry
``READ``           hit                                            presence bit set,
                                                                  REQ to the mesh
``READ``           double-bit error in the set, no clean hit      REQ to the mesh
``READ``           miss, an invalid way, no allocation in flight  new entry, REQ to
                   in the set                                     the mesh
``READ``           miss, all ways in use, victim free             ``BACK_INVALIDATE``,
                                                                  REQ parked
``READ``           any other miss                                 ``RETRY``
``EVICT``          hit                                            presence bit
                                                                  cleared, REQ to the
                                                                  mesh
``EVICT``          miss                                           REQ to the mesh
either REQ         region held by the tracker or by a snoop just  ``RETRY``
                   ahead that opens an entry
=================  =============================================  ====================

A snoop hit takes a tracker entry whose index is the SNP's tag. Each stop's
``DIRTY`` answer is forwarded to the mesh with the mesh tag and the stop as
source. When every target has answered, ``COMPLETE`` follows, and for
``SNOOP_INVALIDATE`` the entry is first written invalid, unless the hit came
only from a way with a double-bit error. ``NOT_PRESENT`` and ``COMPLETE`` carry
source 8, destination 8 and zero data. An EVICT that clears the last presence
bit writes the entry invalid. A REQ to the mesh carries data bits 255:52 as
zero, and a RETRY from the directory carries the request's address in data
bits 51:0 and zero above.

Holds and replays
-----------------

The pipeline reads a set in M2 and writes it in the cycle after M3, so these
rules keep each read after every earlier write of its set.

* A lookup waits at M1 while M2 or M3 holds a REQ or a scrub of its set,
  because those write the set. Snoops do not write in M3, so snoops of one set
  leave M1 one per cycle.
* While a tracker write waits, every lookup waits at M1. The tracker write
  itself waits until M2 and M3 hold no REQ or scrub, which is at most two
  cycles.
* In M2 each lookup is compared with every tracker entry that holds a region,
  and with the snoop in M3 when that snoop opens an entry for the same region.
  A snoop whose region is held goes to the replay queue and waits there until
  that entry is freed. A READ or EVICT is answered ``RETRY``.
* A snoop in M3 that goes back to the replay queue holds no entry, so only a
  new snoop of its region is held behind it. A new snoop is also held behind
  every snoop of its region in the replay queue. Snoops of one region are
  therefore looked up in their order on ``mesh_rx_flit``, each after the
  ``COMPLETE`` of the one before when that one hit.
* A lookup leaves M1 only with room for every result it may give: one entry
  in the ring output queue (4 entries), the ``NOT_PRESENT`` queue (8) or the
  mesh REQ queue (4), and, for a snoop, one in the replay queue (4). A read
  that finds no replay room goes on, and is retried if it needs a replay.

M1 takes the oldest replay that waits for no tracker entry, has no older snoop
of its region in the queue, and whose set no REQ or scrub in M2 or M3 will
write. A replay keeps its queue entry, and so its age, while it is in M2 and
M3, and returns to it when it is held again. A waiting replay is offered to M1
only after its entry is freed, so while snoops wait for a region every other
operation goes on. What the snoop in M3 did is read from registers in the next
cycle, when the lookup behind it is in M3, which keeps these compares off the
late decisions of M3.

Tracker
-------

Each entry holds the region (42 bits), the target and answered masks, the
mesh tag, the kind (cross-die snoop or back-invalidation), a write flag and the
way to write. Its storage is clock-gated through ``rms_clock_gate``.

==========  ===============================================================
State       Meaning
==========  ===============================================================
free        available
taken       a lookup between M1 and M3 owns it
active      waiting for one SRSP from each target
write       all answered, the write of the entry waits for M1
complete    ``COMPLETE`` waits for the mesh SRSP output
==========  ===============================================================

An entry is taken when a lookup leaves M1 and released at M3 if unused. The
bridge accepts a READ or EVICT only while ``req_accept_ok`` is high, and it
raises ``req_accept`` in that same cycle, which reserves an entry for the read.
While ``req_accept_ok`` is high, one free unreserved entry is kept for the next
accept, and snoops may take only the others. An SRSP counts when its tag names
an active entry that still expects its source stop, and is dropped otherwise.

Allocation and back-invalidation
--------------------------------

A READ that misses takes the lowest invalid way. When all eight ways are in
use, the way under a round-robin pointer is the victim. One pointer serves
every set. ``rst`` sets it to way 0 and BIST leaves it. It moves on one way at
each back-invalidation and at each READ miss in a full set that is retried.
When a tracker entry or the snoop in M3 holds the victim, the read is retried.
The victim's stops get a ``BACK_INVALIDATE`` for its region base
address with its presence vector as mask, and the READ is parked in one of two
allocator slots. When all of them have answered, the new entry is written into
the victim's way, and the READ goes to the mesh from the next cycle on. Until
then the tracker holds the victim's region. A second READ that misses in a set
with an allocation in flight is retried rather than held, because a held read
would block the bridge's lookup queue, and every READ and EVICT behind it,
until the back-invalidated stops have written back and answered. Those
write-backs pass the bridge in its direct queue, so no lookup delays them. A
READ that needs a back-invalidation while both slots are busy is retried as
well.

Errors
------

Every lookup checks all eight words, computing syndromes in M2.

* A single-bit error replays the lookup with a scrub flag for the lowest
  failing way. The replay reads the set again, corrects that way's word from
  its own read, writes it in the cycle after M3, and replays once more without
  the flag. ``ecc_corrected`` pulses when the scrub is written.
* An operation scrubs once. If a single-bit error is still seen after its own
  scrub, as with a stuck bit, a snoop treats the word as uncorrectable and a
  READ or EVICT is retried, so that no lookup replays forever.
* A double-bit error is treated as a hit with every presence bit set. A way
  that shows one is never written or allocated again until the next
  initialisation. The error therefore stays, and every later snoop of the set
  goes to all stops. Every lookup that acts on it pulses
  ``ecc_uncorrectable``.

``ecc_set`` and ``ecc_way`` give the place of the last error reported. A pulse
on ``cfg_inject_single`` or ``cfg_inject_double`` flips word bit 0, or bits 0
and 1, in the next write of the pipeline or the tracker, and ``inject_armed``
shows it armed until then. Initialisation and BIST writes are never altered.

BIST and initialisation
-----------------------

After ``rst`` and after every BIST run the directory writes all 256 sets
invalid, all eight ways at once, which takes 256 cycles, and then raises
``init_done``. No operation is taken and ``req_accept_ok`` stays low until
then. A pulse on ``bist_start`` runs March C- on all eight ways in parallel:
w0 ascending, r0 w1 ascending, r1 w0 ascending, r0 w1 descending, r1 w0
descending, r0. It takes 2,560 cycles. Each word read is compared with all
zeros or all ones in the next cycle, ``bist_fail_ways`` collects the failing
ways, and ``bist_pass`` and a ``bist_done`` pulse follow. The register side
starts BIST only when ``tracker_empty`` is high, which also requires an empty
replay queue, empty allocator slots and no operation in M2 or M3. While
``scan_en`` is high, no way is enabled.

Review cases
------------

The cases E1, E4 and E6 of *Pequin-RMS design review* are handled as follows.

* E1: a READ whose region a snoop holds is answered ``RETRY`` from M3 and gives
  its tracker entry back, so the stop can answer the snoop.
* E4: a way with a double-bit error is never written, never chosen as a fill
  way or victim, and never scrubbed, so the error and the snoops of its set to
  all stops last until the next initialisation.
* E6: snoops of one set are held or replayed only behind a REQ or scrub of
  that set, behind a snoop of the same region that opened an entry, or, for a
  new snoop, behind an older snoop of its region that has not been looked up,
  so a run of snoops to one set is filtered at one per cycle.

Size and timing
---------------

The figures come from a Yosys synthesis of ``rms_directory`` alone with the
ASAP7 RVT libraries at SS and the SRAMs as black boxes, and an OpenROAD timing
run before placement with ideal clocks and wires. The SRAM model is
typical-only, so the timing figures are estimates.

========================================  ===============================
Figure                                    Value
========================================  ===============================
cells, without the SRAMs                  about 13,800
flops, clock gates                        2,424, 31
M1, register to SRAM address              about 0 ps of slack
M2, SRAM read data to register            about 80 ps of slack
M3, register to the SNP for the bridge    arrives at about 580 ps
========================================  ===============================

Watch the SRAM address path of M1 at placement, because its wires to eight
macros come on top of this estimate.
