Pequin-RMS design review
========================

Reviewers with no part in the plan worked concrete cases through it before design work (R1 to R14), through
the revised plan (E1 to E6), through the rule that takes token flits into a kept entry on the northbound lane
only (T1 to T6), and, with only the requirements and the first draft of the top's clock section, through the
top's clock structure (C1 to C14). Each case they raised is listed here with its fix, or the reason for none, and the check that
covers it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 40, 7, 35, 14

   R1, "Two READs of one region reach M1 on consecutive cycles and read the same presence vector, so the second write
   drops the first requester's bit and that tile is never snooped. A snoop then a REQ, or two allocations in one set,
   lose a write the same way.", serious, "M1 holds an operation while one on its set is in M2 or M3, while a write to
   its set waits, or while the tracker holds its region. E1 and E6 refine the rule.", "``directory_pipeline``,
   ``test=same_set``"
   R2, "The mesh receive register was both M0 for snoops and the landing register for RSPs. While M1 stalls on a
   write, an RSP sent on its own credits is lost or overwrites the waiting snoop.", serious, "The register drains
   every cycle into a snoop FIFO, bypassed when empty, or the RSP entries of the bridge inject queue, each as deep as
   its credits.", "``test=rsp_flood``"
   R3, "Tile 2's READ of region Q hits and goes to the mesh, and a miss of tile 5 evicts Q. Tile 2 answers the
   back-invalidation before its data arrives, then caches Q with no entry, and a later snoop of Q misses.", serious, "An
   agent that answers an invalidating snoop drops the data of every READ of the region still outstanding (agent rule
   5). It does not wait for those READs, because the mesh may hold a READ behind its own snoop
   (``snoop_answer_waits_for_read``).", "``snoop_protocol``, ``test=evict_race``"
   R4, "Tiles 0 to 2 starve together with tokens on flits for tile 5, whose agent returns credits slowly. Token flits
   bounce off its full eject queue, and tile 2 inserts 22 cycles past the bound.", serious, "Agents return each credit
   within two cycles. Only the northbound eject queue keeps an entry for token flits. It leaves first and has room
   when the port takes it in the next cycle, so a token flit is always ejected at its destination's northbound
   position. With a kept entry on each lane, as first built, a token flit passed its destination
   (``ring_kept_entry_per_lane``). The model holds the bound up to 12 of the 18 positions with a tile as the
   destination, and at all 18 with the bridge as the destination under mesh rule 1 (T1). The bench asserts it on every
   head and measures 50 cycles at count 32 against 68 and 36 at count 18 against 54. The full size for a tile and the
   bridge's room for SRSPs while REQs or its own answers compete stay open and listed in signoff/pending.",
   "``ring_reservation``, ``ring_bridge``, ``test=reserve``"
   R5, "A lookup reads set S, then an allocation writes region X into way 3. At M3 the lookup finds a single-bit error
   in the old word and scrubs it back over X, so later snoops of X miss.", serious, "A single-bit error replays the
   lookup with a scrub flag, and the scrub writes the word corrected from the replay's own read.", "``directory_pipeline``,
   ``test=ecc``"
   R6, "With seven tracker entries busy, an accepted REQ misses and needs an entry for its back-invalidation, but a
   snoop ahead of it has taken the last one at M3.", serious, "An entry is reserved when a REQ is accepted and when a
   lookup leaves M1, and released at M3 if unused. With none free, REQs are retried and snoops wait.", "``directory_pipeline``,
   ``test=tracker_full``"
   R7, "Data for tile 5 bounces off a full eject queue and the completion sent after it arrives first, against the
   order promised within a lane. A retried REQ is overtaken the same way.", serious, "Order on the ring is free.
   Endpoints match by tag, and a cluster has one request per region outstanding besides the write-backs of a
   back-invalidation (agent rule 2).", "``test=eject_full``"
   R8, "BIST started during traffic takes every SRAM for 2,560 cycles and leaves words that read as clean invalid
   entries, so every cached region is forgotten.", serious, "BIST starts only with the ring and filter disabled and
   the tracker empty, agents hold no regions, and the directory is initialised after it.", "``test=bist``"
   R9, "A top IR budget of 1.6% at the workload cannot be met with one bump per rail every 100 um, which gives about
   2.4% at 1.25 times the workload with pad-sized sources and 5% with one point per bump.", serious, "Budgets of 0.6%
   for the tile and 1.8% for the top. Bumps are points over each pad, M8 and M9 are nearly solid, and IR drop is run
   before the floorplan is frozen.", "IR drop at both levels, at placement and at sign-off"
   R10, "The hop kept 300 ps only with 40 ps of skew, no clock OCV and a 140 ps launch. With 100 ps of skew, clock OCV
   and the real scan flop about 130 ps remain, and the shortest hop misses hold at FF by about 45 ps.", minor, "A 40
   ps target between neighbouring tiles' slot registers, and hold buffers on the mux data branch after the decoder
   fork.", "flat timing at SS and FF, skew script"
   R11, "Port registers of one clock must stay within 5% of the period of their mean at every corner and level, but a
   trunk balanced by buffer padding drifts about 40 ps between SS and FF.", minor, "Port registers within 40 ps of
   their mean at SS and FF, and trunk branches balanced by wire length.", "skew script at SS and FF"
   R12, "Error status and snoop counters on the divided clock miss ring events that last one ring cycle.", minor, "Counters
   and sticky status live in the ring domain and are read directly.", "``test=counters``"
   R13, "The divider's toggle flop has no reset and stays unknown in four-state simulation. Cleared by the ring reset
   instead, it stops the register clock during a ring reset alone.", minor, "The toggle flop is held at 1 while
   both resets are low, so the gate passes every edge, and the register port's reset then holds until the ring reset
   ends. Its path from ``axi_aresetn`` has a two-cycle exception, with its reason in the top's functional
   constraints.", "four-state reset simulation of the synthesized netlists in Icarus (``scripts/reset_sim.sh``), since
   Icarus 13 cannot compile parts of the RTL, ``make check-divider``, ``test=resets``, ``test=ring_reset``,
   ``test=axi_reset``"
   R14, "During a ring reset alone the register port accepted writes to BIST start, error injection and counter
   clears, and dropped them.", minor, "The AXI ready signals stay low while the ring domain is in reset or
   initialising.", "``test=resets``, ``test=ring_reset``"
   E1, "A cross-die snoop holds region Q in the tracker while a READ of Q waits at M1. The READ waits for the
   tracker at the head of the bridge REQ queue, the agent's write-back of Q waits behind it, and the bridge hangs.",
   serious, "A READ or EVICT that reaches M1 while the tracker holds its region is answered RETRY, so the lookup queue
   keeps moving, and write-backs pass it in the direct queue.", "``directory_pipeline``, ``test=same_set``"
   E2, "An agent writes a dirty line back and then answers a snoop of that region CLEAN. The answer overtakes the
   WRITE on the ring, and the mesh serves stale data.", serious, "Agent rule 5 answers only after every
   outstanding WRITE of the region has its RSP, and waits for no READ or EVICT. Mesh rule 2 answers writes while
   snoops are pending.", "``test=evict_race``"
   E3, "A back-invalidated region with several dirty lines needs several DIRTY answers from one stop, but the tracker
   expects one answer per target.", serious, "The agent writes its dirty lines back as WRITE REQs before its single
   CLEAN answer, so each snoop has exactly one SRSP per target (agent rule 6).", "``test=evict_race``"
   E4, "After a double-bit error the lookup was treated as a hit, but a later allocation or presence update wrote the
   failing way and overwrote the entry of a region that was still cached.", serious, "A way with a double-bit error is
   never written or allocated until the next initialisation, and every snoop of that set goes to all stops.", "``test=ecc``"
   E5, "``rst_n`` alone cleared the credits and the directory, but the agents and the mesh adapter kept their old
   credits and cached regions.", serious, "``rst_n`` is also the reset of the agents and the mesh adapter, as
   *Pequin-RMS interface* states. The block ignores transfers during reset and initialisation.", "``test=resets``, ``test=ring_reset``"
   E6, "Snoops of one set waited at M1 while the one ahead was in M2 or M3, so they were filtered at one per three
   cycles.", minor, "Snoop lookups of one set proceed every cycle while none writes. A lookup is replayed only when an
   operation just ahead hit the same region or will write that set.", "``test=same_set``, ``directory_pipeline``"
   T1, "At count 18 the mesh adapter holds its 4 SRSP credits for 100 cycles, which mesh rule 1 allows because it
   names no figure, and tiles 4 to 7 answer snoops ``DIRTY``. The answers of tiles 6 and 7 fill the two shared entries
   of the bridge SRSP queue, and agents 4 to 7 send RSPs to tile 0 in every cycle, so the northbound heads of tiles 3
   and 2 wait. Tile 3's token rides tile 5's answer into the kept SRSP entry, which cannot drain. Tile 2's token rides
   tile 4's answer, finds the kept entry held and the shared entries full, and passes. The slot goes round full every
   18 cycles until the credits return near cycle 100, so tile 2 waits longer than the count plus 36.", serious, "Mesh
   rule 1 returns each SRSP credit at the latest in the cycle after the answer, so that the 4 credits carry one answer
   per cycle and the SRSP queue drains as fast as answers arrive. The bridge then holds the bound at full size
   (``ring_bridge``), and credits one cycle later break it (``ring_bridge_slow_mesh``). The mesh port still
   gives REQs every other turn and the directory turns its output register among its answers, which also breaks it
   (``ring_bridge_req_turns``). The bridge must forward a ``DIRTY`` answer at its queue's head ahead of both, a change
   to the RTL. Open and listed in signoff/pending under ``reservation_bound``.", "``ring_bridge``,
   ``ring_bridge_held_credits``, ``ring_bridge_req_turns``; ``test=reserve`` asserts the bound with the credits back in
   the cycle after each answer while tiles 4 to 7 answer snoops ``DIRTY`` and tiles 2 and 3 starve, then holds the
   credits for 150 cycles and checks that every answer reaches the mesh. The worst wait there was 36 cycles (bench of
   commit 51d1507), so the bench does not reach this case."
   T2, "The ring reset reaches the bridge one cycle after ``rst_n`` and tile *i* *i* + 3 cycles after it. With
   ``rst_n`` low in cycles 0 and 1, a ``WRITE`` in tile 3's northbound slot in cycle 0 moves through tiles 2, 1 and 0
   before their resets start, and the bridge ejects it after its own reset has ended, so it reaches the adapter that
   has just been reset. A low time of 3 cycles or more clears every flit. The case is older than the kept entry
   rule.", serious, "*Pequin-RMS interface*, section Reset, asks for ``rst_n`` low for at least 12 cycles of ``clk``,
   so that tile 7 enters reset before the bridge leaves it.", "``test=resets`` holds ``rst_n`` low for 40 and then
   12 cycles, and every run starts with 18 cycles of reset."
   T3, "An agent that breaks the interface rules can send a flit that no stop ejects, an RSP with 12 in ``h[20:17]``
   or a flit of class SNP with mask 0. It goes round for ever, and a token placed on it leaves its owner waiting
   without bound.", minor, "None. *Pequin-RMS interface*, section Agent ports, lets an agent send only REQs and SRSPs
   to the bridge and RSPs to another tile, and the fabric does not check destinations. Open.", "None. No run breaks
   the interface rules."
   T4, "The specification said that a stop reserves when its wait counter reaches the reservation count. Read as an
   equality test, lowering ``RESERVE`` below the wait of a head would never start a reservation.", minor, "The
   specification and *Cluster stop tile* now say that the counter is at least the count, which is the comparison that
   ``rms_reserve`` makes.", "None. The comparison was read in the RTL, and no run lowers ``RESERVE`` while a head
   waits."
   T5, "The derivation of the bound was worded wrongly in three places. It gave two reservations within one round
   trip as the reason for a count of at least 18, but a lane's claim returns exactly 18 cycles after its token was
   placed and the next token follows a cycle later at the earliest, so one lane's reservations pass any position at
   least 19 cycles apart at every count. It said that a reservation comes back at least 19 cycles after it passed
   you, but it comes back 1 to 17 cycles after, and the next reservation passes you at least 19 cycles after. A
   southbound token flit that passes on seemed to reach the northbound position of its stop in one hop, which holds
   only at tile 7. From tile *j* it takes 2(7 - *j*) + 1 cycles, 15 from tile 0.", minor, "The specification and
   *Cluster stop tile*, both in section Reservation, give the 19-cycle spacing at every count, claim the bound for
   counts of at least 18 with no step that relies on the count, and say that the argument does not depend on the
   spacing of a stop's two positions.", "``ring_token_lane_six_short_counts`` holds the bound at the scaled counts 0
   to 3."
   T6, "Agent rule 1 has no slack. An ``agent_tx_credit`` pulse one cycle later than the rule allows makes the credit
   loop 5 cycles long, so the 4 credits carry 0.8 flit per cycle, the kept entry is not free for every token flit,
   and the bound can break.", minor, "None needed. Rule 1 in *Pequin-RMS interface*, section Agent rules, names the
   latest cycle of the pulse, the second after the one in which ``agent_tx_valid`` delivered the flit, and says that
   it has no slack.", "``test=reserve`` returns every credit in the latest allowed cycle and holds the bound, and
   ``ring_slow_agent`` breaks it with a port at half rate. No run returns credits one cycle late."
   C1, "The draft gave the trunk wires of double width on M6 and M7. The kit allows no M6 or M7 wire of twice the
   minimum width (M6.W.3, M7.W.3), and a via must be exactly as wide as the wire that it lands on, so no via could
   reach a trunk wire or the tiles' M4 pins.", serious, "The trunk's rule ``clock_trunk`` keeps the default width and
   doubles the spacing on M6 and M7. At default width the budget's stage delays still hold.", "Sign-off's DRC on
   the routed top"
   C2, "The draft padded every branch until its mean came within half a pad of the latest register of any branch,
   so the region's mean would land 43 ps past the tiles' mean, and the divider's tree would be padded past its
   lift.", serious, "One target for every branch, the latest of the bands' and the tile pairs' means. The latest
   register is checked against 600 ps on its own.", "``flow/top_cts_balance.tcl``, ``flow/clock_probe.tcl``"
   C3, "The skew shares did not close at 100 ps once the pads' half-step residue (15 ps), the drift between two
   independently padded branches and the tile's own spread from mean to latest were counted.", serious, "Open. The
   shares are measured rather than summed, by the clock probe at the tree stage and at global route, and by the
   flat clock check on the final databases.", "``flow/clock_probe.tcl``, ``check-clocks``"
   C4, "Gates hung one level above a leaf after the tree was built load that net unevenly (+10 ps on its leaves,
   slew 47 ps), and a gate takes 52 ps at SS against a leaf buffer's 34 ps, so the gated registers' spread was
   unbounded.", serious, "Each band's gates get a tree of their own from a tap one feed segment upstream of the
   band's registers' tap, and the balancing pads that net like any branch. Gates are split by count and by a span
   of 30 um.", "Clock probe of the tree database"
   C5, "An SRAM's clock pin hung on the nearest leaf 43 to 130 um away sees 118 ps against 40 ps for that leaf's
   registers and a slew of 182 ps at TT.", serious, "Open. The SRAM clock pins still hang on the nearest leaf of
   the SRAM band's own tree, which now lies in the SRAMs' channel.", "Sign-off's slack and clocks"
   C6, "A leaf in a channel driving two tile clock pins 69 um away gives 38 to 71 ps at TT, worse than the
   ``BUFx4_ASAP7_75t_R`` that the tile was signed off with.", serious, "A ``BUFx16f_ASAP7_75t_SL`` beside each
   tile's clock pin, driven by the pair's leaf: 13.6 ps at SS at the tree stage.", "``flow/clock_probe.tcl``"
   C7, "The divider's lift is one-sided, so ``axi_clk`` may end early and lose hold on paths into ``ring_clk``
   registers, which the flow cannot repair.", moderate, "Open. The divider's registers are padded to the target
   with the other branches after the lift.", "Sign-off's slack in every mode"
   C8, "The test modes were not stated for the divider's gate and for the scan links between levels.", moderate,
   "The divider's gate passes every edge while ``test_mode`` is high (section Clock divider). Scan links between
   levels are timed in ``shift`` by sign-off; no lock-up latch is added.", "Sign-off's slack in ``shift``"
   C9, "With the region's feed taken from the port, the only common point of tile 0 and the bridge is the port
   buffer, which costs about 45 ps of setup to the 5% derate on 450 ps of separate clock path.", moderate, "The feed
   leaves the trunk's north buffer, so the tiles north of the root and the region share the root and that
   buffer.", "Sign-off's slack"
   C10, "Wire-heavy parts scale by 0.72 to 0.76 from SS to FF, not 0.6, so a balance made at SS drifts by about
   18 ps at FF.", moderate, "The clock probe runs at SS, TT and FF, and the flat clock check at SS and FF.",
   "``flow/clock_probe.tcl``, ``check-clocks``"
   C11, "The budget did not say which wire RC it used, and the platform's clock wire estimate (51 ohm/um) would put
   the trunk at 420 ps.", moderate, "Every estimate of the clock stage uses M7's layer RC (12.5 ohm/um), as the
   budget says, and the tiles are padded by the lag measured at global route.", "``flow/top_cts.tcl``"
   C12, "A gate whose clock comes one level ahead of its registers leaves its enable path that much shorter.",
   minor, "None. It is the gate's own delay, and sign-off's setup covers the enable paths.", "Sign-off's slack"
   C13, "The pin's derivation did not close (586 um from its own figures, not 617 um).", minor, "The derivation now
   puts the pin beside the trunk's root, since the tiles set the latest register.", "``check-floorplan``"
   C14, "Undefined for an implementer: feed buffer sites over the SRAMs, the channel groups' buffers and taps, the
   tile pin capacitance, the via stack to M4.", minor, "The section names each (the feed on the trunk's column over
   the east SRAM column, a tap per leaf for the channel groups, 6.2 fF at the tile's clock pin).", "None"
