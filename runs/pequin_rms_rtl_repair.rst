Both levels, laid out again after four RTL repairs
==================================================

The RTL of commit 977d66c had four faults at the top, each found with inputs
that keep the interface rules. They were mended at their cause, each with a
bench phase that fails on the RTL of 977d66c and passes on the mended RTL, and
both levels were laid out again from an empty build.

Faults and mends
----------------

=====================================  =============================================  ==============================================
Fault                                  Cause                                          Mend
=====================================  =============================================  ==============================================
Snoops of one region that wait in the  A snoop in M3 that was itself held counted as  A snoop waits only on the entry that holds its
replay queue hold one another for      holding its region, so the snoop behind it     region (a tracker entry, or the one that the
ever, and replays take M1 in every     waited on an entry released in the same        snoop ahead opened). A replay keeps its queue
cycle while the first is open          cycle, woke at once and was held again         entry and its age while in M2 and M3
A new snoop of a region is looked up   ``freed`` is a register, so a new snoop in     A new snoop keeps behind every older snoop of
before an older one that waits for it  the cycle of the release found the entry       its region in the queue, and M1 takes the
                                       free; the pick took the lowest slot            oldest ready replay
Under a hot set the bridge's           One REQ FIFO: a write-back ``WRITE`` waited    Two eject queues at the bridge: a lookup queue
same-slot ``RETRY`` flits starve its   behind a ``READ`` stalled at the directory,    of 2 (``READ``, ``EVICT``) and a direct queue
departure position and an              and was turned away like the reads when the    of 3 with the token entry (``WRITE``,
allocation's write-backs never get in  queue was full                                 ``READ_NC``) to the mesh
Mesh receive credits: one credit too   Held credits counted from the grant, a cycle   Held credits count from the pulse; the RSP
many after a flit on the pulse's       ahead of the pulse; an RSP freed and an RSP    credits freed in one cycle are summed
edge, and one lost when two RSP        dropped in one cycle counted as one
buffers free in one cycle
=====================================  =============================================  ==============================================

The constraints were also made to say what they do: the divider's reset path
now holds its two-cycle exception in every state (the register-port reset
register moved into the divider, which ends its hold on the edge that samples
``rst_n`` high, and the divider's proof compares it with a copy that sees
``axi_aresetn`` one ring edge late), ``axi_aclk`` is a generated clock in the
test modes, and the two-corner hold exception from ``ring_clk`` to ``axi_clk``
is set by the flow's own sessions, not by the delivered SDC.

Bench
-----

Each new phase was run on the RTL of 977d66c and on the mended RTL
(``tb/run_bench.sh``). Lines from the runs on 977d66c:

::

  tracker_full replay, first answered at once: snoop mesh tag 2 not answered 600 cycles after the first snoop, its SNP never delivered
  tracker_full replay, READs from tile 1: 50 of 52 READs of other sets from tile 1 answered RETRY instead of going to the mesh
  evict_race replay, WRITE s+0, READ s+2: snoop mesh tag 1 not answered 600 cycles after the first snoop, its SNP delivered
  same_set order, B at C-2: SNP of mesh tag 44 reached its tile in s+93, before the COMPLETE of mesh tag 43 (s+129), which arrived first on mesh_rx_flit
  same_set: hot set, 3 READs of set 44 answered DATA in cycles 2000 to 2999, fewer than 30
  same_set: hot set, a BACK_INVALIDATE waited 2335 cycles for its answer, bound 1300
  rsp_flood: the adapter holds 3 RSP credits after an RSP to stop 8 sent 1 cycles after a DATA to tile 3, not 4
  resets, SNP before the first credit: the port returned 5 SNP credit pulses for 0 flits taken with a credit, so the adapter holds 5, not 4

On the mended RTL all 14 runs pass in 8.2 s. The hot set phase gives 31
``READ`` answers with ``DATA`` in its worst 1,000 cycles (floor 30), the
longest REQ 866 cycles (bound 2,600) and the longest back-invalidation 509
cycles (bound 1,300). The floor is not met with every random sequence. Run with
``+seed=1`` to ``+seed=10``, the phase failed on three seeds::

  seed 3: same_set: hot set, 27 READs of set 44 answered DATA in cycles 5000 to 5999, fewer than 30
  seed 5: same_set: hot set, 21 READs of set 44 answered DATA in cycles 4000 to 4999, fewer than 30
  seed 7: same_set: hot set, 27 READs of set 44 answered DATA in cycles 5000 to 5999, fewer than 30

and gave 33 to 66 on the others. Allocations complete and no REQ waits past its
bound on any seed, but in a 20,000-cycle hot set load the bridge still sent
same-slot ``RETRY`` flits for 54% to 75% of the REQs that reached it in each
1,000 cycles, so its departure position inserts through few empty slots and the
reads of the set slow down.
The split queues give the write-backs their way in. They do not give the
bridge's own output a share of the slots against the ``RETRY`` flits, which is
open (``signoff/pending``, ``hot_set_progress``). Sign-off's gate-level runs
start from other random states and may meet such a sequence.

A mutant that sign-off left in the new replay order logic (``first_older_next``
of entries 1 and 2 stuck at 1) is caught by a further ``same_set`` phase, which
fails on ``tests/cases/replay_entries_1_2_order_lost.patch``.

Sign-off's function checks on the top with the mended RTL and the bench before
that phase (``signoff run --only lock,design,bench,mutants,coverage``)::

  PASS  bench        15 of 15 items passed, 112 s
  PASS  coverage     4 of 4 items passed, 116 s
        note: lines: 100.0% by the design's own bench alone, which is what binds at a release
        note: branches: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 533 s
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: control: 95.0% by the design's own bench alone, which is what binds at a release

With the new phase the mutant check caught 29 of 30 (3 proved equal) and 20 of
20 in control. The one survivor is mutant 31 in ``rms_slot.sv``, listed in
``signoff/pending``.

Models
------

``make model`` passes with the repaired replay queue and the two bridge queues
(``doc/models.rst``). Three new counterexamples reproduce the faults of the
replay queue as first built (``pipeline_replays_hold_one_another``,
``pipeline_snoop_passes_waiting``, ``pipeline_replay_lowest_first``), and the
split queue removes the deadlock of a held ``READ`` ahead of a write-back.

Layout
------

The machine was replaced between sessions, so both levels were built from an
empty build at 8 threads. The tile's stages were run twice, because a shared
procedure in ``flow/platform.tcl`` changed after the first build. The second
build gave the same figures as the whole run of the earlier structure, since
the tile's RTL and flow did not change.

=============================  ========  =============================================
Stage                          Time      Note
=============================  ========  =============================================
tile, synthesis to views       2,462 s   route 2,232 s
top, synthesis to placement    275 s     placement: -4.8 ps worst setup after repair
top clock tree                 380 s     -29.7 ps setup at SS, hold +5.9 ps at FF
top route                      4,015 s   global route: -79.9 ps setup after repair,
                                         0 overflow; router 0 violations
top ECO                        2,003 s   -101.4 ps setup at SS, -14.0 ps hold at FF
                                         after the new route of every net
top timing ECO                 1,994 s   -96.3 ps setup at SS (total -8,435.0 ps),
                                         -22.2 ps hold at FF; 315 delay cells
top timing mend, first try     214 s     stopped: a port among the slew violators
=============================  ========  =============================================

The timing ECO's setup repair ended at -43.7 ps on its estimate and the new
route of the touched nets read -96.3 ps. Its worst paths all end in the new
bridge queues and the arrival position, from the ring output of tile 0::

  u_bridge.u_direct_queue.g_entry[0].u_gate.u_cell/ENA (ICGx5_ASAP7_75t_SL) 1260.45 1356.72  -96.27 (VIOLATED)
  u_bridge.u_direct_queue.g_kept.u_gate.u_cell/ENA (ICGx5_ASAP7_75t_SL) 1259.05 1355.04  -96.00 (VIOLATED)
  u_bridge.arrival_out[260]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1314.01 1369.58  -55.57 (VIOLATED)
  u_bridge.u_srsp_queue.g_entry[1].u_gate.u_cell/ENA (ICGx5_ASAP7_75t_SL) 1253.08 1305.97  -52.89 (VIOLATED)

The path leaves ``u_tile_0/ring_nb_out[286]`` at 702.4 ps, crosses the
channel on a ``BUFx2`` repeater that drives 41.0 fF at 272.0 ps of slew (94.6
ps, then 100.5 ps in the gate after it), and then decodes the arriving
opcode into the direct queue's push and the entry's clock gate enable. Before
the split the queue's enable depended on the flit's class alone. The gate
enable is the one-cycle path that the split lengthened, and the weak repeater
is what the ECO stages left on it.

The timing mend stopped on its first try with ``timing_mend: no pin
mesh_tx_flit[175]``, because its repeater rule looked up a port, whose slew was
over the rule's 260 ps threshold, as a pin. It now lists the port and goes on (7f1f795, with the port looked up
by its plain name in 4172b74, after a second try stopped the same way). The
third try of the mend, and the stages after it, had not finished when this
record was written, so the top of the repair run has no final database and no
sign-off yet.

The worst setup path at global route runs from ``u_directory.m3_operation_q[26]``
through two hold delay cells (251 ps) into the ECC encoder of the directory's
write word. The route's hold repair put them on the register's output, which
its scan and functional loads share.

Tile sign-off, ``signoff run signoff/ring_tile.toml`` on the second build::

  SIGNOFF FAIL ring_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
        fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_hot_set_answer_max, bench_hot_set_back_invalidation_max, bench_hot_set_miss_max, bench_hot_set_read_data_min

Every check but the record passed, with setup +3.5 ps at SS, hold +6.6 ps at FF
and 17.15 mW. The record failed only because the shared bench's figures moved
with the new phases, so the tile was signed off again with ``--record``.

Signed off again with ``--record``::

  SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its mutants check caught 30 of 30 and 20 of 20 in control.
