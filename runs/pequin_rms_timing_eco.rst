Top, timing ECO on the fourth pass
==================================

The fourth pass left the top's sign-off open on slack, clocks and
electrical (``pequin_rms_fourth_pass.rst``). A timing ECO stage,
``flow/top_timing_eco.sh`` (commit c7790ed), now runs between the ECO stage
and the final stage on the fourth pass's routed database; every other stage
kept its database, since their inputs did not change. It was run with
``make top-timing-eco THREADS=10`` and ``make top-gds THREADS=12``.

Why the flow's own sessions missed what sign-off found
------------------------------------------------------

Three differences between the flow's timing sessions and sign-off's came to
light while the probes were compared with sign-off's reports of the fourth
pass:

- In the test modes the kit's clock gates pass no rising edge once SE is held
  at 1, because the condition on their falling arc disables the default arc.
  Sessions with the kit's Liberty therefore left every register behind a clock
  gate untimed in ``shift`` and ``capture``: a probe at FF in ``shift`` found
  22 endpoints under 10 ps of hold where sign-off found 204 under 0.
  Sign-off reads the sequential Liberty with that condition removed, and so
  do the probes now.
- The constraints take their port budgets from the register nearest the mean
  clock arrival when they are read. Read ahead of the extracted wires, they
  took a different reference register. Every session of the stage reads the
  wires first.
- Extraction needs the kit's via resistances (``setRC.tcl``) set first, as
  the final stage and sign-off have them.

With all three in place, the probe at FF in ``shift`` on the fourth pass's
final database gave sign-off's worst endpoints and figures, for example::

  u_regs.low_byte$_DFFE_PP_/D                     -22.0 ps   (sign-off -22.0 ps)
  u_directory.m3_operation_q[28]$_DFF_P_/SI       -20.8 ps   (sign-off -20.8 ps)

The stage
---------

``build/pequin_rms/timing_eco/summary.txt`` and ``repair.txt``:

::

  routed  slow  setup worst  -120.9 ps, total   -4782.0 ps
  routed  fast  hold  worst   -20.8 ps, total    -752.6 ps
  swapped slow  setup worst   -18.6 ps, total     -52.1 ps
  swapped fast  hold  worst   -20.8 ps, total    -752.6 ps
  result  slow  setup worst   -44.7 ps, total    -483.5 ps
  result  slow  hold  worst   -14.0 ps, total     -16.4 ps
  result  fast  hold  worst   -36.8 ps, total    -367.5 ps
  router violations 0
  port register edits 22, split clock drivers 22
  delay cells 590 at 448 pins, 0 pins held back for setup
  cells added, resized or moved 702, signal nets routed again 49226

The extraction with the kit's via resistances and the final stage's swaps
(367 cells to SLVT) give back the fourth pass's -18.6 ps at SS. The probes
then asked for:

- one ``BUFx2_ASAP7_75t_L`` ahead of each of the two port registers more
  than 37 ps early at SS (``u_bridge.u_rsp_share.lane[2]`` at 642.7 ps
  against a mean of 697.5 ps, to 662.9 ps), and SLVT for the 14 split clock
  gates of the mesh port and the 6 leaf buffers ahead of them, which clock the
  227 port registers more than 37 ps late (the latest, 749.4 ps, to 729.4 ps);
  no port register was then more than 37 ps from the mean in that session;
- 22 clock drivers split for clock slew at TT, among them ``clock_channel_5``,
  which stood 134 um from its five registers (166.9 ps at sign-off);
- 590 delay cells at 448 pins, the most that any of the nine sessions (three
  modes at SS, TT and FF) asked for at each pin: 590 at FF in ``shift`` and
  ``capture``, 520 at FF in ``func``, up to 86 at TT and 42 at SS. The worst
  hold before them was -33.2 ps, at FF, after the clock edits.

The repair session then inserted 21 buffers for slew with the test controls
free and mended the 46 setup endpoints left under 0 ps by 45 threshold swaps
and one size-up. Legalization moved 702 cells, 13.2 um at most. The global
route of the touched nets had no overflow. The detailed route of every signal
net on the kept guides took 31 minutes at 10 threads, from 17,330
violations after its first iteration to 0.

The stage's own extraction read setup at -44.7 ps at SS, 26 ps worse than
before it; the final stage's 103 SLVT swaps took it to -26.3 ps:

::

  slow  mean insertion  693.1 ps
  slow  setup worst   -26.3 ps, total    -142.5 ps
  slow  hold  worst   -14.0 ps, total     -16.4 ps
  fast  setup worst   222.9 ps, total       0.0 ps
  fast  hold  worst   -36.8 ps, total    -435.4 ps
  flavour swaps 103
  cells 40450, cell area 60884.3 um2, 81.1 % of the core

The hold figure at FF comes from the two-corner session, which gives the
divided clock the slow corner's latency; sign-off's figures follow.
``runs/pequin_rms_timing_eco_final.png`` shows the final cells by unit and
``runs/pequin_rms_timing_eco_routed.png`` the routed stream.

A first trial of an incremental detailed route, with only the touched nets'
wires destroyed, stopped with DRT-1231 at scan enable pins of untouched nets
(``u_bridge.u_rsp_share.entry[757]$_DFF_P_/SE``, then
``u_bridge.u_req_queue.entry[76]$_DFF_P_/SE``) and, once those nets lost their
wires too, ended with 4 shorts between one of them and its neighbours. That is
why the stage routes every signal net again.

Whole sign-off
--------------

``signoff run signoff/pequin_rms.toml -j 12`` on the final layout, with the
tile signed off again on the bench of commit 57b4cea:

::

  OPEN  electrical   10 of 19 items passed, 389 s
        fail slew/func/SS: 40 pins over; worst u_directory.u_tracker.g_entry[4].u_load_gate.u_cell/SE 0.4172 ns (at most 0.32)
  OPEN  slack        44 of 54 items passed, 392 s
        fail setup/func/SS: -0.026251 ns (at least 0), u_directory.m3_operation_q[0]$_DFF_P_/QN to u_directory.u_tracker.g_entry[6].u_load_gate.u_cell_part1/ENA; 12 of 22412 endpoints miss
        fail hold/func/FF: -0.036796 ns (at least 0), u_directory.m3_operation_q[38]$_DFF_P_/QN to u_directory.m3_operation_q[39]$_DFF_P_/SI; 39 of 22412 endpoints miss
        fail hold/shift/FF: -0.036796 ns (at least 0), ... 28 of 22403 endpoints miss
  PASS  mutants      2 of 2 items passed, 557 s
  PASS  lvs          7 of 7 items passed, 667 s
  PASS  ir           2 of 2 items passed, 845 s
  PASS  routing      6 of 6 items passed, 1316 s
  PASS  drc          3 of 3 items passed, 1731 s
  OPEN  clocks       15 of 18 items passed, 3317 s
        fail slew/func/TT: 135.16 ps (at most 60), u_directory.m3_operation_q[39]$_DFF_P_/CLK; 9 of 7217 pins over
  SIGNOFF OPEN pequin_rms (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass
     - After the timing ECO
   * - Setup at SS
     - -18.6 ps, 2 endpoints
     - -26.3 ps, 12 endpoints
   * - Hold at FF, func
     - -20.8 ps, 178 endpoints
     - -36.8 ps, 39 endpoints
   * - Hold at FF, shift and capture
     - -22.0 ps, 204 endpoints (-1.314 ns in all)
     - -36.8 ps, 28 endpoints (-0.373 ns in all)
   * - Port register skew at SS
     - 54.8 ps, 45 of 570 over
     - 37.7 ps, none over (pass)
   * - Clock slew at TT
     - 166.9 ps, 37 pins
     - 135.2 ps, 9 pins
   * - Slew at SS
     - 432.7 ps, 53 pins
     - 417.2 ps, 40 pins
   * - IR drop, VDD and VSS
     - 0.94%, 0.92%
     - 0.94%, 0.92%

The worst hold, the SRAM pins among the other hold misses and the clock slew
come from one split. ``eco_split_13`` took ``u_directory.m3_operation_q[39]``,
``u_directory.aux_tag[0]`` and the clock pins of the SRAMs of ways 0 and 4 off
a leaf buffer, and was placed amid the instances' origins. An SRAM's origin
lies about 42 um from its clock pin, so the copy drives a long net
(60.4 fF): its registers' clock arrives late (hold at FF -36.8 ps into
``m3_operation_q[39]/SI``, -31.4 ps into the two SRAMs' write data), with
135.2 ps of slew at TT. The hold probes could not see it, since the new nets
carry no parasitics in their sessions. The setup misses are the fourth pass's
paths into the tracker's load gate enables, now on 12 endpoints; the stage's
copies of seven of these gates for clock slew load the same enable logic,
which is the likely cause and was not traced. The slew misses are on the
clock gates' test enable pins, which the stage's ``repair_design`` (21
buffers) did not reach after the new route.

The project's own checks on the same databases:

::

  flat_timing: FAIL  setup slack: worst -26.3 ps, total negative -127.9 ps at SS
  flat_timing: FAIL  hold slack: worst -36.8 ps, total negative -2772.4 ps at FF
  clock_checks: FAIL  ring_clk insertion: ring_clk at 53139 registers, latest 792.1 ps, mean 683.5 ps, limit 600 ps at SS
  clock_checks: FAIL  axi_clk insertion: axi_clk at 94 registers, latest 732.6 ps, mean 687.6 ps, limit 710 ps at SS
  clock_checks: pass  skew within the tile: worst 37.2 ps over 8 copies, limit 80 ps
  clock_checks: FAIL  skew across the levels: 123.3 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: pass  skew between neighbouring tiles: worst 18.9 ps between the slot register means of neighbouring tiles, target 40 ps
  clock_checks: FAIL  port registers: 39569 registers on ring_clk port paths, mean 683.9 ps, farthest +57.3 ps, limit 40 ps at SS
  check_floorplan: pass  SLVT share: 5.6 % of 40434 cells, limit 35 %
  scan_shift: PASS (8 chains, 53232 flops)

``runs/pequin_rms_timing_eco_ir.png`` is the drop map of this sign-off run.

Second round
------------

The flow of commit 452c29c changes two things against c7790ed. For clock
slew, a clock gate, or a buffer whose registers see at most 80 ps at TT, takes
its SLVT flavour instead of being split; only buffers above 80 ps are split,
and a split leaves macro clock pins on the driver and places each copy amid its
sinks' pins. The stage ran again on the fourth pass's ECO database
(``make top-gds THREADS=10`` in a build copied from the first round's, up to
the ECO stage):

::

  result  slow  setup worst   -48.8 ps, total    -378.4 ps
  result  slow  hold  worst    -5.2 ps, total      -5.2 ps
  result  fast  hold  worst    -4.7 ps, total     -20.5 ps
  router violations 0
  port register edits 22, clock drivers swapped or split 22
  delay cells 549 at 428 pins, 0 pins held back for setup
  cells added, resized or moved 623, signal nets routed again 49249

19 clock drivers were swapped and 3 buffers split (``clock_channel_5``,
``eco_clock_69``, ``clkbuf_leaf_84_clock_region_3``). The detailed route took
26 minutes at 10 threads, to 0 violations. The final stage's 75 swaps gave
-29.3 ps of setup at SS and -4.7 ps of hold at FF in its two-corner session;
40,390 cells, 81.1% of the core.

Only slack and electrical were signed off on this layout
(``signoff run signoff/pequin_rms.toml --only slack,electrical -j 12``):

::

  OPEN  electrical   10 of 19 items passed, 345 s
        fail slew/func/SS: 13 pins over; worst u_directory.u_tracker.g_entry[5].u_load_gate.u_cell/SE 0.3931 ns (at most 0.32)
  OPEN  slack        50 of 54 items passed, 346 s
        fail setup/func/SS: -0.029266 ns (at least 0), u_directory.m3_operation_q[0]$_DFF_P_/QN to u_directory.u_tracker.g_entry[6].u_load_gate.u_cell_part1/ENA; 9 of 22398 endpoints miss
        fail hold/func/FF: -0.003866 ns (at least 0), mesh_rx_flit[25] to rsp_flit[25]$_DFF_P_/D; 8 of 22398 endpoints miss
        fail hold/shift/FF: -0.002978 ns (at least 0), mesh_rx_flit[25] to rsp_flit[25]$_DFF_P_/D; 3 of 22389 endpoints miss
  SIGNOFF PARTIAL pequin_rms (not signed off): 0 passed; open: slack, electrical

Hold now passes at SS and TT in every mode and misses by 3.9 ps at most at FF,
on input paths from ``mesh_rx_flit``; slew is over on 13 pins against 40. Setup
is unchanged in kind, 9 endpoints into the tracker's load gate enables, so the
clock gate copies were not its cause. The clocks check and the rest of sign-off
were not run on this layout, for lack of time, so its port register skew and
clock slew are not known.

The project's own checks on the second round's databases:

::

  flat_timing: FAIL  setup slack: worst -29.3 ps, total negative -125.4 ps at SS
  flat_timing: FAIL  hold slack: worst -22.1 ps, total negative -3325.1 ps at FF
  clock_checks: FAIL  ring_clk insertion: ring_clk at 53139 registers, latest 796.6 ps, mean 687.7 ps, limit 600 ps at SS
  clock_checks: FAIL  axi_clk insertion: axi_clk at 94 registers, latest 735.6 ps, mean 690.5 ps, limit 710 ps at SS
  clock_checks: FAIL  skew across the levels: 125.1 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: pass  skew between neighbouring tiles: worst 18.8 ps between the slot register means of neighbouring tiles, target 40 ps
  clock_checks: FAIL  port registers: 39569 registers on ring_clk port paths, mean 688.2 ps, farthest +57.5 ps, limit 40 ps at SS

The flat hold's worst, ``rsp_flit[25]/D`` from ``mesh_rx_flit[25]``, is the
endpoint that sign-off reads at -3.9 ps; the flat session reads it 18 ps
worse, as it did in the fourth pass. The scan shift and the SLVT share were
not run on the second round's databases.
