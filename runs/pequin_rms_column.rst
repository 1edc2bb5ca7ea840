Both levels, with the agent buffers' delay cells in their column (agent column run)
===================================================================================

Sign-off of the layout of commit 3b98dd7, built from a clean checkout, failed
on items that the pending list did not cover:

- ``grid:pins`` and ``ir:run``: 9,860 supply pins of 4,930 cells on no net,
  the agent port buffers and the fold buffers among them.
- ``lvs:shorts``: one net joining VDD, VSS, ``eco_hold_net_379216517`` and
  ``eco_hold_net_382216547``.
- ``routing:rules``: shorts on M4 and M5 between ``u_tile_5`` and ``u_tile_7``
  and the nets of ``agent5_tx_flit[170]`` and ``agent7_tx_flit[170]`` at the
  tiles' west pins, and 47 shorts on M6 over tile 5, those named between VDD
  and ``eco_hold_net_379216517``.
- ``drc``: four ``M6.AUX.3`` markers (M6 may not bend) over tile 5.
- ``clocks:slew`` at TT: 61.72 ps on two directory clock pins, against 60 ps.

This run finds the causes, mends the flow and lays out the top again, with the
RTL of 67015db, at 8 threads. The tile was built again from an empty build
with the flow of 1492c7a, whose final stage ties the supply pins of kept cells
as well, and reads the same sign-off figures as in the lag balance run.

Causes and changes
------------------

``global_connect`` passes over dont_touch cells (ODB-0383). The agent port
buffers and the fold buffers are kept from the floorplan on, and only the ECO
stage tied their supply pins, which is outside the chain since 8f3613a.

The tree stage's hold probes asked for one delay cell ahead of each of the
kept port buffers of ``agent5_tx_flit[170]`` and ``agent7_tx_flit[170]``. The
column west of the tiles is blocked but for its buffers, so the legalization
with the unchanged cells locked found no site (DPL-0036), every cell was then
legalized free, with a largest move of 50.7 um, and these two cells went into
the channels between tiles. Their nets ran from the tiles' west pins to the
channels and back, and both cells kept their supply pins on no net. The
detailed router of the lag balance run stood at 37 to 52 violations from its
46th to its 62nd iteration.

=============================================  =======  ==================================================
Change                                         Commit   Effect in this run
=============================================  =======  ==================================================
Supply pins of kept cells tied in the top's    1492c7a  ``grid`` and ``ir`` pass: 0 supply pins on no net
grid stage and in the final stage of both
levels (``flow/tie_supplies.tcl``)
Delay cells ahead of kept agent buffers        b1c11b5  both cells beside their buffers; the locked
placed on free sites beside them in the                 legalization succeeds, largest move 12.0 um
column, the blockage split around them
Clock slew probe margin at TT 45 ps, was 50    b1c11b5  two clock drivers split; clock slew 58.8 ps at TT
The ECO's repair step ties the supply pins     919a7b0  no ODB-0383 before routing
of those cells
Route stage's two-corner hold repair given     a500867  setup -24.6 ps at SS in place of -117.8 ps
a margin of -1 ns                                       (hold below)
=============================================  =======  ==================================================

Routing
-------

With the two cells in the column, the detailed router reached no violation in
its eighth iteration, in about 23 minutes, both in the first route (flow of
b1c11b5) and in this run::

  [INFO DRT-0199]   Number of violations = 19345.
  [INFO DRT-0199]   Number of violations = 3917.
  [INFO DRT-0199]   Number of violations = 3278.
  [INFO DRT-0199]   Number of violations = 173.
  [INFO DRT-0199]   Number of violations = 25.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

The route stage took 2,342 s, against 80 to 90 minutes in the lag balance run.

The first route and the hold repair
-----------------------------------

The first route kept the route stage's hold repair, bound by 10 ps of setup.
After its setup repair at global route setup read +35.0 ps at SS. The hold
repair then put 65 delay cells in, among them ``HB4xp67`` cells of 127.6 ps
right behind ``bist_done`` and of 122.0 ps and 178.3 ps further on its path into
the SRAMs' write data, and setup fell to -267.2 ps. Its sign-off read setup -117.8 ps
at SS (114 endpoints) and hold -31.8 ps at FF (46). This is the third run in
which that repair put such cells on setup paths, bound or not, so this run
leaves hold at global route to the tree stage's one-corner mend.

Results
-------

Sign-off, ``signoff run signoff/pequin_rms.toml -j 10 --record``::

  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  electrical   10 of 19 items passed
  OPEN  slack        41 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  FAIL  clocks       15 of 18 items passed
  SIGNOFF FAIL pequin_rms (not signed off): 26 passed; failed: clocks; open: slack, electrical

The clocks check failed on the port registers, which the pending list did not
list, and the list now has a row for them. With it, ``signoff run
signoff/pequin_rms.toml --only slack,electrical,clocks`` on the same layout
reads::

  OPEN  electrical   10 of 19 items passed
  OPEN  slack        41 of 54 items passed
  OPEN  clocks       15 of 18 items passed

=============================  ==================  ==================  ==================
Top                            Lag balance run     First route         This run
                                                   (b1c11b5)           (a500867)
=============================  ==================  ==================  ==================
router violations              37 to 52, stopped   0                   0
supply pins on no net          9,860 (3b98dd7)     0                   0
setup at SS                    -                   -117.8 ps           -24.6 ps (9)
hold at FF                     -                   -31.8 ps (46)       -81.3 ps (236)
hold at TT                     -                   -1.6 ps (1)         -54.8 ps (54)
output hold at FF              -                   -1.0 ps             -0.07 ps (1)
slew, worst of pins over       -                   454.8 ps (147)      486.0 ps (155)
clock slew at TT               61.72 ps (3b98dd7)  57.8 ps             58.8 ps
port registers at SS, FF       -                   51.5, 65.6 ps       53.1, 67.6 ps
drop VDD, VSS                  -                   1.21%, 1.07%        1.21%, 1.07%
power on the workload          -                   199.6 mW            199.6 mW
=============================  ==================  ==================  ==================

The worst hold at FF runs from ``u_directory.write_word_q[13]`` into SRAM way
3's write data. The final stage reads the SRAM's clock at 484.9 ps and the
register's at 325.7 ps. The first route's hold repair mended most such pins,
so dropping it moved the top's miss from setup to hold.

The project's own checks on this layout: the scan shift passes through every
chain of both levels (8 chains of 5,752 flops in the tile, 53,408 flops at the
top), the reset simulation, the divider proof, the floorplan, bump and SLVT
checks pass (SLVT 9.2% of 40,177 cells at the top), and the drop at 1.25 times
the workload sums to VDD 2.15% and VSS 1.88% against 3%. Flat timing reads
-24.6 ps of setup at SS and -81.3 ps of hold at FF. The clock check reads the
skew across the levels at 136.3 ps at SS and 158.2 ps at FF, the port
registers up to +66.0 ps at SS and +109.1 ps at FF against 40 ps, and the
latest ring clock register at 604.9 ps against 600 ps.

What is not done
----------------

Hold at FF and TT, setup at SS, slew on the direct queue's clock gate enables,
the port registers, the skew across the levels and the latest insertion are
missed and listed in ``signoff/pending``. The top is not signed off.
