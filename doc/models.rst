Protocol models
===============

Three Murphi models check the snoop protocol, the directory pipeline and the
ring reservation. Each is as small as it can be while requests still collide,
and each limits its environment to a few operations per run, so every run ends
and a run that stops short of completion is reported as a deadlock. A boolean
constant at the top of a model selects each rule that a counterexample changed,
so you can run the rule as first written beside the rule as decided.

You run all three with ``make model``, which also runs the ring model with the
bridge as the destination at full size. Each verifier is generated with rumur
into ``build/model/``, compiled with ``cc -O2 -mcx16`` and run on two threads
with a limit of 300 s, and the target fails when a model finds an error or
runs out of time. ``make model-counterexamples`` reruns every line of
``model/counterexamples.list`` on one thread, so that each trace is the
shortest one, and writes the traces to ``build/model/counterexamples/``. A run
that is listed to fail passes only with an error trace, and a cover that is
never hit does not count as one.

==================  =====================================================  ==========  ======
Model               Size                                                   States      Time
==================  =====================================================  ==========  ======
snoop_protocol      2 stops, 1 set of 1 way, 2 regions, 2 tracker          1,700,251   34 s
                    entries, lookup and direct queues of 2, 5 agent
                    operations and 2 snoops per run
directory_pipeline  2 stops, 1 set of 2 ways, 3 regions, 2 tracker         5,693,674   155 s
                    entries, lookup and direct queues of 2, replay queue
                    of 2, 3 REQs, 3 snoops and one single-bit error per
                    run
pipeline_progress   1 stop, 1 set of 1 way, 2 regions, 4 tracker           4,025,915   193 s
                    entries, replay queue of 4, 2 REQs, 5 snoops and
                    one single-bit error per run, replay streak check
pipeline_ends       2 stops, 1 set of 1 way, 2 regions, 2 tracker          500,569     61 s
                    entries, replay queue of 2, 2 REQs, 4 snoops and
                    one single-bit error per run, streak and end checks
ring_reservation    6 slot positions, both lanes of the destination, 4     62,846      1 s
                    starving stops, counts 6 to 8, eject queue depths
                    2 to 6
ring_bridge         18 slot positions, the bridge as the destination, 17   4,002       1 s
                    starving stops, counts 18 to 20, SRSP credits back
                    within one cycle
==================  =====================================================  ==========  ======

Snoop protocol
--------------

The message model holds two stops that keep the agent rules of *Pequin-RMS
interface*, the bridge's two REQ queues with the retry on arrival, the
directory entry, the tracker with its reservations, allocation with
back-invalidation, and the mesh as the home of every line. Ring messages arrive
in any order. A ``READ`` or ``EVICT`` is queued for the directory in the lookup
queue and a ``WRITE`` for the mesh in the direct queue, and every REQ needs
direct queue room. The direct queue holds its two shared entries, since the
model has no tokens, and in the main run no REQ ever finds it full. A lookup
with its write and tracker decision is one step here, and the pipeline model
checks their timing. The home answers ``WRITE`` and ``EVICT`` at once, answers
a ``READ`` only while no snoop of its region is open, and lets one stop at a
time make a line dirty. Any message that its receiver does not expect stops the
run, for example a second RSP on a tag, ``DATA`` for an ``EVICT``, or an SRSP
from a stop that was not snooped.

* Ownership: every stop that caches a region, or will keep the data of a
  ``READ`` that has passed the directory, is in the entry's presence vector,
  so no snoop misses it.
* Data: when the mesh receives ``NOT_PRESENT`` or ``COMPLETE``, every dirty
  line of the region has reached it, as a ``DIRTY`` answer or a ``WRITE``.
* Order: every RSP and SRSP matches one outstanding REQ or SNP by tag.
* Deadlock: every run ends with no REQ, snoop or back-invalidation open.

It leaves out ``READ_NC``, the filter disable, ECC, BIST, more than one line
per region, and the ring's flow control, so every flit arrives in the end.

Directory pipeline
------------------

The cycle model steps M1, M2 and M3 once per clock with the words of one set,
the tracker, the pipeline write, the replay queue, the bridge's lookup queue (a
``READ`` or ``EVICT`` at its head goes to M1), its direct queue (one ``WRITE``
a cycle goes to the mesh) and the snoop input. M1 takes a write first, then the
oldest replay that may go, then a REQ or a snoop, and a victim is chosen freely
among the ways in use. A stop answers a SNP at any time after its own ``WRITE``
of the region has returned. A single-bit error is a flag on a word whose fields
hold the corrected value. The rules are those of section *Holds and replays* of
*Pequin-RMS directory*. A lookup is held at M1 while M2 or M3 holds a REQ or a
scrub replay of the set. A REQ may follow a snoop and is retried at M3 when
that snoop's hit holds its region, and a tracker write waits while M2 or M3
holds a REQ or a scrub replay.

A snoop is compared in M2 with the tracker, the snoop in M3 and the snoops in
the replay queue, and what the snoop in M3 did counts in the next cycle, as in
the RTL. A held snoop goes to the replay queue. It waits for the tracker entry
that holds its region, and its wait ends in the cycle after the cycle in which
the entry is freed, because the freed vector is a register. A replay keeps its
queue entry and its age while it is in M2 and M3. The queue is kept in order
of age rather than as the RTL's table of pairs, which holds the same order.

* No write lost: a stop whose ``READ`` went to the mesh stays in the presence
  vector until it answers an invalidating snoop, and one way holds a region.
* A snoop at M3 never misses such a stop, and a scrub never changes an entry.
* Order: a snoop is looked up only while no tracker entry holds its region and
  no older snoop of its region waits in the replay queue.
* An allocation always finds its tracker entry, and every run ends. In the
  ``pipeline_progress`` and ``pipeline_ends`` runs, M1 also takes replays in at
  most 6 cycles running, and ``pipeline_ends`` checks that every run can still
  end from every state, which finds a livelock that a deadlock check misses.

It leaves out double-bit errors, the filter disable, output queue room, a
second set, and the second replay that the RTL makes after a scrub. The direct
queue never waits for its turn with the directory's own mesh REQs, because that
turn only delays a ``WRITE``, and the mesh answers at any time. A lookup
reserves a tracker entry by count at M1 and takes its number at M3, where the
RTL takes the number at M1. The main run takes 3 REQs so that it ends within
five minutes, and ``pipeline_write_under_read``, which needs 4, sets them.

Ring reservation
----------------

The ring model has one loop of 6 slot positions. The hot destination ejects at
two of them, its northbound position at position 0 and its southbound one at
position 3, and the other four positions hold stops that always have a flit
for it. The ring of 18 positions is scaled to 6, so a round trip is 6 cycles,
the bound of the count plus 36 cycles becomes the count plus 12, and the count
of at least 18 that the bound is claimed for becomes at least 6. Tokens,
claims, the kept entry of the northbound eject queue and its room when the
port takes it follow section *Reservation* of *Pequin-RMS specification*. A
flit in a token slot that reaches the southbound position is ejected there
when the FIFO has room and passes on otherwise. The agent port sends a flit in
every cycle in which one waits, because agents return each credit within two
cycles, and it takes the kept entry first and otherwise either lane, which
covers its alternation. It checks that every head waits at most the count plus
two round trips, and that every token flit is ejected at the latest at the
northbound position of its destination, which the derivation of the bound
needs. With a tile as the destination it leaves out the bridge, other
destinations, stops that pause and the destination's own inserts. Larger loops
run from ``model/counterexamples.list`` on one thread.

==========================  ============================  ==========  ======
Run                         Size                          States      Time
==========================  ============================  ==========  ======
``ring_token_lane_eight``   8 positions, 6 stops          166,235     2 s
``ring_token_lane_ten``     10 positions, 8 stops         689,970     13 s
``ring_token_lane_twelve``  12 positions, 10 stops        2,959,489   72 s
==========================  ============================  ==========  ======

The full ring has 16 starving lanes and the bridge, which the model cannot
reach within five minutes with a tile as the destination. A loop of 14
positions with 12 stops passes in 287 s on one thread (8,601,028 states), too
close to the limit for the list. The claim for a tile at full size therefore
still rests on the argument that the rule does not depend on the number of
stops, because token flits reach one northbound position at most once per cycle
however many owners there are, and the port empties the kept entry in every
cycle.

Bridge as destination
~~~~~~~~~~~~~~~~~~~~~

With ``BRIDGE_DESTINATION`` set, position 0 is the bridge's arrival position
and every other position holds a stop that always has an SRSP for the bridge.
Each SRSP is ``CLEAN`` or ``DIRTY``, chosen when it is ejected, since nothing
before that depends on it. The SRSP queue has two shared entries and the kept
entry, and its room flags are those of the state at the start of the cycle,
as the registered flags of the RTL are. The directory takes a ``CLEAN`` answer
at once and a ``DIRTY`` one when its output register is free or sent in that
cycle. The mesh port sends the register while it holds a credit. The adapter
returns each credit, one per cycle, in a cycle of its choice up to
``MESH_CREDIT_DELAY`` cycles after the one in which the answer reached it, and
the pulse reaches the count two cycles later, as in the mesh port. With
``REQ_TURNS`` a REQ may take the mesh port whenever the last flit sent was an
SRSP, which is the port's alternation. The checks are those of the tile runs,
the bound on every head and every token flit ejected on its first pass.

These choices are few, so the model runs at the full 18 positions. It leaves
out REQs at the arrival position, which are queued or retried in their own
slot, the departure position's own flits, ``NOT_PRESENT`` and ``COMPLETE`` in
the output register and the credits they use, stops that pause, and the limit
of one ``DIRTY`` answer per tracker entry. The stop next to the arrival
position stands for the departure, whose tokens ride the same slots.

================================  ============================================  ==========  ======
Run                               Size and rule                                 States      Time
================================  ============================================  ==========  ======
``ring_bridge_six``               6 positions, credits within one cycle         1,410       1 s
``ring_bridge_twelve``            12 positions, credits within one cycle        2,706       1 s
``ring_bridge``                   18 positions, credits within one cycle        4,002       1 s
``ring_bridge_short_counts``      18 positions, counts 0 to 17                  17,244      2 s
``ring_bridge_no_kept_entry``     18 positions, three shared entries            4,002       1 s
================================  ============================================  ==========  ======

Every run passes. The bridge needs no kept entry while its queue drains one
answer per cycle, because at most one SRSP arrives in a cycle.

Counterexamples
---------------

Each counterexample below is a run of ``model/counterexamples.list`` and a
case for the testbench. The bridge's slow mesh and REQ turns are the
exceptions, because no testbench run reproduces them.

.. csv-table::
   :header: "Run", "Rule as first written", "Failing case", "Decision"
   :widths: 16, 16, 42, 26

   "``snoop_answer_waits_for_read``", "Agent rule 5 waits for every REQ", "Stop 1's READ of A reaches the mesh, the mesh opens a snoop of A and holds the READ behind it, and the snoop hits stop 1, which waits for that READ. Deadlock in 8 steps.", "Agent rule 5 waits for WRITEs only and drops the data of READs outstanding at an invalidating answer."
   "``snoop_write_back_waits_for_read``", "Agent rule 2 with rule 6", "Stop 1 holds A dirty and has a READ of A at the mesh. Stop 0's READ of B evicts A, stop 1 may not send its write-back, and the mesh's snoop of A waits behind the back-invalidation.", "A write-back for a back-invalidation may go beside an outstanding READ."
   "``snoop_held_read_blocks_write_back``, ``pipeline_read_held_in_m1``", "M1 holds a REQ whose region the tracker holds, and the bridge keeps every REQ in one FIFO", "A snoop of A hits stop 1, stop 0's READ of A waits at the head of the bridge REQ queue, and stop 1's write-back behind it never reaches the mesh.", "The REQ is answered ``RETRY``, and the bridge queues ``WRITE`` apart from lookups. Each alone removes the deadlock."
   "``snoop_victim_held_by_snoop``, ``pipeline_victim_held``", "Any way may be the victim", "A READ of B evicts A while a ``SNOOP_INVALIDATE`` of A is open. The back-invalidation writes B, then the snoop's completion clears the way that now holds B.", "A READ whose victim the tracker holds is retried."
   "``pipeline_no_set_interlock``", "None (R1)", "A READ of A and a snoop of A read the set in consecutive cycles. The READ's write makes stop 1 present, and the snoop still answers ``NOT_PRESENT``.", "Set interlock (R1)."
   "``pipeline_same_region_snoops``", "Snoops of one set every cycle", "Two snoops of A leave M1 in consecutive cycles and both hit, so the second is looked up while the first's entry holds A.", "A lookup behind a snoop that opens an entry for its region is held."
   "``pipeline_scrub_from_first_read``", "Scrub from the lookup's read (R5)", "A READ reads a word with a single-bit error, the tracker's invalidation of that word lands while the READ is in M3, and the READ's scrub writes the old word back.", "Replay, and the write rule below."
   "``pipeline_write_under_replay``, ``pipeline_write_under_read``", "Writes go first at any time", "A tracker write lands while a replay or a READ is in M2 or M3. The replay scrubs the old word back, or the READ back-invalidates a way already free, and a second READ that fills that way and the back-invalidation overwrite each other.", "A tracker write waits while M2 or M3 holds a REQ or a replay."
   "``pipeline_replay_skips_tracker``", "A replay keeps its first check", "A snoop of A opens an entry, a second snoop of A reads a single-bit error and replays, and the replay is looked up while the first entry holds A.", "A replay is checked against the tracker like any lookup."
   "``pipeline_no_reservation``", "No reservation at accept (R6)", "With one tracker entry and two ways, a snoop takes the entry after a READ was accepted, and the READ's back-invalidation finds none.", "Reserve at accept (R6)."
   "``pipeline_snoop_waits_in_m1``", "Snoops wait in M1", "Two accepted READs hold both entries, and a snoop waiting in M1 for an entry keeps them out. Deadlock in 5 steps.", "A snoop waits outside M1."
   "``pipeline_replays_hold_one_another``", "A snoop in M3 that hit holds the one behind it, lowest replay first, no order among waiting snoops", "Stop 0 holds A and a snoop of A opens an entry. Four more snoops of A follow, and three of them, each held behind the one before it in M3, are replayed in turn in every cycle, so no REQ reaches M1 (23 steps, checked as 6 replays running).", "Only an entry that holds the region holds a snoop."
   "``pipeline_snoop_passes_waiting``", "A new snoop checks only the tracker", "A snoop of A waits for the entry of the snoop before it. That entry is freed, and a third snoop of A reaches M2 before the waiting one is woken, finds A free and is looked up first.", "A new snoop follows every snoop of its region in the replay queue."
   "``pipeline_replay_lowest_first``", "Any ready replay goes first", "Two snoops of A wait for one entry. When it is freed, the younger is replayed first and looked up ahead of the older.", "The oldest replay goes, after every older snoop of its region."
   "``ring_kept_entry_per_lane``, ``ring_kept_entry_per_lane_seven``", "A kept entry on each lane", "At depth 3 and count 6, token flits reach both lanes of the destination in consecutive cycles. The port takes the southbound kept entry while the northbound kept entry and FIFO are full, and the next token flit passes its destination.", "Only the northbound lane keeps an entry."
   "``ring_count_below_round_trip``", "Counts below 18", "With a kept entry on each lane, counts 0 to 3 of the small ring break the bound.", "The bound is claimed for counts of at least 18. The token lane rule holds it at counts 0 to 3 of the small ring too (``ring_token_lane_six_short_counts``)."
   "``ring_no_room_ahead``, ``ring_room_ahead_on_both_lanes``", "Kept entry room from its state alone", "A token flit fills the kept entry while the port serves the other lane, and the next one, a cycle later, finds the FIFO full.", "The kept entry has room when the port takes it in the next cycle."
   "``ring_no_kept_entry``, ``ring_slow_agent``", "R4 as first written", "No kept entry, or a port that sends only every second cycle, breaks the bound.", "Kept entry and agent rule 1 (R4)."
   "``ring_bridge_held_credits``", "Mesh rule 1 with no figure (T1)", "With three stops and credits returned up to 8 cycles after the answer, DIRTY answers hold the SRSP queue and a token flit passes the bridge.", "Mesh rule 1 returns each SRSP credit in the cycle after the answer."
   "``ring_bridge_slow_mesh``", "Credits two cycles after the answer", "With six stops the 4 credits carry 0.8 answers per cycle, and a token flit passes the bridge.", "As above, with no slack."
   "``ring_bridge_req_turns``, ``ring_bridge_req_turns_full``", "The mesh port alternates REQs with SRSPs, as built", "A DIRTY answer at the head waits for a REQ turn, two answers fill the shared entries, a DIRTY token flit in the kept entry waits for the next turn, and the token flit after it passes the bridge, with three stops and at full size.", "None in the RTL. Open, see the specification, section Reservation."

Decisions
---------

The agent rules changed in *Pequin-RMS interface*: rule 5 no longer waits for
``READ`` or ``EVICT``, and rule 2 lets the write-backs of rule 6 go beside a
``READ``. Both homes pass with the new rules. With a home that answers every
``READ`` at once the first rules pass too (``snoop_free_home_first_rules``), but
no home can do that when it needs the dirty line of another stop on this die.

Because the bridge queues ``WRITE`` apart from lookups, a READ that waits at
the lookup queue head for its held region no longer keeps a write-back from the
mesh, and ``snoop_held_read_split_queue`` and
``pipeline_held_read_split_queue`` pass without the retry. The retry stays,
because such a READ would still stop every later ``READ`` and ``EVICT`` until
its region is free.

The directory rules above all appear in *Pequin-RMS directory*. The RTL also
retries a second allocation in a set, which the model does without, and sends a
snoop behind a same-region snoop hit to its replay queue instead of M1.

The ring first had a kept entry on each lane. Token flits can then reach both
lanes of one stop in every cycle, while the agent port takes one flit per
cycle, so no depth from 2 to 6 kept every token flit from passing. With the
kept entry on the northbound lane alone, token flits reach it at most once per
cycle, and the port takes it in the next cycle. The kept entry is then free
for every token flit, whatever the number of stops, and the bound holds in
every run from 6 to 12 positions. On the full ring ``test=reserve`` asserts it
and measured a worst wait of 50 cycles at count 32 (bound 68) and 36 at count
18 (bound 54).

Mesh rule 1 first asked only for SRSP credits within a bounded time. It now
names the cycle after the answer, because the bridge's SRSP queue takes a
token flit on its first pass only while it drains one answer per cycle, and
credits one cycle later already break the bound. With that rule the bridge
holds the bound at full size as long as nothing else wants its SRSP output.
The mesh port still gives REQs every other turn, and the directory
still turns its output register among its three kinds of answer, so the bound
is not shown for a token that rides an SRSP while those compete. No testbench
run reproduces that case.
