Pequin-RMS verification
=======================

The self-checking testbench ``pequin_rms_tb`` drives all nine ports of
``pequin_rms`` and checks what leaves them against a reference model written
from *Pequin-RMS interface* and the specification's chapters, never from the
RTL. Each of its fourteen runs ends with ``BENCH PASS`` or ``BENCH FAIL``.

Structure
---------

====================  ===============================================================
File                  Contents
====================  ===============================================================
``rms_tb_pkg.sv``     flit fields, opcodes, register offsets
``rms_tb_agents.sv``  the eight cluster agents, which keep the agent rules
``rms_tb_mesh.sv``    the die-to-die adapter, which keeps the mesh rules
``rms_tb_axi.sv``     AXI4-Lite master with a queue of accesses, a reset, and a
                      write and read offered together
``rms_ref_model.sv``  reference model of fabric and directory, used as the scoreboard
``pequin_rms_tb.sv``  clock, resets, the design as ``dut``, the runs, watchdog, figures
``run_bench.sh``      builds into ``build/tb`` and runs all tests or the ones you name
====================  ===============================================================

The models run on the falling edge of ``clk`` (the AXI4-Lite master on that of
``axi_aclk``) and act like partners with registered ports. The agents keep the
agent rules exactly, the mesh model keeps the mesh rules with one snoop per
region (except in the phases of ``same_set``, ``evict_race`` and
``tracker_full`` that snoop a region again while earlier snoops of it wait),
and all of them are reset by ``rst_n`` and put noise on the inputs that the
design ignores. In the phases that test the mesh receive credits, the adapter
also sends a flit of one class in every free cycle in which it holds no credit
of that class. It decides this after counting the pulses of that cycle and
drives the flit at once, so the port must ignore every such flit. The mesh
model returns each REQ credit one or two cycles after the flit, at random, and
each SRSP credit in the cycle after the flit. That is the one cycle that mesh
rule 1 leaves to a partner with registered ports, so SRSP credits are not
randomized.

A check on the mesh port in ``rms_tb_mesh.sv`` holds the bench to the SRSP
part of mesh rule 1 in every run. On each rising edge of ``clk`` it counts the
SRSPs that ``mesh_tx_valid`` delivered before the cycle just ended and that
``mesh_tx_credit[1]`` has not yet answered. If any is left, it fails the run
with ``mesh rule 1: SRSP credit not back in the cycle after its delivery``.
The count is cleared while ``rst_n`` is low, and each run prints how many
SRSPs it checked. To see the check fail, apply
``tests/cases/mesh_srsp_credit_late.patch`` to a copy of the bench. It returns
SRSP credits one or two cycles after the flit again, and the bench group of
``scripts/test_checks.sh`` expects the check's message from it. REQ credits
are not checked, because the rule bounds them without a figure. ``reserve``
holds them for up to 965 cycles to keep the bridge's direct queue full.

Reference model
---------------

Each flit sent in becomes an expectation, and each flit that leaves must match
one, by tag and whole content, in any order. A REQ is owed to the mesh (``READ`` and ``EVICT`` with data bits 255:52
zero) or as a ``RETRY`` with its tag and address to its agent, never both. A
cross-die snoop ends in ``NOT_PRESENT``, or in SNPs, a forwarded ``DIRTY`` per
dirty answer and ``COMPLETE``. Credits are counted per port and class: no
grant beyond 4, no delivery without a credit, none during reset and
initialisation, and all of them home after a drain. A mesh flit sent without a
credit on purpose is owed nowhere, and an RSP that names stop 8 to 15 is
dropped.

The ring reset is followed per stop, in rising edges counted from the first
that samples ``rst_n`` low. The bridge enters reset one edge later and tile *i*
*i* + 3 edges later, as *Pequin-RMS interface*, section Reset, gives. Until then
a stop still runs while its agent is already in reset, so its outputs are not
judged. From that edge until the directory has been initialised (256 edges
after the bridge leaves reset) a stop that grants a credit or delivers a flit
fails the run. The agents put noise on their inputs only from the edge at which
their own tile is in reset, because a tile takes transfers until then.

Flits that one tile sends on one lane to a destination that nothing else
reaches must arrive in the order they were sent, because the inject queue
gives each lane its oldest entry first. The model checks this while
``mixed`` blocks a lane.

For each region the model keeps which stops hold it, as far as the ports tell.
A ``READ`` at the mesh sets the stop's presence, an ``EVICT`` there clears it,
and the answers to ``SNOOP_INVALIDATE`` clear it at ``COMPLETE``. A change in
flight leaves the bit open. A snoop is looked up between its arrival and its
first result: a stop present throughout that window must get the SNP, and a
stop absent throughout must not. A ``BACK_INVALIDATE`` may only reach a stop
that may hold the region while a ``READ`` of its set is in flight. After a
double-bit injection, snoops of that set may reach any stop but miss no holder.

Snoops of one region are held to their order on ``mesh_rx_flit``. The first
SNP of a snoop belongs to the oldest snoop of its region that has reached no
stop and carries its address and opcode, and its other SNPs carry the same
ring tag. When that first SNP is delivered, every earlier snoop of the region
that has reached a stop must have all its answers in, and an earlier one that
has reached none must end in ``NOT_PRESENT``.

The reservation bound is measured at the receive credits while an agent keeps
flits queued for one destination: the gap to a flit's credit from its send or
the previous credit, whichever is later, may exceed the head's wait by 3
cycles (receive register, inject queue write, credit register), and must stay
within ``RESERVE`` + 36 + 3. ``reserve`` asserts this on the head of every tile
and on the bridge's RSP share in every phase that keeps the interface rules at
a count of 18 or more. The phases that stall an agent or hold the mesh's SRSP
credits break a rule on purpose and check their own figures, and count 2 lies
below the counts that the bound is claimed for. While the SRSP credits are
held, the mesh port check counts the late credits instead of failing.

Runs
----

Every run starts with both resets and ends with a drain: every flit delivered,
every REQ and snoop answered, every credit home, no unmatched SRSP flagged.
Failing runs are listed in ``signoff/pending``.

================  ==================================================================  ========
Run               What it does                                                        Cases
================  ==================================================================  ========
``mixed``         latency of every path on an idle ring (4 + hops from tile to        all
                  tile), both eject queues of a tile filled at once (the port
                  alternates, northbound first after a southbound flit), a
                  snoop to every stop one hop apart, a second snoop and flits
                  with a held snoop's tag while every agent holds a snoop, a
                  blocked lane with order kept, four flits queued at tiles 2
                  to 5 while neighbours fill both lanes (when both streams end
                  in one cycle, each lane inserts in each of the next two
                  cycles), both lanes at full rate, then random REQs, peer
                  RSPs, snoops and evictions on three sets
``reserve``       all ports send to tile 2, then 0, then 7, which return credits      R4
                  after two cycles, at counts 32, 24 and 18, then 2 without bound,
                  then at counts 67 and 255 with the direct queue held full so that
                  WRITEs and their RETRYs fill every slot at tile 0: each head
                  of tile 0 waits exactly the count + 21 to its credit, the
                  bridge's RSP leaves through its claim, and the RETRY that
                  carries the bridge's token is taken on its first pass, then
                  every port sends to tile 5 and then 7 while its agent holds
                  its credits: exactly 34 flits leave the inject queues (the
                  agent's 4, both eject queues with the kept entry filled from
                  a token slot, and the 18 slots), then tile 0 alone sends to
                  tile 7, whose agent returns single credits at every phase of
                  the token's round trip: tile 0's head must leave 10 to 27
                  cycles after each delivery, then tiles 4 to 7 answer
                  snoops ``DIRTY`` and stream RSPs to tile 0 so that tiles 2
                  and 3 put tokens on answers for the bridge, first with the
                  SRSP credits back in the next cycle (bound asserted), then
                  outside mesh rule 1 on purpose, with the credits held for
                  150 cycles: the mesh port check must count late credits,
                  and every answer must reach the mesh once the credits are
                  home (no bound asserted)
``same_set``      eight allocations, hits, and READ and EVICT bursts to one set at    R1, 1, 6
                  once, 400 misses of one set, snoop against ``READ`` at -3 to 3,
                  a second snoop of each of two regions while their first
                  snoops wait for answers (both wait in the replay queue, and
                  their answers must follow the first ``COMPLETE``), a
                  ``READ`` miss in a full set while another waits for its
                  back-invalidation, which must be answered ``RETRY``, then
                  three snoops X, A and B of a region that tile 4 holds, X
                  answered after 60 cycles, A arriving 10 cycles after X and
                  B from 8 cycles before X's ``COMPLETE`` to 4 after it, and
                  snoops of two regions waiting together, the later of one
                  region arriving after the other region's waiting snoop has
                  left, and so for each pair of the four replay queue
                  entries, the later snoop taking the lower entry that snoops
                  of the other region have left: snoops of one region must
                  reach their tile and ``COMPLETE`` in their order on
                  ``mesh_rx_flit``, then
                  a hot set (see `Hot set`_)
``rsp_flood``     held data keeps eight snoop hits unanswered, misses wait at M1,     R2
                  the mesh sends RSPs as fast as its credits allow, then a
                  ``DATA`` to tile 3 followed one or two cycles later by an
                  RSP to stop 8 to 15 (the adapter must end with its 4 RSP
                  credits), then the flood again with one RSP in four naming
                  no tile and the adapter sending a flit of one class in
                  every free cycle in which it holds no credit of that class,
                  RSPs in the flood and SNPs while the tracker drains, then
                  RSPs without a credit while ``RETRY`` flits fill the
                  bridge's departure slots
``evict_race``    as the replay phases of ``tracker_full``, but tile 7 sends a        R3, 2, 3
                  ``WRITE`` of the region in cycle *s*, *s* + 4 or *s* + 8 and
                  tile 0 a ``READ`` of another set in cycle *s* + 2, *s* + 6 or
                  *s* + 10, so that agent rule 5 holds the first answer until the
                  ``WRITE`` is done (nine cases), then a miss evicts a region
                  whose second reader waits for its data, and a snoop hits a
                  region whose write-back waits for ``DONE``
``tracker_full``  five snoops of a region that tile 7 holds, one a cycle from         R6
                  cycle *s*, the first answered at once, after 60 and after 300
                  cycles, with a ``READ`` of another set from tile 0 behind them,
                  then after 100 cycles with a ``READ`` from tile 1 every 5
                  cycles (see `Waiting snoops`_), then three snoops of a region
                  one a cycle, arriving from 6 cycles before to 2 after the
                  ``COMPLETE`` of a first one answered after 60 cycles, then
                  eight unanswered hits, then ``READ`` misses that must be
                  retried
``eject_full``    tiles 2 and 5 take traffic from every port and return credits       R7
                  slowly, with many REQs outstanding, then tile 0 is flooded on
                  both lanes while snoops go to every stop, so that snoops pass
                  it southbound and are taken northbound, then every agent
                  holds two snoops and its credits while its southbound queue
                  is full: a third snoop must be taken northbound on its first
                  pass at every tile and be the first flit sent after the stall
``ecc``           six single-bit injections during allocations of one set, then a     R5, 4
                  double-bit one, with the error registers and ``irq``
``bist``          start refused in traffic and with ring or filter on, run after      R8
                  eviction, old regions miss afterwards
``counters``      480 snoops at one per cycle against the counters, register rules,   R12
                  an unmatched SRSP in ``IRQ_STATUS[3]``
``resets``        each reset alone in traffic, an AXI write held by ``rst_n``, noise  R13, R14,
                  on ignored inputs, first-cycle transfers, ``axi_aclk`` running,     5
                  the snoop counters, ``ERR_COUNT``, ``ERR_WHERE`` and
                  ``IRQ_STATUS`` kept over ``rst_n`` alone,
                  a ring reset while every stop grants credits at full rate and
                  one while the end tiles' eject queues are full, count 2, and
                  two ring resets with the adapter sending a SNP, then an RSP,
                  in every cycle until its first credit of that class on edge
                  0' + 258
``workload``      the power virus: every tile sends on both lanes where it can,       power
                  with alternating data, and the mesh snoops a missing region
                  every cycle (see `Workload`_)
``ring_reset``    ``rst_n`` alone for 20 cycles while agents, mesh and a register     R13, R14,
                  master run, timed so that a write is offered on the divided edge    5
                  after the edge that samples the reset. Ready must be low from
                  edge 2, that write is taken and answered on the edge on which
                  ``axi_arready`` rises again (0' + 258 or 259), the first
                  mesh credits come on edge 0' + 258 and agent *i*'s on
                  0' + 260 + *i*, each port sends its first flit in the cycle
                  after its first credit, register values are kept, noise on
                  ignored inputs is ignored and ``axi_aclk`` runs
``axi_reset``     ``axi_aresetn`` alone with accesses in flight while agents and      R13
                  mesh run. Ready and responses must be low from edge 2. The
                  first access after it is a write and a read of ``RESERVE``
                  offered together and taken on edge 0' + 4, whose read returns
                  the reset value. Every register reads its reset value,
                  ``SNOOP_LOOKUPS`` counts only snoops from the release on, an
                  armed ECC injection stays and acts on the next directory
                  write, and a BIST run goes on with ``BIST_CTRL`` busy. A write
                  and a read offered together in traffic return the old value,
                  with both responses on one edge
================  ==================================================================  ========

Waiting snoops
~~~~~~~~~~~~~~

The replay phases of ``tracker_full``, ``evict_race`` and ``same_set`` follow
their snoops and REQs at the ports. Every snoop must be answered, and each
snoop of a region must reach its tile after the ``COMPLETE`` of the snoop
before it on ``mesh_rx_flit``, with its own ``COMPLETE`` after that one. The
mesh returns SRSP credits in the next cycle and no other answers are in
flight, so a ``COMPLETE`` that has left the directory is on ``mesh_tx_flit``
before the next lookup's SNP can reach a tile. The adapter must hold its 4
SNP credits again at the end.

A ``READ`` of another set must reach ``mesh_tx_flit`` within its latency on
the quiet fabric plus 8 cycles, and a ``RETRY`` fails it, because its set,
the tracker and the bridge's lookup queue have room. The quiet latency is measured at the
start of the phase (9 cycles from tile 0 and 10 from tile 1). The 8 cycles
allow for what may go ahead of it at M1 and on ``mesh_tx``: the four replays
of the region once each, the tracker write of the snoop that ends, one new
snoop taking its turn and one SRSP. In the last ``tracker_full`` phase tile 1
sends such a ``READ`` every 5 cycles while the snoops wait. A phase that is
still waiting 600 cycles after the first snoop's answer fails with what is
missing, and the run recovers with ``rst_n`` and goes on.

Figures
-------

==========================================  =========================================
Figure                                      Meaning
==========================================  =========================================
``agent_flits_per_cycle``                   ``workload``, slowest port and way, >= 0.95
``snoop_lookups_per_cycle``                 ``workload``, snoops per cycle, >= 0.95
``same_set_snoops_per_cycle``               misses of one set per cycle, >= 0.95
``reserve_wait_max_N``                      longest head wait at count *N*
``reserve_destination_flits_per_cycle_N``   deliveries per cycle to the slow agent
``flood_rsp_per_cycle``                     mesh RSPs per cycle during the flood
``tracker_full_retries``                    ``RETRY`` answers while the tracker was full
``two_lane_flits_per_cycle``                ``mixed``, tiles using both lanes, >= 0.95
``ring_reset_ready_edges``                  edges from 0' to the AXI ready, 258 or 259
``ring_reset_mesh_credit_edges``            edges from 0' to the first mesh credit, 258
``ring_reset_agent_credit_edges``           edges from 0' to agent 0's and 7's first
                                            credit, 260 to 267
``axi_reset_first_take_edges``              edges from 0' to the first access, 4
``hot_set_read_data_min``                   ``same_set`` hot set, fewest ``DATA`` answers
                                            to ``READ`` in 1,000 cycles, >= 45
``hot_set_answer_max``                      hot set, longest wait of a REQ, <= 2,600
``hot_set_back_invalidation_max``           hot set, longest wait of a
                                            ``BACK_INVALIDATE`` for its answer, <= 1,300
``hot_set_miss_max``                        hot set, longest time from a missing snoop
                                            to its ``NOT_PRESENT``
==========================================  =========================================

Workload
--------

The power virus keeps every slot between tiles full in both lanes with
alternating data, inserts and ejects at every stop, and looks the directory up
every cycle. Sign-off takes the power and IR drop of both levels from this
run on the final netlists, so the run is measured against that definition on
the RTL.

Each agent sends a flit every cycle and alternates between two destinations.
Flits to the first carry 5555_5555 in every 32-bit word of their data, and
flits to the second AAAA_AAAA.

====  =================  ==================
Tile  First destination  Second destination
====  =================  ==================
0     2                  1
1     0                  3
2     4                  0
3     1                  5
4     6                  2
5     3                  7
6     7                  4
7     5                  6
====  =================  ==================

Each lane then carries two chains of flits in alternate slots. Southbound, one
chain runs through tiles 0, 2, 4, 6 and 7 and the other through 0, 1, 3, 5
and 7. Northbound, one runs through 7, 5, 3, 1 and 0 and the other through 7,
6, 4, 2 and 0. A tile ejects the flit of the chain that ends there and inserts
its own flit into the same slot. Every slot between tiles is therefore full,
and it alternates between a 5555 flit and an AAAA flit, so each of its data
bits toggles every cycle.

Tile 7 starts one cycle after the others, so that at every tile the free slots
of the two lanes come in alternate cycles. Started together, both lanes free a
slot at tiles 1 to 6 in the same cycle and none in the next. A flit then waits
a cycle in the inject queue, its credit returns a cycle later, and the four
credits carried only 0.83 flits per cycle.

``scripts/workload_activity.sh`` measures the run. It builds the bench with the
probes of ``scripts/workload_probe.sv`` bound into every slot check and into
the directory, runs ``workload``, and counts over its 2,000 measured cycles. It
fails when a slot between tiles is occupied in fewer than 0.95 of the cycles or
toggles fewer than 0.95 of its data bits a cycle, when a tile inserts or ejects
fewer than 0.95 flits a cycle in all or fewer than 0.45 on a lane that reaches
another tile from it, or when the directory is looked up in fewer than 0.95 of
the cycles. The pattern used before, each tile to the next one south and tile
7 to tile 0, fails it (``tests/cases/workload_one_lane.patch``, run by
``scripts/test_checks.sh workload``).

The figures below are per cycle, measured on the RTL at commit feeff3c.

====  =========  ===========  ==========  =========  ===========  ==========
Stop  Slot       Inserts      Ejects      Slot       Inserts      Ejects
      south      south        south       north      north        north
====  =========  ===========  ==========  =========  ===========  ==========
0     1.000      1.000        0.000       0.000      0.000        1.000
1     1.000      0.500        0.500       1.000      0.500        0.500
2     1.000      0.500        0.500       1.000      0.500        0.500
3     1.000      0.500        0.500       1.000      0.500        0.500
4     1.000      0.500        0.500       1.000      0.500        0.500
5     1.000      0.500        0.500       1.000      0.500        0.500
6     1.000      0.500        0.500       1.000      0.500        0.500
7     0.000      0.000        1.000       1.000      1.000        0.000
8     0.000      0.000        0.000       0.000      0.000        0.000
====  =========  ===========  ==========  =========  ===========  ==========

Every full slot toggles 1.000 of its data bits a cycle. The directory is
looked up in every cycle (1.000) and written in none, and every agent port
carries 1.000 flits a cycle each way.

Sign-off's tile run takes its power from tile 3. An end tile draws less,
because one of its slots stays empty and it inserts or ejects on one lane
alone, and every copy at the top counts with the one tile's power.

Four of the 18 slot positions stay empty, so each lane is full in 7 of its 9
positions. Tile 7's southbound slot carries only flits that pass the fold, and
those are flits that could not eject. Tile 0's northbound slot and the bridge's
two positions carry only traffic to and from the bridge. The lookups take the
whole mesh port, one snoop in and one ``NOT_PRESENT`` answer out each cycle,
so the bridge can neither forward REQs to the mesh nor take RSPs from it.
Filling these positions would cost lookups or agent throughput. Tiles 0 and 7
use one lane each, because no tile lies north of tile 0 or south of tile 7.

Hot set
-------

The last phase of ``same_set`` puts every agent on twenty regions of set 44
for 6,000 cycles. Each agent sends a REQ with chance 0.1 in each cycle (45%
``READ``, the rest ``READ_NC``, ``WRITE``, ``EVICT`` and RSPs to other
tiles), keeps at most six outstanding, holds every region it reads dirty, and
sends each retried REQ again 1 to 1,000 cycles after its ``RETRY``. It may
send a new REQ for a region whose retried one still waits, so once the set is
full the retries pile up until nearly every slot that reaches the bridge
carries a REQ. The mesh answers each REQ 1 to 30 cycles after it, returns REQ
credits within 3 cycles and snoops a missing region of set 45 every 200
cycles. The agents keep the agent rules throughout, so every allocation must
complete and the reads of the set must go on. At the end the agents give up
the REQs that wait to be sent again, which the rules allow, and the run
drains.

With each inject head bounded at ``RESERVE`` + 36 + 3 cycles, 71 at the reset
count, the bounds follow from the queue depths.

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Derivation
   * - REQ, from its send to its answer
     - 2,600 cycles
     - A ``READ`` that allocates waits longest: its inject queue (4 heads,
       284), the ``BACK_INVALIDATE`` in the directory's ring output queue and
       inject share (8 heads, 568), the write-back and the ``CLEAN`` answer
       (284 each), their ``DONE`` and the ``DATA`` in the bridge's RSP share
       (284 each), and about 230 cycles of ring, bridge queues and mesh, 2,216 in
       all, plus about 320 for one write-back that the bridge turns away.
   * - ``BACK_INVALIDATE``, from its delivery to its answer
     - 1,300 cycles
     - The write-back, its ``DONE`` and the answer, 965 cycles, plus the same
       320.
   * - ``READ`` of the set answered ``DATA``
     - 45 in every 1,000 cycles
     - The agents draw new ``READ`` of the set at 0.36 a cycle, and 2 in 5
       hit, which no allocation delays. The floor is a little under a third
       of those 144 hits. The worst window gives 58 to 76 with the bench's
       seed and with ``+seed=1`` to ``+seed=20``. A bridge whose token waits
       the count while its directory share is full
       (``tests/cases/bridge_token_waits_when_share_full.patch``) gives 31 with
       the bench's seed.

Running
-------

``tb/run_bench.sh`` builds with two threads and runs all fourteen tests in
about 5 seconds. ``tb/run_bench.sh ecc bist`` runs two, ``NOBUILD=1`` skips the
build, and ``PLUSARGS="+trace +seed=3"`` prints every transfer with another
seed. ``RTL_PATCH=tests/cases/NAME.patch`` builds against a patched copy of
the RTL, so that you can see a run fail on one of the bad cases kept there. The script writes plain models of the clock gate (its latch opens after
the flops on the same edge, as in sign-off), the buffer cell and the SRAM. The
models work in class methods, because Verilator inlines a module's tasks into
every process that calls them, which makes the build take many minutes.
``BENCH_BUILD`` puts the build in another folder than ``build``, and ``PROBE``
adds source files to it. ``scripts/workload_activity.sh`` uses both to measure
the workload with its probes, in ``build/checks/workload`` unless ``OUT``
names another folder.

Sign-off's bench check takes at most twelve runs, so the design description
``designs/pequin_rms.json`` lists the first twelve, and
``signoff/pequin_rms.toml`` adds ``ring_reset`` and ``axi_reset`` as an extra
bench of the same top. Sign-off runs the extra bench in its mutants and
coverage checks, but not in its bench check and not at a release, so the two
reset runs stand on ``tb/run_bench.sh`` and on those two checks.

Requests that meet
------------------

*Pequin-RMS interface*, section Requests that meet, gives the outcome
wherever requests meet on one place. The table says which run checks each
case. The reference model takes the answers of every run in any order, so a
case whose order is free needs no run of its own.

==================================================  ======================================
Case                                                Checked by
==================================================  ======================================
snoop against ``READ`` of one region                ``same_set`` (-3 to 3 cycles), and the
                                                    window rule in every run
two ``READ`` of one region, ``READ`` against        ``same_set``, ``evict_race``
``EVICT``, ``RETRY`` while a snoop holds it
two snoops of one region                            ``same_set``, ``tracker_full``,
                                                    ``evict_race``, in their order on
                                                    ``mesh_rx_flit``, each after the
                                                    ``COMPLETE`` of the one before
allocations, victims and scrubs in one set,         ``same_set``, ``ecc``
``RETRY`` beside an allocation in flight
tracker full                                        ``tracker_full``, ``rsp_flood``
SRSP that matches no snoop at a stop                ``counters`` (``IRQ_STATUS[3]``), with
                                                    a stray answer, not a second one
credits per class, none beyond 4                    the reference model in every run
transfer in the cycle of its credit pulse           no run, the models send a cycle later
mesh flit without a credit, on a pulse edge too     ``resets`` (first credit), ``rsp_flood``
RSP naming no tile beside a departing RSP           ``rsp_flood``
agent port alternation, order within a lane         ``mixed``
bridge departure, ``mesh_tx`` classes and sources   no run checks the alternation
write and read of one register together             ``axi_reset``
W1C, ``COUNT_CLEAR`` and ``ECC_INJECT`` on the      no run hits the same edge
edge of a hardware event
BIST start refused                                  ``bist``
``CTRL`` and ``RESERVE`` reaching the tiles         no run measures the delay
each reset alone in mid-traffic                     ``ring_reset``, ``axi_reset``,
                                                    ``resets``
==================================================  ======================================
