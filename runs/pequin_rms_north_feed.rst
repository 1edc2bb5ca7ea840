Top with the register feed one stage short of the north band (north feed run)
=============================================================================

The top laid out again at 8 threads with the RTL of 67015db, the tree stage of
56e689d and the final stage of ddc69e2, on the tile built again from an empty
build at 0d20045. The tile's stages are the same at every commit named here.

The tile
--------

Built from an empty build at 0d20045 (route stage 0 violations in its sixth
iteration), ``signoff run signoff/ring_tile.toml -j 6`` reads::

  SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +11.4 ps at SS, hold +6.4 ps at FF and 17.194 mW, the figures of
the agent column run.

Causes and changes
------------------

The tree stage of the flow of 0d20045, built again from an empty build in this
session, balanced every branch of the top's tree within 10 ps of its target of
519.7 ps at SS but one: the north band's ungated registers, at a mean of
569.8 ps (549.9 to 592.9 ps). That band's tap hung on the register feed's fifth
segment, one feed buffer beyond the segment that feeds the bridge and SRAM
bands' taps, and pad buffers can only delay a branch. Its routing lag, read on
a global route of the tree, was 85 to 110 ps, against 10 to 43 ps for the
bridge band.

The scan enable of the bridge direct queue's kept clock gate (``net12245``,
24 split gate parts and 30 flops over 120 um of the north band) read at most
253 ps on placement estimates of that tree database and 486.0 ps routed in the
agent column run's sign-off. The tree stage had repaired the test controls'
nets on placement estimates only.

=============================================  =======  ==================================================
Change                                         Commit   Effect in this run
=============================================  =======  ==================================================
Register feed ends one stage short of the      56e689d  feed of 4 buffers to 1,236.1 um; the north band's
north band's middle; that band's tap hangs              tap on ``clock_region_4``; its routing lag 21.8 to
on the feed's last segment                              47.1 ps; balanced at 516.8 ps (504.8 to 532.8 ps),
                                                        every branch from 504.8 to 535.7 ps
Test controls' nets repaired again on a        56e689d  97 slew violations found with the margin, 146
global route's wires, slew margin 20%                   buffers in 96 nets
Final stage: ``get_cells -of_objects`` gives   ddc69e2  the final stage of 56e689d stopped with
no cell for a top-level port's pin                      'Empty command name ""' in the flavour swaps'
                                                        hold check, on a hold path ending at
                                                        ``scan_out[6]``; with the change it ran through
=============================================  =======  ==================================================

Routing
-------

The tree stage took 3,922 s and the route stage 4,413 s on this machine. At
global route, after the repairs, setup read +12.0 ps at SS, with no
overflowing cell. The detailed router reached no violation in its eighth
iteration::

  [INFO DRT-0199]   Number of violations = 20001.
  [INFO DRT-0199]   Number of violations = 3720.
  [INFO DRT-0199]   Number of violations = 2993.
  [INFO DRT-0199]   Number of violations = 164.
  [INFO DRT-0199]   Number of violations = 34.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.

The final stage (both corners in one session) read::

  slow  mean insertion  506.2 ps
  slow  setup worst   -20.0 ps, total    -252.7 ps
  fast  mean insertion  381.6 ps
  fast  hold  worst   -29.5 ps, total  -13924.4 ps
  flavour swaps 773
  cells 40104, cell area 60876.1 um2, 81.0 % of the core

Its slow hold figure (-94.9 ps) comes from a session with both corners loaded
and is not sign-off's.

The clock after routing
-----------------------

Mean late arrivals at SS on the final stage's extraction, by branch (a scratch
session, one corner loaded), against the tree stage's balance, which counts
each branch's lag on a global route of the tree:

==========================  ============  ==========================
Branch                      Balanced      Routed, mean (range)
==========================  ============  ==========================
bridge band registers       520.1 ps      526.8 ps (510.1 to 540.2)
SRAM band registers         520.7 ps      561.3 ps (530.4 to 590.7)
north band registers        516.8 ps      573.4 ps (556.0 to 590.6)
gate groups                 518 to 536    536.8 to 541.7 ps (means)
channel groups              505 to 531    501.7 to 557.6 ps
tiles' clock pins           -             252.6 to 275.3 ps
==========================  ============  ==========================

The SRAM and north bands come 41 and 57 ps later than balanced, the bridge band
7 ps. In this run's global route at the route stage, the feed's segments and
the bands' tap nets lie on M6 and M7 (their lower layers only under their
pins); in the tree database after its repairs, whose wires the tree stage's
hold probes read, the bands' tap nets lay on M4 and M5. In the route stage of
the flow of 0d20045, ``clock_region_4`` took 133 um of M3 and the bridge band's
tap net M4 and M5. Which of the global router's inputs decides this was not
found: in scratch routes of the tree database of 0d20045 before its hold
probes, it kept these nets on M6 and M7 with ideal clocks and not with
propagated ones, and not on that stage's final database with ideal clocks; on
the tile, ideal and propagated clocks gave the same routes. The lag of the SRAM and north bands after routing is not
mended in this run.

Results
-------

Sign-off, ``signoff run signoff/pequin_rms.toml -j 10 --record``::

  PASS  grid         7 of 7 items passed
  OPEN  electrical   10 of 19 items passed
  OPEN  slack        41 of 54 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  clocks       15 of 19 items passed
  SIGNOFF FAIL pequin_rms (not signed off): 26 passed; failed: clocks; open: slack, electrical

The clocks check failed on clock slew at TT, 63.4 ps against 60 ps on 3 of
7,393 clock pins (``u_directory.g_ring[3].entry[57]/CLK`` the worst), which the
pending list did not hold, and on the pending row of the port registers' clocks,
under which nothing fails any more. The row for clock slew is added and the
port register row removed. With them, ``signoff run signoff/pequin_rms.toml
--only clocks -j 10`` on the same layout reads::

  OPEN  clocks       15 of 18 items passed The other figures against the agent column run:

=============================  ==================  ==================
Top                            Agent column run    This run
                               (a500867)           (56e689d, ddc69e2)
=============================  ==================  ==================
router violations              0                   0
setup at SS                    -24.6 ps (9)        -20.0 ps (40)
hold at FF                     -81.3 ps (236)      -29.5 ps (142)
hold at TT                     -54.8 ps (54)       -14.6 ps (16)
hold at SS                     -25.5 ps (3)        -2.1 ps (1)
output hold at FF              -0.07 ps (1)        -2.4 ps (23)
slew, worst of pins over       486.0 ps (155)      371.7 ps (81)
clock slew at TT               58.8 ps             63.4 ps (3 over)
port registers, sign-off       53.1 ps at SS       within 47.15 ps
drop VDD, VSS                  1.21%, 1.07%        1.23%, 1.07%
power on the workload          199.6 mW            199.6 mW
=============================  ==================  ==================

The worst hold at FF now runs from ``u_mesh_port.fifo_entry[309]`` into
``u_directory.m2_operation_q[26]``, where the agent column run's worst ran into
SRAM way 3's write data. The worst setup is the
same path as before, into a tracker load gate enable.

The project's checks on this layout (``make -k check-clocks check-flat-timing
check-scan check-reset check-divider check-floorplan check-bumps check-slvt``)::

  clock_checks_pequin_rms_SS: latest ring_clk register 590.6 ps (limit 600, pass),
    skew across the levels 119.6 ps (FAIL), port registers up to +64.4 ps on
    u_mesh_port.tx_credit_q[1] (FAIL)
  clock_checks_pequin_rms_FF: skew across the levels 124.4 ps (FAIL), port
    registers up to +85.3 ps (FAIL)
  flat_timing SS: setup -20.0 ps, 40 endpoints, all inside the top (FAIL)
  flat_timing FF: hold -29.5 ps inside the top (132 endpoints), -8.7 ps on
    222 agent outputs, -19.3 ps on 10 inputs (FAIL)
  scan_shift: 8 chains of 5,752 flops (tile), 53,408 flops (top), PASS
  reset_sim, check_floorplan (both levels), SLVT 8.5% of 40,088 cells: PASS
  check-divider (proof and cover) and check-bumps: PASS
  check-ir-scaled: VDD 2.17%, VSS 1.88% at 1.25 times the workload, tile and
    top summed (limit 3%): PASS

What is not done
----------------

The routed lag of the SRAM and north bands, the skew across the levels, the
port registers in the project's check, setup at SS, hold at FF, TT and SS,
output hold, slew and clock slew at TT are missed and listed in
``signoff/pending``. The top is not signed off.
