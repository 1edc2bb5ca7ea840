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

