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

Why the hold round's result missed
----------------------------------

The sign-off reports of the hold round's result were read path by path:

- The setup miss at SS (-11.2 ps) ends at
  ``u_bridge.u_dir_share.g_entry[2].u_gate.u_cell_part3/ENA``. Its last stage is
  ``place7915`` (``BUFx12``, 13 sinks, 40.8 fF), whose wire to that pin takes
  82.6 ps and gives 248 ps of slew: the enable net of the gate whose ``part2``
  the split had copied (its registers lay at 56.3 ps, under the limit), and
  which carried the copy's enable pin after the split.
- The hold miss at FF (-2.5 ps in ``func``) ends at ``rsp_flit[152]``/D. Its
  capture clock comes through ``clkbuf_3_6_0_clock_region_3`` (55 sinks,
  130 fF, 75.8 ps of slew at FF), the net that also feeds the copy of
  ``clkbuf_leaf_83_clock_region_3``, another driver whose pins lay under 60 ps
  (56.8 ps).
- The final stage's threshold swaps take delay cells back out: run again in a
  scratch copy on the hold round's database, its two-corner session read setup
  of -3.0 to -6.0 ps at SS on the input paths from ``mesh_rx_flit`` into
  ``rsp_flit``, with their ``RVT`` delay cells, and swapped those cells to
  SLVT, the hold round's own delay cells among them. On the chain's final of
  flow commit 191c8f3, 213 of the 279 swaps were delay cells of earlier hold
  repairs.

So each of the misses came from a driver that the split took although its
pins lay under sign-off's limit. The threshold was raised from 55 ps to
sign-off's 60 ps, which leaves the three drivers behind the 12 register pins
over the limit.

At 58 ps (make, eight threads)
------------------------------

A first run at 58 ps split four drivers (``eco_clock_35``, at 58.9 ps, as well)
and routed 15 nets clean, but its measure read 87.7 ps at TT on three
registers of ``u_directory.u_tracker.g_entry[2].load_clk_part2``, a net that
the split did not touch and that had read 57.2 ps: the detailed route had moved
its wires. Its hold round put 124 delay cells ahead of 88 pins and routed 207
nets clean (stage session: setup +6.5 ps at SS, hold +4.0 ps at FF). It was not
signed off, since clock slew had got worse.

At 60 ps (scratch copy, six threads)
------------------------------------

The same stage with ``CLOCK_SLEW_THRESHOLD=60``, on the same touched database,
in a scratch copy of the checkout at six threads::

  clock pins 7233, over 60.0 ps 19, worst 78.8 ps at tile_reserve_count\[40\]$_DFF_P_/CLK
  clock_channel_2 6 78.834442
  u_directory.u_tracker.g_entry\[0\].u_load_gate.u_cell_part2 3 64.416595
  u_directory.u_tracker.g_entry\[3\].u_load_gate.u_cell_part2 3 61.590290
  clock_channel_2          keeps 5 registers, clock_slew_split_0 (BUFx12_ASAP7_75t_SL) takes 1
  ...g_entry[0]...part2    keeps 1 registers, clock_slew_split_1 (ICGx4_ASAP7_75t_SL) takes 2
  ...g_entry[3]...part2    keeps 1 registers, clock_slew_split_2 (ICGx4_ASAP7_75t_SL) takes 2
  drivers split 3, cells added or moved 6, their nets 11
  [ERROR DRT-1231] Pin u_bridge.u_rsp_share.entry\[757\]$_DFF_P_/SE does not have access point
  nets routed again 12, router violations 0
  clock pins 7233, over 60.0 ps 7, worst 78.2 ps at u_tile_1/clk
  result slow  setup worst   -30.7 ps, total     -60.7 ps
  result fast  hold  worst   -23.3 ps, total    -190.1 ps
  delay cells 122 ahead of 86 pins; cells added, resized or moved 126, their nets 201
  nets routed again 202, router violations 0
  clock pins 7233, over 60.0 ps 7, worst 78.2 ps at u_tile_1/clk
  result slow  setup worst     6.3 ps, total       0.0 ps
  result fast  hold  worst     3.9 ps, total       0.0 ps

The seven pins over 60 ps after the split are the tiles' clock pins, which
sign-off's clock slew count leaves out (see the clocks pending notes in the
README). The split's own paths at -30.7 ps of setup were not read; the hold
round's setup repair took them to +6.3 ps. The final stage on its result made
14 threshold swaps (40,665 cells; its session: setup +2.5 ps at SS, hold
+0.7 ps at FF), and sign-off in the scratch copy::

  PASS  electrical   19 of 19 items passed, 174 s
  PASS  slack        54 of 54 items passed, 175 s
  figures: period_ns=0.943 setup_slack_ns=0.010401 hold_slack_ns=0.0021
  FAIL  clocks       18 of 19 items passed, 3272 s
        fail pending/*: nothing fails under the pending row pequin_rms:clocks: remove the row

Clocks failed only on the pending row that the scratch copy still held: clock
slew 58.853 ps at TT (``tile_reserve_count[15]`` behind ``eco_clock_35``,
which this threshold leaves), port register skew 36.9 ps against 47.15 ps.

The stage now defaults to 60 ps and runs at six threads whatever ``THREADS``
says (``CLOCK_SLEW_THREADS`` in the Makefile), because the detailed router's
result depends on the thread count. ``make top-clock-slew`` then ran it in the
build (2,625 s) and wrote a ``5_6_clock_slew.odb`` byte for byte equal to the
scratch copy's (sha256 ``5ac02c46...``), and every step's listing was equal too.

make signoff with the record (commit 9b40f24)
---------------------------------------------

With the final stage reading ``5_6_clock_slew.odb`` and the pending rows of the
top's clocks and record removed, ``make signoff SIGNOFF_ARGS=--record``
(``SIGNOFF_CORES`` 8) ran on the build of that stage, from 03:51 to 04:53. It
kept every stage up to the clock slew split, ran the top's final (87 s, 14
swaps), stream and picture, the whole sign-off of both levels, the own checks
and the table::

  SIGNOFF PASS ring_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  PASS  slack        54 of 54 items passed, 321 s
  PASS  clocks       18 of 18 items passed, 2149 s
  PASS  drc          3 of 3 items passed, 1926 s
  PASS  lvs          7 of 7 items passed, 457 s
  PASS  ir           2 of 2 items passed, 574 s
  N/A   record       31 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pequin_rms: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  scan_shift: PASS (8 chains, 5752 flops)
  scan_shift: PASS (8 chains, 53232 flops)
  reset_sim: PASS (26 control outputs known in every sample after reset)
  SBY  4:44:29 [build/formal/divider_multicycle] DONE (PASS, rc=0)
  check_floorplan: FAIL  clock pin: clk 149.9 um from the strip's middle, allowed 69.1 um
  flat_timing: pass  setup slack: worst 2.8 ps, total negative 0.0 ps at SS
  flat_timing: FAIL  hold slack: worst -17.2 ps, total negative -3110.2 ps at FF
  clock_checks: FAIL  ring_clk insertion: ring_clk at 53139 registers, latest 807.3 ps, mean 690.8 ps, limit 600 ps at SS
  clock_checks: FAIL  axi_clk insertion: axi_clk at 94 registers, latest 742.2 ps, mean 696.5 ps, limit 710 ps at SS
  clock_checks: FAIL  skew across the levels: 134.5 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: FAIL  port registers: ... farthest +60.7 ps, limit 40 ps at SS: 1229 outside
  clock_checks: FAIL  skew across the levels: 131.9 ps ... (FF)
  clock_checks: FAIL  port registers: ... farthest +61.5 ps, limit 40 ps at FF: 1477 outside
  signoff_table: wrote runs/signoff.rst
  signoff: failed: check-floorplan check-flat-timing check-clocks

Both levels are signed off. The top's figures, now its row in
``runs/signoff.csv``: setup +10.4 ps at SS (``func``; +154.4 ps at TT, +223.9 ps
at FF; the test modes +865.7 ps), hold +2.1 ps at FF (+13.7 ps at SS,
+14.1 ps at TT), clock slew 58.853 ps at TT against 60 ps, port register skew
36.9 ps against 47.15 ps at SS, IR drop VDD 0.94% and VSS 0.92% (6.57 mV and
6.47 mV), 160.0 mW, DRC 0 beyond the stock markers, utilization 81.9%. The
tile's row did not change. The own checks fail only on items that
``signoff/pending`` lists, whose figures were brought up to this run. The
tile's sign-off now reads ``record`` as not applicable, because the run wrote
the record rather than comparing it.

The pictures of this layout are ``pequin_rms_clock_slew_final.png`` (final
cells by unit), ``pequin_rms_clock_slew_routed.png`` (the routed stream) and
``pequin_rms_clock_slew_ir.png`` (the drop map of this sign-off run, VDD left,
VSS right).

The margins are thin: clock slew 1.1 ps under its limit on the pins behind
``eco_clock_35``, hold 2.1 ps at FF, setup 10.4 ps at SS.

Commit 9da6edc, which changed only the stage's comments, changes the stage's
input hash, so ``make top-gds`` ran the stage again (2,907 s at six threads),
then the final (89 s) and the stream. ``5_6_clock_slew.odb``, ``6_final.odb``
and ``6_final.v`` came out byte for byte equal to those that were signed off;
``6_final.gds`` has the same size and differs in 1,098 bytes, and those that
were read (the first ten) lie in the date stamps of the library and structure
headers. Sign-off was not run again on it.
