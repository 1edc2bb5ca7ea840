Top, make signoff end to end, and the clock slew split trial
=============================================================

make signoff end to end
-----------------------

The machine that held the build of flow commit 191c8f3 was replaced again, and
with it every database. ``make signoff`` (``SIGNOFF_CORES`` 8, ``THREADS`` 8)
was run once, as one command, on an empty ``build/`` with the files of commit
e06a544, whose chain to the final stage is that of 191c8f3 (it adds only stages
outside that chain and the ``SIGNOFF_ARGS`` variable). It ran from 20:26 to
00:23, 3 hours 57 minutes. Stage times:

=====================  ========  ==============================================
Stages                 Time      Note
=====================  ========  ==============================================
tile, synthesis to     2,210 s   route 2,014 s
stream
tile abstract, views   59 s      one corner to a session
top, synthesis to      284 s
placement
top clock tree         347 s
top route              2,008 s
top ECO                1,525 s
top timing ECO         1,719 s   two trial stages ran beside it
top timing mend        1,967 s   two trial stages ran beside it
top timing touch,      157 s
final, stream
sign-off, tile         11 min
sign-off, top          40 min    two trial stages ran beside it
own checks, table      15 min
=====================  ========  ==============================================

Its lines::

  SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN pequin_rms (not signed off): 28 passed; open: clocks, record; not applicable: frozen, antenna, rebuilt, faults
  figures: ... setup_slack_ns=0.007876 hold_slack_ns=0.000806 timed_endpoints=74941 ...
  scan_shift: PASS (8 chains, 5752 flops)
  scan_shift: PASS (8 chains, 53232 flops)
  reset_sim: PASS (26 control outputs known in every sample after reset)
  SBY  0:11:57 [build/formal/divider_multicycle] DONE (PASS, rc=0)
  check_floorplan: FAIL  clock pin: clk 149.9 um from the strip's middle, allowed 69.1 um
  flat_timing: FAIL  hold slack: worst -18.8 ps, total negative -3550.6 ps at FF
  clock_checks: FAIL  ring_clk insertion: ring_clk at 53139 registers, latest 803.0 ps, mean 690.8 ps, limit 600 ps at SS
  clock_checks: FAIL  axi_clk insertion: axi_clk at 94 registers, latest 742.1 ps, mean 696.4 ps, limit 710 ps at SS
  clock_checks: FAIL  skew across the levels: 131.5 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: FAIL  port registers: ... farthest +60.8 ps, limit 40 ps at SS: 1230 outside
  clock_checks: FAIL  skew across the levels: 121.4 ps ... (FF)
  clock_checks: FAIL  port registers: ... farthest +61.5 ps, limit 40 ps at FF: 1477 outside
  signoff_table: wrote runs/signoff.rst
  signoff: failed: check-floorplan check-flat-timing check-clocks

Every stage summary and every figure equal those of the recorded build of
191c8f3 and its first rebuild. The tile is signed off; the top stays open on
clock slew (78.8 ps at TT on 12 of 7,217 register clock pins) and the record.
The own checks fail only on the items that ``signoff/pending`` lists; scan
shift, reset, the divider's proof, the SLVT share (tile 3.1%, top 5.7% of the
final cells) and the skew within a tile pass. ``runs/signoff.rst`` is the table
that this run wrote.

Clock slew split (``flow/top_clock_slew.sh``)
---------------------------------------------

The wide-rule route of the earlier trial (``pequin_rms_clock_mend.rst``) made
the slew worse. This stage shortens the wires instead. Its selection on the
touched database lists each clock driver one of whose register clock pins sees
more than 55 ps at TT (38 pins, the tiles' eight clock pins among them, which
it leaves)::

  clock pins 7233, over 55.0 ps 38, worst 78.8 ps at tile_reserve_count\[40\]$_DFF_P_/CLK
  clock_channel_2 6 78.8
  u_directory.u_tracker.g_entry\[0\].u_load_gate.u_cell_part2 3 64.4
  u_directory.u_tracker.g_entry\[3\].u_load_gate.u_cell_part2 3 61.6
  eco_clock_35 2 58.9
  ... g_entry[7], g_entry[2], clkbuf_leaf_83_clock_region_3, eco_clock_69,
  u_bridge.u_dir_share.g_entry[2].u_gate.u_cell_part2, g_entry[4] (56.0)

It splits each of those ten drivers in two at the widest gap between its sinks
along the longer side of their box; the driver keeps the half nearest to it
and moves amid it, and the other half takes a new driver amid it. The timing
ECO had already moved most of these drivers' near registers to copies, so
``clock_channel_2`` drove only its six far registers: the split moved it amid
five of them and gave the sixth a copy. It then legalizes the new and moved cells only, routes their 37
nets globally, and in detail while keeping every other wire. The first
detailed route stopped on the recurring pin without access point::

  [ERROR DRT-1231] Pin u_bridge.u_rsp_share.entry\[757\]$_DFF_P_/SE does not have access point

and the second, with ``net10916`` routed again as well, was clean (38 nets,
0 violations). Three ways of feeding the far half were run on the same input:

========================  =====================  ================  ==================  ==================
Feed                      Run                    Worst register    Setup at SS,        Hold at FF,
                                                 clock pin at TT   stage's session     stage's session
========================  =====================  ================  ==================  ==================
input (touched top)       -                      78.8 ps           -1.5 ps             -0.3 ps
output: a ``BUFx12``      scratch copy of the    60.0 ps           -0.1 ps             -22.3 ps (total
after each driver         stage, 4 threads                                             -85.4 ps)
auto: a buffer after      make, 8 threads,       60.0 ps           -2.0 ps             -28.4 ps (total
each gate, a copy of      1,514 s                                                      -50.6 ps)
each buffer
inputs: a copy of each    make, 8 threads,       55.5 ps           -1.9 ps             -17.8 ps (total
driver on its inputs      1,438 s                                                      -37.7 ps)
========================  =====================  ================  ==================  ==================

The stage's session reads the input at -1.5 ps of setup at SS and -0.3 ps of
hold at FF where sign-off read +7.9 ps and +0.8 ps; the columns compare the
trials with each other, not with sign-off.

With a buffer after a clock gate, the gate moved amid its kept half and its
net kept the long wire to the new buffer: its kept registers still saw
58.4 to 60.0 ps (``g_entry[4]``), and the far half came one buffer and that
wire later, so hold fell on scan inputs behind it
(``g_entry[4].region[23]``/SI, -22.3 and -28.4 ps at FF).

With a copy on the driver's inputs, the last form, which the stage now uses,
no register clock pin is over 55.5 ps at TT (three of ``g_entry[1]``, which
was not split, at 55.3 to 55.5 ps), so clock slew would pass. Hold at FF falls
to -17.8 ps on ``u_directory.u_tracker.g_entry[0].region[39]``/SI, a scan
path from ``region[35]`` of the same entry. The capture clock of ``region[39]``
now arrives at 532.7 ps at FF, 52 ps later than on the input (480.5 ps): the
new gate copy ``clock_slew_split_1`` is fed from ``clock_gate_leaf_68`` over a
branch whose wire takes 72.2 ps and gives 216 ps of slew at the copy's clock
pin, and the leaf's load rose from 47.2 fF to 72.7 fF, about three times what
a direct wire of the 62 um between them would add. Setup on that path keeps
713.8 ps.

Sign-off of the split's result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a scratch copy of the checkout whose build links to the real one, the final
stage (``flow/finish.tcl``, 69 threshold swaps, 40,550 cells) and the stream
were run on the split's database, and ``signoff run signoff/pequin_rms.toml
--only timing,clocks,electrical -j 7`` on that::

  PASS  electrical   19 of 19 items passed
  FAIL  slack        47 of 54 items passed
        fail setup/func/SS: -0.001374 ns, u_directory.m3_operation_q[0]$_DFF_P_/QN to u_directory.u_tracker.g_entry[7].u_load_gate.u_cell_part1/ENA; 1 of 22404 endpoints miss
        fail hold/func/TT: -0.000847 ns, u_bridge.u_dir_share.entry[306]$_DFF_P_/QN to u_bridge.u_dir_share.entry[18]$_DFF_P_/SI; 1 of 22404 endpoints miss
        fail hold/func/FF: -0.017774 ns, u_directory.u_tracker.g_entry[0].region[35]$_DFF_P_/QN to u_directory.u_tracker.g_entry[0].region[39]$_DFF_P_/SI; 16 of 22404 endpoints miss, by 0.05839 ns in all
        fail hold/shift/FF and hold/capture/FF: the same, -0.017774 ns, 15 endpoints
  FAIL  clocks       18 of 19 items passed
        fail pending/*: nothing fails under the pending row pequin_rms:clocks: remove the row

So sign-off's clocks check passes on the split's result, clock slew included:
the split mends what it was for. What fails is the slack that its new wires
cost.

Hold round
~~~~~~~~~~

The stage now goes on with a hold round: the timing ECO's one-corner probes
(``flow/top_timing_eco_probe.tcl``, margin 10 ps, FF, TT and SS in each mode,
with the clock gates' views mended as the timing ECO mends them) list the pins
short of hold on the split's result, and the round puts
``HB1xp67_ASAP7_75t_R`` delay cells ahead of them as far as each pin's setup
slack allows, repairs setup by sizing with a margin of 5 ps, legalizes the new
and resized cells, and routes their nets, keeping every other wire. It was run
with ``CLOCK_SLEW_FROM=hold`` at eight threads on the work folder and database
of the make run above, in the scratch copy (21 minutes); the make target, which
now runs both rounds, was not run again::

  delay cells 72 ahead of 64 pins; cells added, resized or moved 77, their nets 141
  nets routed again 142, router violations 0
  clock pins 7233, over 55.0 ps 11, worst 78.2 ps at u_tile_1/clk   (the tiles' eight pins and three registers of g_entry[1], at most 55.5 ps)
  result slow  setup worst   -11.3 ps, total     -30.3 ps
  result fast  hold  worst     4.1 ps, total       0.0 ps

The final stage on its database (83 threshold swaps, 40,622 cells) and
``signoff run --only slack,electrical -j 12``::

  PASS  electrical   19 of 19 items passed
  FAIL  slack        50 of 54 items passed
        fail setup/func/SS: -0.011239 ns, u_directory.m3_operation_q[0]$_DFF_P_/QN to u_bridge.u_dir_share.g_entry[2].u_gate.u_cell_part3/ENA; 4 of 22404 endpoints miss, by 0.0302 ns in all
        fail hold/func/FF: -0.00251 ns, mesh_rx_flit[152] to rsp_flit[152]$_DFF_P_/D; 11 of 22404 endpoints miss, by 0.01754 ns in all
        fail hold/shift/FF: -0.003412 ns, mesh_rx_flit[152] to rsp_flit[152]$_DFF_P_/D; 12 of 22395 endpoints miss, by 0.0276 ns in all
        fail hold/capture/FF: the same as shift

The hold misses behind the copies are gone; what is left is setup on the
enables of the sibling parts of gates that the split copied
(``g_entry[7].u_load_gate.u_cell_part1`` beside the split ``part2``, and
``u_dir_share.g_entry[2].u_gate.u_cell_part3`` beside the split ``part2``; both
worst paths start at ``m3_operation_q[0]``), and hold at FF on input paths from
``mesh_rx_flit`` into the receive register, where the round's delay cells and
the new wires moved the margin by a few ps. The clocks check was not run on the
hold round's result; its clock nets were not touched, and the stage's own
measure reads the same clock pin slews as on the split's result.

Flavour touch after the hold round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing touch (``flow/top_timing_touch.tcl``) mends misses of this kind by
threshold flavours alone. A copy of it with its input, output and work folder
renamed (the hold round's database in, ``5_7_clock_touch.odb`` out), run in the
scratch copy, took five clock gates to SLVT and three cells to RVT (its session:
setup -11.3 to -8.3 ps at SS, hold +4.1 to +7.5 ps at FF). The final stage then
made 279 threshold swaps where it had made 83, and ``signoff run --only
slack,electrical``::

  PASS  electrical   19 of 19 items passed
  FAIL  slack        50 of 54 items passed
        fail setup/func/SS: -0.008269 ns, u_directory.m3_operation_q[0]$_DFF_P_/QN to u_bridge.u_dir_share.g_entry[2].u_gate.u_cell_part3/ENA; 3 of 22404 endpoints miss
        fail hold/func/FF: -0.013197 ns, mesh_rx_flit[38] to rsp_flit[38]$_DFF_P_/D; 54 of 22404 endpoints miss, by 0.2392 ns in all
        fail hold/shift/FF and hold/capture/FF: -0.013303 ns, 54 endpoints

So a flavour touch alone did not close it: after it and the final stage's 279
swaps, the input paths from ``mesh_rx_flit`` missed hold at FF by more than
before; which swaps moved them was not read. That copy is not part of the
flow.

The final stage therefore does not read the stage's database. What it would
take next: keep the copies off the enable nets whose setup is short (a buffer
on the enable to the copies, or the copy's enable from a repeater), and one
more hold round with the input paths' margin, then the whole sign-off and
``make signoff`` with the final reading the stage. None of that was run.
