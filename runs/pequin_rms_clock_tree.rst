Top, clock structure for latency
================================

The signed-off top (flow 9b40f24) had ``ring_clk`` registers at 690.8 ps mean
and 807.3 ps latest against 600 ps, ``axi_clk`` at 742.2 ps latest against
710 ps, 134.5 ps of skew across the levels against 100 ps, and port registers
up to +60.7 ps from their mean against 40 ps. Its tree stage put the register
region north of the SRAMs at about 677 ps, because the tree builder built four
or five levels below each of the region's clock gates, and then padded the
tiles and the channel registers up to it. The trunk's leaves to the tiles'
clock pins, 139 um each, lay on M3 to M5 and gave the pins up to 78.2 ps of
slew at TT.

The clock tree stage (``flow/top_cts.tcl``, ``flow/top_cts_balance.tcl``) was
rebuilt for latency on the branch that this record describes:

- ``clk`` enters beside the trunk's root at the channel between tiles 3 and 4,
  and every branch from the root to a tile's clock pin has the same length;
- the trunk is of ``BUFx16f_ASAP7_75t_SL`` buffers, named apart from their nets
  (``<net>_buffer``), with a buffer beside each tile's clock pin;
- the top's channel registers hang in groups per channel on taps beside the
  trunk's leaves;
- the register region is cut into three bands (bridge, SRAM channel, north),
  each fed from a repeater feed up the trunk's column. The ungated registers of
  a band get a tree from a tap on the region feed, and the clock gates, split to
  at most 20 registers and 30 um, hang in groups of 16 on a second feed of
  four stages of 190 um;
- balancing pads only the branches that arrive early, each round sized on the
  estimates from before its changes.

The clock section of *Pequin-RMS top* gives the structure and the clock
budget. Findings C1 to C14 of the design review table came from a reading of
the new structure against the requirements before the trials.

Trials
------

Each trial ran the tree stage on the same placement and read it with the
clock probe (``flow/clock_probe.tcl``) at SS, with the tiles at their own
clock check's figures. The trials ran on an earlier build of the tile; the
figures are those of the trial runs and were not kept in any database.

==================================================  ==============  ==============  ==============
Trial                                               Mean            Latest          Skew across
                                                                                    the levels
==================================================  ==============  ==============  ==============
signed-off structure (9b40f24), tree stage           631.9 ps        -               -
trial 12, tree stage                                 472 ps          537.7 ps        97 ps (FF 65.6)
trial 14, gate taps one feed segment up, global      -               +136 ps on the  -
route                                                                gates' feeds
trial 15, global route                               483.7 ps        557.9 ps        103.0 ps
trial 15 with clock nets free on M2 to M7, global    -               765 ps          -
route
trial 16, gate feed of four 190 um stages, tree      438.8 ps        546.0 ps        103.0 ps
stage                                                (stage mean)                    (FF 68.0)
==================================================  ==============  ==============  ==============

Trial 14 put the gates' taps over the SRAM band, where the global router took
the feed to the lower layers. Freeing the clock nets to M2 gave the same
result on every branch. Marking the leaf nets as signal nets changed nothing.
Trial 16 is the structure of this record.

make signoff
------------

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran on an
empty build with the files of commit 1ebd1bd. It was stopped by mistake at the
tile's final stage after 1 h 49 min and started again with the same command,
which kept every stage before that by its hash.

Tree stage and global route, read by the clock probe at SS:

::

  probe: tiles             46016 registers,  470.4 to  512.0 ps midway, mean  487.3 ps, latest  549.8 ps
  probe: ring_clk at SS placement: latest 549.8 ps, mean 480.9 ps, skew across the levels 95.9 ps
  probe: clock slew at SS: registers 86.3 ps (u_directory.m3_syndrome_q[48]$_DFF_P_/CLK), tile clock pins 13.9 ps
  probe: ring_clk at FF placement: latest 370.1 ps, mean 323.0 ps, skew across the levels 65.2 ps
  probe: clock slew at TT: registers 70.5 ps (u_directory.m3_syndrome_q[48]$_DFF_P_/CLK), tile clock pins 10.3 ps
  probe: ring_clk at SS global_route: latest 559.1 ps, mean 491.9 ps, skew across the levels 92.4 ps
  probe: clock slew at SS: registers 111.6 ps (u_bridge.arrival_out[6]$_SDFF_PN0_/CLK), tile clock pins 14.6 ps
  probe: ring_clk at FF global_route: latest 408.9 ps, mean 332.4 ps, skew across the levels 94.9 ps

The tree stage's own summary: mean insertion 439.6 ps at SS, setup +14.8 ps
and hold +9.4 ps at SS, hold +5.9 ps at FF after its repair (-188.1 ps and
-86.7 ps before). The route stage's global route left setup at +5.9 ps after
repair.

Routed, ahead of the ECO stages
-------------------------------

The route stage took 5,890 s (98 min, against 2,008 s at 9b40f24), most of it
in pin access and in a first detailed-route iteration that left 18,746
violations; the last iteration left none. At 16:00 the chain of ECO stages
after it had only begun, and it could not end within the session. To read the
new structure on real wires, the final stage (``flow/finish.tcl``: fill,
extraction, threshold swaps on the last setup and slew misses) was run on a
copy of the route stage's database, in a build folder of its own, and sign-off
and the project's clock check were run on its result:

::

  finish: 412 cells swapped to SLVT
  slow  mean insertion  485.3 ps
  slow  setup worst   -65.1 ps, total   -1676.1 ps
  fast  hold  worst     0.8 ps, total       0.0 ps
  cells 37098, cell area 60585.7 um2, 80.7 % of the core

  clock_checks: pass  ring_clk insertion: ring_clk at 53139 registers, latest 563.7 ps, mean 477.2 ps, limit 600 ps at SS
  clock_checks: pass  axi_clk insertion: axi_clk at 94 registers, latest 508.6 ps, mean 471.5 ps, limit 710 ps at SS
  clock_checks: FAIL  skew across the levels: 111.7 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: pass  skew between neighbouring tiles: worst 8.5 ps between the slot register means of neighbouring tiles, target 40 ps
  clock_checks: FAIL  port registers: ... farthest -47.8 ps, limit 40 ps at SS: 391 outside, such as u_bridge.arrival_out[156]$_SDFF_PN0_ -47.8 ps
  clock_checks: FAIL  skew across the levels: 108.9 ps ... (FF)
  clock_checks: FAIL  port registers: ... farthest +64.8 ps, limit 40 ps at FF: 2207 outside, such as u_bridge.u_req_queue.entry[326]$_DFF_P_ +64.8 ps

  FAIL  slack        42 of 54 items passed
        fail setup/func/SS: -0.065097 ns (at least 0), u_directory.m3_operation_q[0]$_DFF_P_/QN to u_directory.u_tracker.g_entry[3].u_load_gate.u_cell/ENA; 78 of 22401 endpoints miss
        fail hold/shift/FF: -0.033695 ns (at least 0), scan_in[7] to u_regs.aw_index[4]$_DFFE_PP_/SI; 18 of 22392 endpoints miss
  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 114 pins over; worst u_bridge.u_req_queue.entry[465]$_DFF_P_/D 0.5033 ns (at most 0.32)

==============================================  ====================  ====================
Figure, routed                                  Signed off (9b40f24,  This structure (route
                                                after every ECO)      stage and final only)
==============================================  ====================  ====================
``ring_clk`` insertion, latest, SS              807.3 ps              563.7 ps
``ring_clk`` insertion, mean, SS                690.8 ps              477.2 ps
``axi_clk`` insertion, latest, SS               742.2 ps              508.6 ps
skew across the levels, SS                      134.5 ps              111.7 ps
skew across the levels, FF                      131.9 ps              108.9 ps
port registers from their mean, SS              +60.7 ps              -47.8 ps (391 outside)
port registers from their mean, FF              +61.5 ps              +64.8 ps (2,207 outside)
skew between neighbouring tiles                 18.9 ps               8.5 ps
==============================================  ====================  ====================

Both insertion limits are now met with 36 ps and 201 ps to spare, where the
signed-off structure missed them by 207 ps and 32 ps. The skew across the
levels grew from 92.4 ps at global route to 111.7 ps on the routed wires. The
port registers outside the limit at SS are early ones of the bridge's arrival
position and southbound slot (``u_bridge.arrival_out``, ``ring_sb``), whose leaf
nets the global route already gave 111.6 ps of clock slew at SS; at FF the late
ones are the bridge's REQ queue entries. The ECO stages after the route put a
buffer ahead of each port register more than 37 ps before the mean and split
the drivers behind clock slew over 60 ps at TT, which is the repair these
misses need. The setup, hold and slew misses above are of the kinds that the
ECO, timing ECO and mend stages repaired on the signed-off structure (load gate
enables, scan inputs, slew on long nets). Whether they repair these was not
seen in this session.

Not run: the ECO stages, the clock slew split and the whole sign-off on the
new structure, sign-off's clocks check of this database (still running when
this record was written), and the clock probe at TT on routed wires.
The chain's first ECO stage finished in 4,786 s, 80 min, most of it in the
detailed route of every signal net again. Its own summary, on its extracted
wires:

::

  before slow  setup worst   -85.5 ps, total  -13058.8 ps
  after  slow  setup worst   -70.0 ps, total   -2210.8 ps
  after  fast  hold  worst   -23.9 ps, total    -171.0 ps
  after  slew and capacitance misses 73
  delay cells at the register clock's scan inputs 8, at the forwarded clock 3
  clock drivers split 4, copies added 4
  router violations 0

The timing ECO stage that follows was still running when the session ended.

The project's other checks on the same database:

::

  check_floorplan: pass  clock pin: clk 0.04 um from the middle of the channel between tiles 3 and 4, allowed 2.16 um
  check_floorplan: PASS (17 checks)
  check_floorplan: pass  SLVT share: 6.6 % of 37082 cells, limit 35 %
  flat_timing: FAIL  setup slack: worst -65.1 ps, total negative -1676.1 ps at SS
  flat_timing: note  input paths: worst -33.4 ps, 1 endpoints failing, scan_in[7] to u_regs.aw_index[4]$_DFFE_PP_/SI
  flat_timing: FAIL  hold slack: worst -33.4 ps, total negative -33.4 ps at FF

Flat timing finds the same setup misses as sign-off, all inside the top, and
one hold miss, on the first register of a scan chain, which the ECO stage's
delay cells ahead of the register clock's scan inputs address. Every path
between the top and a tile, and between tiles, passes at both corners (worst
+19.2 ps setup at SS and +15.9 ps hold at FF).

The clock net picture ``pequin_rms_clock_nets.png`` (``flow/clock_image.py``)
was drawn from the route stage's database: the trunk and tile feeds in red,
the region and gate feeds in orange, the channel and band groups in green and
the trees that the tree builder made in blue.
