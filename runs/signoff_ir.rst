Both levels signed off: IR drop at 1.25 times the workload, timing and power
============================================================================

This record reads the sign-off of both levels on the build of commit 9b40f24,
written by ``make signoff SIGNOFF_ARGS=--record`` (``pequin_rms_clock_slew.rst``).
The top is the one signed off at that commit, and the tile is the one signed off
in the same build. Nothing was rebuilt and sign-off was not run again. The
``6_final.odb`` of each level in ``build/`` has the SHA-256 that sign-off's
``report.json`` lists as its input, which was compared for both levels.

IR drop at 1.25 times the workload
----------------------------------

The specification's limit is 3% per rail at 1.25 times the workload's power.
Sign-off judges each level at the workload itself against its share, 0.4% for
the tile and 2.0% for the top, and does not add the levels. The project's own
check ``scripts/ir_scaled.py`` (``make check-ir-scaled``, now in
``SIGNOFF_CHECKS``) does that. It reads sign-off's node lists
``build/signoff/LEVEL/ir/VDD.voltage.csv`` and ``VSS.voltage.csv`` of both
levels with the solver's summaries beside them, scales each drop by 1.25, and
adds the tile's worst drop to the top's worst drop on each rail. The grid is
resistive and every load draws a fixed current, so the drop scales with the
power. The workload is the bench's ``test=workload``, the power virus.

The check takes the top's worst node anywhere, not the top's drop at the
tiles' pins. The top's solver draws each tile copy's current at one node at the
tile's centre (``u_tile_0`` to ``u_tile_7`` in the node list, on M1 at
x 27.78 um), which is not a pin of the tile, and the grid nodes under the tile's
M6 pins are not in the list. A node that draws no current lies at a weighted
mean of its neighbours, so the lowest voltage of the whole grid is found at a
node that draws current, and the list holds every one of them (checked once by
hand: all 40,665 instances that the top's solver script gives a power appear in
the VDD list). The top's worst node therefore bounds the drop at every tile
pin. The tile's own run holds its pins at the ideal supply, and each node inside
it sits at a weighted mean of its pin voltages less its own drop, so the sum
bounds the drop in every tile copy. The bound is pessimistic because the top's
worst nodes are the directory SRAMs, north of the tiles. With the top's drop at
the tile nodes instead, the sum is 0.66% on VDD and 0.84% on VSS.

Its lines (``make check-ir-scaled CHECK_DIR=...`` on the build of 9b40f24)::

  ir_scaled: note  ring_tile VDD: worst 2.35 mV at FILLER_5_669 (37.26, 2.43) of 91601 nodes, 2.94 mV or 0.42% at 1.25 times (share 0.50%)
  ir_scaled: note  ring_tile VSS: worst 2.58 mV at FILLER_10_639 (35.64, 3.78) of 91601 nodes, 3.22 mV or 0.46% at 1.25 times (share 0.50%)
  ir_scaled: note  pequin_rms VDD: worst 6.57 mV at u_directory.g_way\[0\].u_sram.u_macro (9.66, 1178.93) of 350530 nodes, 8.21 mV or 1.17% at 1.25 times (share 2.50%)
  ir_scaled: note  pequin_rms VSS: worst 6.47 mV at u_directory.g_way\[1\].u_sram.u_macro (9.66, 1221.74) of 350530 nodes, 8.09 mV or 1.16% at 1.25 times (share 2.50%)
  ir_scaled: note  pequin_rms VDD at the tile copies: worst 1.69 mV at 1.25 times at u_tile_3 (27.78, 628.38), best 1.10 mV; with the tile's worst 4.63 mV or 0.66%
  ir_scaled: note  pequin_rms VSS at the tile copies: worst 2.67 mV at 1.25 times at u_tile_7 (27.78, 75.03), best 1.78 mV; with the tile's worst 5.89 mV or 0.84%
  ir_scaled: pass  VDD: ring_tile 2.94 mV + pequin_rms 8.21 mV = 11.15 mV, 1.59% at 1.25 times, limit 3.0%
  ir_scaled: pass  VSS: ring_tile 3.22 mV + pequin_rms 8.09 mV = 11.31 mV, 1.62% at 1.25 times, limit 3.0%
  ir_scaled: PASS (2 rails)

Percentages are of the 0.7 V supply.

==========  ====  ===============  ===============  ==================
Level       Rail  At the workload  At 1.25 times    Limit at 1.25 times
==========  ====  ===============  ===============  ==================
ring_tile   VDD   2.35 mV, 0.34%   2.94 mV, 0.42%   0.5% (share)
ring_tile   VSS   2.58 mV, 0.37%   3.22 mV, 0.46%   0.5% (share)
pequin_rms  VDD   6.57 mV, 0.94%   8.21 mV, 1.17%   2.5% (share)
pequin_rms  VSS   6.47 mV, 0.92%   8.09 mV, 1.16%   2.5% (share)
sum         VDD   8.92 mV, 1.27%   11.15 mV, 1.59%  3.0%
sum         VSS   9.04 mV, 1.29%   11.31 mV, 1.62%  3.0%
==========  ====  ===============  ===============  ==================

The maps at 1.25 times are ``ring_tile_ir_scaled.png`` and
``pequin_rms_ir_scaled.png``, VDD left and VSS right, each with its colour bar
from no drop to its own worst node (3.22 mV for the tile, 8.21 mV for the top).
``flow/ir_image.py`` made them from the same node lists, and now takes
``FACTOR`` to scale the drop and ``SPREAD`` to spread lone nodes over empty
pixels nearby::

  LEVEL=ring_tile IR_DIR=build/signoff/ring_tile/ir FACTOR=1.25 OUTPUT=runs/ring_tile_ir_scaled.png $PYTHON_EXE flow/ir_image.py
  LEVEL=pequin_rms IR_DIR=build/signoff/pequin_rms/ir FACTOR=1.25 PIXEL=0.5 SCALE=2 SPREAD=3 \
    OUTPUT=runs/pequin_rms_ir_scaled.png $PYTHON_EXE flow/ir_image.py

In the top's map each SRAM and each tile copy is one node spread over a square
about 6 um wide, and the tile's own drop is not painted into its copies. The
tile's map shows its hot spot on the south edge, east of the middle, where
sign-off names ``place4047`` and ``input412`` as the worst nodes.

The check was seen to fail on the bad inputs of its test group
(``TEST_OUT=... scripts/test_checks.sh ir``, 6 cases as expected): a tile node
pulled 20 mV low (``tests/cases/ir_hot_spot.awk``, VDD at 4.74%), a line cut
short, a node list with its header alone, the top's tile copies under other
names, and a missing folder. It also fails when a node list ends short of the
solver's own worst figure.

Timing by mode and corner
-------------------------

The worst slack of every path in sign-off's reports
``build/signoff/LEVEL/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, in ps.
These equal the figures in ``report.json``. Setup counts the ports' paths, so
the tile's setup at SS is the output path to ``ring_nb_out[30]`` (+37.7 ps on
paths between registers), and the top's setup in the test modes is the path from
``clk`` to the forwarded ``axi_aclk`` (+5,494.9 ps between registers).

==========  =======  ==========  ==========  ==========  =======  =======  =======
Level       Mode     Setup SS    Setup TT    Setup FF    Hold SS  Hold TT  Hold FF
==========  =======  ==========  ==========  ==========  =======  =======  =======
ring_tile   func     +5.0        +49.6       +74.3       +10.1    +9.8     +6.7
ring_tile   shift    +5,344.7    +5,497.0    +5,559.5    +10.1    +9.8     +6.7
ring_tile   capture  +5,344.7    +5,497.0    +5,559.5    +10.1    +9.8     +6.7
pequin_rms  func     +10.4       +154.4      +223.9      +13.7    +14.1    +2.2
pequin_rms  shift    +865.7      +896.9      +920.1      +13.7    +14.1    +2.1
pequin_rms  capture  +865.7      +896.9      +920.1      +13.7    +14.1    +2.1
==========  =======  ==========  ==========  ==========  =======  =======  =======

Sign-off times the top with the tile's Liberty views, not flat. The flat timing
across the levels comes from ``build/checks/flat_timing_SS.log`` and
``flat_timing_FF.log``, written by ``make check-flat-timing`` in the same
``make signoff`` with ``scripts/flat_timing.tcl`` as of commit 9b40f24. It
reads both final netlists, stitches the parasitics and times ``func`` only, setup
at SS and hold at FF::

  flat_timing: pass  setup slack: worst 2.8 ps, total negative 0.0 ps at SS
  flat_timing: FAIL  hold slack: worst -17.2 ps, total negative -3110.2 ps at FF

The worst setup path ends at ``u_bridge.arrival_out[38]``. The worst hold path
runs from ``mesh_rx_flit[110]`` to ``rsp_flit[110]``, which sign-off passes at
+2.2 ps, and the axi_clk group's worst is -7.5 ps at ``axi_rdata[24]`` from
``scan_in[1]``. The miss stands in ``signoff/pending`` under ``flat_timing``.
The flat session did not time TT or the test modes.

Power by group
--------------

Sign-off's power check splits the power by group, so no session of the
project's own was run. The figures are those of ``report.json``, at TT on the
workload, with extracted parasitics, in mW.

==========  =====  ==========  =============  ======  ======
Level       Clock  Sequential  Combinational  Macro   Total
==========  =====  ==========  =============  ======  ======
ring_tile   1.76   5.39        5.64           0       12.79
pequin_rms  4.90   4.83        8.15           142.14  160.02
==========  =====  ==========  =============  ======  ======

The top's macro power is the eight tile copies at 12.79 mW each (102.31 mW) and
the eight directory SRAMs at 4.98 mW each (39.83 mW). Each SRAM counts with
2.98 mW from its Liberty view plus the 2.0 mW that the limits file gives as
``macro_mw``, since sign-off adds the two, so the top's power and drop are
higher than with the specification's 2 mW for each SRAM.

Not checked
-----------

- That the top's solver draws each tile copy's current at its centre node is
  read from the node list (one row for each copy at the tile's centre, on M1),
  not from the solver's documentation. The verdict does not rest on it.
- The package's drop and the glitch power are left out, as sign-off leaves
  them out. The workload's activity comes from a run without cell delays.
- The flat timing at TT and in the test modes was not run, and the flat hold
  misses at FF.
- Whether the hot-spot straps cost timing was not compared here.
- The change to ``flow/ir_image.py`` changes the input hash of the tile's
  drop picture stage, so ``make tile-ir`` draws that picture again.
