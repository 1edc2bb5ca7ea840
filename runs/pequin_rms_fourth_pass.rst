Top, fourth pass
================

The fourth pass builds the top from an empty ``build/`` with the flow of
commit 90257cb (tiles on an 8.64 um grid, so that their M6 pins lie on the
top's tracks), every stage through ``make top-gds THREADS=12``, on the tile
rebuilt in the same build (``ring_tile_rebuild.rst``), whose abstract and
views were written from its routed database.

Floorplan
---------

``build/pequin_rms/reports/floorplan.txt``:

::

  scan flops        7216
  cells             25906
  cell area         4405.6 um2
  tile              46.062 x 133.920 um
  channel           4.320 um
  bridge band       47.520 um
  SRAM stack        172.800 um, 17.374 um between columns
  north band        86.940 um
  core              52.974 x 1416.420 um
  die               55.566 x 1418.580 um

Against the third pass the channels are 2.16 um narrower and the die 12.96 um
shorter. A script run on the grid stage's database compared each tile's four
M6 control pins with the top's M6 tracks: all 32 lie on a track (in the third
pass 24 lay 16 to 48 nm off).

Placement
---------

``build/pequin_rms/reports/place_summary.txt``:

::

  before setup repair    -159.1 ps worst, -54043.1 ps total
  worst setup slack      -6.6 ps
  total negative slack   -30.7 ps
  cells                  33965 (7216 scan flops, 19118 taps besides)
  SLVT share             2.4 % of cells

Global routing of a placement of the same floorplan in a scratch build (the
tile's placed views, whose clock latency made its clock tree useless for
timing) left no overflow, so the narrower channels route globally.

Clock tree
----------

The clock tree stage took 1,287 s. The trunk's leaves were padded by 6 to 8
buffers to meet the register region, whose registers arrive at 676.9 ps at SS
(626.9 ps ungated) against the tile's own insertion of 260.5 ps; 41 leaves
take the split clock gates, with 90 sibling leaves. ``cts_summary.txt``:

::

  slow  mean insertion  631.9 ps
  slow  setup worst    -8.1 ps, total     -39.7 ps
  slow  hold  worst   -11.5 ps, total   -1537.8 ps
  fast  mean insertion  399.2 ps
  fast  setup worst   219.8 ps, total       0.0 ps
  fast  hold  worst   -23.1 ps, total  -19435.0 ps
  before repair, worst setup -171.9 ps, worst hold -268.5 ps

Against the third pass (-21.7 ps setup, -24.6 ps hold) setup is 13.6 ps
better and hold 1.5 ps better. The hold repair started from 5,030 endpoints,
the worst a scan input of the bridge's SRSP queue.

Route stage
-----------

The route stage took 4,853 s on 12 threads. ``route_summary.txt``:

::

  global route before repair, worst setup -59.3 ps, worst hold -21.3 ps
  global route slow  setup worst   -31.2 ps, total     -80.3 ps
  global route slow  hold  worst    11.3 ps, total       0.0 ps
  global route fast  setup worst   229.4 ps, total       0.0 ps
  global route fast  hold  worst    -4.8 ps, total     -41.3 ps
  global route overflowing cells 0
  antenna violations 0
  router violations 0

The detailed router counted 15,321 violations after its first iteration and
none after the eighth (the stubborn tiles' iteration). With every tile's M6
control pins on the top's tracks, none of the shorts of the second and third
passes (55 and 24) came back. The hold repair after global route started from
1,260 endpoints (-40.9 ps, ``rsp_flit[273]``) and stopped at -4.8 ps with 6
buffers (RSZ-0064); setup after its repair is 31.2 ps short at SS, against
25.8 ps in the third pass.

ECO stage
---------

``flow/top_eco.tcl`` ran to its end for the first time, in 3,822 s on 12
threads, most of it in the detailed route of the whole top. Its probes, each a
session of one corner:

::

  eco_probe: 48 axi_clk register pins miss hold from ring_clk by the margin at FF
  eco_probe: axi_rdata[0]$_SDFFCE_PN0P_/SI takes 5 delay cells, hold -15.2 ps to 42.1 ps
  ...
  eco_probe: axi_aclk takes 2 cells, adding 62.3 ps at SS
  eco_probe: axi_aclk takes 3 cells, adding 39.3 ps at FF
  eco_probe: 46 clock drivers have register clock pins over 50 ps of slew at TT
  eco: 46 clock drivers split, 70 copies added
  eco: 109 delay cells ahead of 48 scan inputs of the register clock
  eco: 3 cells ahead of axi_aclk
  eco: 693 cells added or changed, 693 added, changed or moved; wires of 49148 nets destroyed
  eco: supply pins of 4928 kept cells tied

The repairs found 47 slew misses and 643 hold endpoints (462 hold buffers).
``eco_summary.txt``, timed in the stage's own session with both corners on
the extracted wires:

::

  before slow  setup worst   -67.0 ps, total   -6585.1 ps
  before slow  hold  worst    13.9 ps, total       0.0 ps
  before fast  setup worst   214.8 ps, total       0.0 ps
  before fast  hold  worst    -1.5 ps, total      -7.5 ps
  before slew and capacitance misses 115
  after  slow  setup worst  -184.7 ps, total  -10913.0 ps
  after  slow  hold  worst   -10.2 ps, total     -15.5 ps
  after  fast  setup worst   126.7 ps, total       0.0 ps
  after  fast  hold  worst   -20.8 ps, total   -7825.7 ps
  after  slew and capacitance misses 80
  router violations 0

The route stage's database, extracted, read -67.0 ps at SS where its global
route had estimated -31.2 ps. After the ECO's new route of every signal net,
setup read -184.7 ps: the stage runs no setup repair of its own, and the new
route, made without the route stage's timing-driven repairs in between, came
out slower. Which paths lost the time was not read before the final stage ran.

Final stage and stream
----------------------

The final stage (190 s) swapped 558 cells to SLVT in three setup rounds and
19 for slew, and took none back for hold. ``final_summary.txt``:

::

  slow  mean insertion  697.5 ps
  slow  setup worst   -18.6 ps, total     -24.1 ps
  slow  hold  worst   -10.2 ps, total     -15.5 ps
  fast  mean insertion  454.2 ps
  fast  setup worst   198.8 ps, total       0.0 ps
  fast  hold  worst   -20.8 ps, total    -419.4 ps
  flavour swaps 558
  cells 39814, cell area 60841.2 um2, 81.1 % of the core

``runs/pequin_rms_fourth_pass_final.png`` shows the final cells by unit and
``runs/pequin_rms_fourth_pass_routed.png`` the routed stream.

Whole sign-off
--------------

``signoff run signoff/pequin_rms.toml -j 12`` on the final layout, without
``--only``, started as the stream was written. The checks in the order they
ended (seconds from the start):

::

  PASS  lock, size, placement, structure, design, bench, crossings, equiv, coverage (172 s)
  FAIL  grid         7 of 8 items passed, 280 s
        fail pending/*: nothing fails under the pending row pequin_rms:grid: remove the row
  PASS  gatesim      24 of 24 items passed, 430 s
  PASS  macros       11 of 11 items passed, 435 s
  PASS  power        3 of 3 items passed, 571 s
  PASS  parasitics   3 of 3 items passed, 594 s
  OPEN  electrical   10 of 19 items passed, 601 s
        fail slew/func/SS: 53 pins over; worst place9999/A 0.4327 ns (at most 0.32), place10001/A 0.4277 ns
  PASS  corners      14 of 14 items passed, 613 s
  OPEN  slack        44 of 54 items passed, 614 s
        fail setup/func/SS: -0.018637 ns, u_directory.m3_operation_q[0]$_DFF_P_/QN to
             u_directory.u_tracker.g_entry[1].u_load_gate.u_cell_part1/ENA; 2 of 22398 endpoints miss
        fail hold/func/SS: -0.010208 ns, 1 of 22398 endpoints miss
        fail hold/func/FF: -0.020803 ns, u_directory.u_tracker.g_entry[0].region[23]$_DFF_P_/QN to
             u_directory.m3_operation_q[28]$_DFF_P_/SI; 178 of 22398 endpoints miss
        fail hold/shift/SS: -0.016278 ns, axi_wstrb[0] to u_regs.low_byte$_DFFE_PP_/D; 10 of 22389 endpoints miss
        fail hold/shift/FF: -0.021973 ns, axi_wstrb[0] to u_regs.low_byte$_DFFE_PP_/D; 204 of 22389 endpoints miss
        (capture as shift)
  FAIL  lvs          7 of 8 items passed, 884 s
        fail pending/*: nothing fails under the pending row pequin_rms:lvs: remove the row
  PASS  mutants      2 of 2 items passed, 948 s
  FAIL  ir           2 of 3 items passed, 1164 s
        fail pending/*: nothing fails under the pending row pequin_rms:ir: remove the row
  FAIL  routing      6 of 7 items passed, 1914 s
        fail pending/*: nothing fails under the pending row pequin_rms:routing: remove the row
  PASS  rtl          7 of 7 items passed, 1997 s
  PASS  drc          3 of 3 items passed, 2538 s
        note: the deck ran on 171 of the die's 852 windows; --seed draws others

  PASS  exceptions   3 of 3 items passed, 4373 s
  OPEN  clocks       14 of 18 items passed, 4374 s
        fail port_skew/func/SS/ring_clk: 0.054759 ns (at most 0.04715),
             u_bridge.u_rsp_share.lane[2]$_SDFF_PP0_/CLK at 0.6427, mean 0.6975; 45 of 570 port registers over
        fail slew/func/TT: 166.85 ps (at most 60), tile_reserve_count[20]$_DFF_P_/CLK; 37 of 7217 pins over
        (shift and capture as func)
  PASS  constrained  26 of 26 items passed, 4376 s
  PASS  sdc          29 of 29 items passed, 4390 s
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row pequin_rms:levels: remove the row
  PASS  goals        2 of 2 items passed, 0 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL pequin_rms (not signed off): 21 passed; failed: grid, routing, ir, lvs, levels;
    open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Grid, lvs, ir, routing and levels failed only on their pending rows, which this pass
makes stale: every item of their own passes, and the rows are removed. With
them gone, what fails is all on the pending list (slack, clocks, electrical,
record); sign-off has not been run again with the rows removed. Against the
second pass, the clock slew misses at TT fell from 406 pins (189.2 ps) to 37
(166.9 ps), with the ECO's 70 split clock drivers, and the port register skew
from 88.9 to 54.8 ps. The
drop at the bumps is 6.57 mV on VDD (0.94%) and 6.46 mV on VSS (0.92%);
``runs/pequin_rms_fourth_pass_ir.png`` is its map. The mutants check passes
with 6 surviving mutants, which the pending list holds.

The project's own checks on the same databases:

::

  flat_timing: FAIL  setup slack: worst -18.6 ps, total negative -24.1 ps at SS
  flat_timing: FAIL  hold slack: worst -38.5 ps, total negative -6445.1 ps at FF
  clock_checks: FAIL  ring_clk insertion: ring_clk at 53139 registers, latest 813.2 ps, mean 686.5 ps, limit 600 ps at SS
  clock_checks: FAIL  axi_clk insertion: axi_clk at 94 registers, latest 733.4 ps, mean 688.4 ps, limit 710 ps at SS
  clock_checks: pass  skew within the tile: worst 37.2 ps over 8 copies, limit 80 ps
  clock_checks: FAIL  skew across the levels: 140.5 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: pass  skew between neighbouring tiles: worst 18.9 ps between the slot register means of neighbouring tiles, target 40 ps
  clock_checks: FAIL  port registers: 39569 registers on ring_clk port paths, mean 687.0 ps, farthest +62.1 ps, limit 40 ps at SS
  check_floorplan: pass  SLVT share: 5.8 % of 39798 cells, limit 35 %      (tile 3.1 % of 24087)
  check_floorplan: FAIL  clock pin: clk 149.9 um from the strip's middle, allowed 69.1 um
  scan_shift: PASS (8 chains, 5752 flops)                                  (tile)
  scan_shift: PASS (8 chains, 53232 flops)                                 (top)
  reset_sim: PASS (26 control outputs known in every sample after reset)
  divider_multicycle: DONE (PASS, rc=0)

Flat hold at FF reads 17.7 ps worse than sign-off's at the top, which times
the tiles by their views. Against the second pass, flat setup went from -53.8
to -18.6 ps, flat hold from -51.8 to -38.5 ps, skew across the levels from
179.5 to 140.5 ps and the port registers from +94.8 to +62.1 ps; axi_clk's
latest register moved from 709.1 ps, just inside its limit, to 733.4 ps.

Whole sign-off without the stale rows
-------------------------------------

With the stale rows of grid, ir, routing, lvs and levels removed (commit
e535e24), ``signoff run signoff/pequin_rms.toml -j 5`` ran again on the same
final layout, without ``--only``:

::

  OPEN  electrical   10 of 19 items passed, 580 s
  OPEN  slack        44 of 54 items passed, 583 s
  PASS  ir           2 of 2 items passed, 1708 s
  PASS  routing      6 of 6 items passed, 1776 s
  PASS  drc          3 of 3 items passed, 4207 s
  PASS  mutants      2 of 2 items passed, 4436 s
  OPEN  clocks       14 of 18 items passed, 6041 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN pequin_rms (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every failed item is one of the pending rows, with the same figures as the
first run.
