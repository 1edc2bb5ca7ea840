Tile with and without the spine straps
======================================

The tile's grid has extra straps over the ring spine, where the workload
current concentrates (specification, section Power). Between x = 14.25 and
31.81 um they add 4 pairs of M5 straps halfway between the regular ones and
24 M6 straps per rail halfway between the regular M6 straps. At the kit's M5
pitch of 48 nm, a pair with its spacing blocks about 8 M5 tracks, so the
straps take about 32 of the roughly 366 M5 tracks in that span. The ring
wiring and the queue wiring run through the same span on M5. This run checks
that the straps cost no timing.

Build without the straps
------------------------

``make tile-gds THREADS=8 SPINE_STRAPS=0`` builds the tile through the same
flow with ``flow/pdn_without_spine.tcl`` as the grid script. That script is
``flow/pdn.tcl`` without its two spine steps. The setting chooses the script
in the Makefile, so the grid stage's hash changes with it, and the default
build keeps ``flow/pdn.tcl``, its settings and its stage hashes. The build ran
on commit 78d089c from the signed-off tile's synthesis and floorplan (build of
commit 9b40f24). Every stage from the grid on ran again, and the grid log
reads ``pdn: no spine straps`` where the strapped grid logs ``4 spine strap
pairs on M5`` and ``48 spine straps on M6``.

The first route stage was killed after 3,129 s, in the second detailed route
iteration, when the machine ran out of memory beside other builds:

::

  [40968.179637] Out of memory: Killed process 12771 (openroad.bin) total-vm:12095576kB, anon-rss:11080444kB ...
  ring_tile route: failed after 3129 s

The stage then ran again with the same inputs. It took 2,996 s, and its
violation counts matched the first attempt's through the iterations that the
first attempt finished (7,914 and then 1,265). The other stages took 10 s
(grid), 34 s and 19 s (placement), 82 s (clock tree) and 42 s (final).

Sign-off of both tiles
----------------------

The strapped tile's figures are those of its sign-off at 9b40f24 (whole run,
SIGNOFF PASS). The tile without the straps was judged by ``signoff run
signoff/ring_tile.toml --only slack,electrical,routing,ir -j 4``. That run
also made what these checks read (the layout's export, the workload's
activity on the final netlist, power and parasitics) without reporting them
as checks, and it ends in:

::

  FAIL  slack        42 of 45 items passed, 125 s
        fail hold/func/SS: -0.000103 ns (at least 0), ring_sb_in[101] to u_eject_south.entry[677]$_DFF_P_/D
  FAIL  ir           1 of 2 items passed, 251 s
        fail drop/VSS: 0.496 % (at most 0.4), 3.47 mV at input404 (36.369, 2.16)
  SIGNOFF FAIL ring_tile (not signed off): 2 passed; failed: ir, slack

Timing is setup at SS and hold at FF in mode ``func`` unless stated. The
shift and capture modes give the same hold figures.

=====================================  ===============================  ===============================
Figure                                 Strapped (signed off, 9b40f24)   Without spine straps (78d089c)
=====================================  ===============================  ===============================
IR drop, VDD                           0.336 % (2.35 mV)                0.387 % (2.71 mV)
IR drop, VSS                           0.368 % (2.58 mV)                0.496 % (3.47 mV), over 0.4 %
Worst drop in the spine span           1.76 mV VDD, 1.71 mV VSS         2.71 mV VDD, 2.80 mV VSS
Mean drop in the spine span            0.235 mV                         0.476 mV
Power on the workload                  12.79 mW                         12.62 mW
Setup WNS                              +5.0 ps, output ring_nb_out[30]  +0.7 ps, output ring_sb_out[231]
Setup WNS between registers            +37.7 ps                         +14.1 ps
Setup TNS                              0                                0
Endpoints under 20 ps of setup         54 of 12,397                     68 of 12,397
Setup at TT and FF                     +49.6 ps and +74.3 ps            +42.0 ps and +67.3 ps
Hold at FF                             +6.7 ps                          +0.8 ps
Hold at SS                             +10.1 ps                         -0.1 ps on 1 endpoint
Slew, capacitance, fanout over limit   0, 0, 0                          0, 0, 0
Worst slew                             307.3 ps (limit 320 ps)          304.0 ps
Routing rules, opens, shorts           0, 0, 0                          0, 0, 0
Global route, before repair            -11.6 ps setup, -2.0 ps hold     -40.4 ps setup, -7.1 ps hold
Global route, after repair             +21.9 ps setup, 722 hold cells   +31.5 ps setup, 573 hold cells
Overflowing cells at global route      0                                0
Detailed route                         7,894 violations to 0            7,914 violations to 0
Wire length                            190,540 um                       188,254 um
Wire on M5 and M6                      55,823 um and 562 um             52,738 um and 357 um
Vias                                   237,144                          236,455
Routed cells                           24,087, 3,912.5 um2              23,958, 3,897.1 um2
Flow's final session                   +8.1 ps setup, +6.7 ps hold      +5.3 ps setup, +3.0 ps hold
=====================================  ===============================  ===============================

The drop figures in the spine span and the power come from sign-off's own
files (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv`` and
``power/instances.tsv``). The power was summed over the instances, since an
``--only`` run prints no power figure. The endpoint counts come from the
slack of every endpoint in sign-off's ``timing/func/SS/sta.tsv``.

The pictures are ``ring_tile_hot_spot_strapped_ir.png`` and
``ring_tile_hot_spot_nostraps_ir.png`` (VDD left, VSS right, drawn by
``flow/ir_image.py`` from each sign-off's rail voltages). Each picture is
scaled to its own worst drop, 2.58 mV with the straps and 3.47 mV without.
Both rails are worst near the south edge, east of the middle (x from 31.5
to 37.3 um, y under 4.1 um). Without the straps the
spine's drop about doubles, and the drop rises over the whole tile as well.

Worst paths
-----------

The paths below were read from sign-off's ``setup.rpt`` and ``hold.rpt``,
five paths each, with the wires of each net on the path taken from the final
DEF of each build. A wire counts as under the straps if it lies on M5 or M6
between x = 14.25 and 31.81 um.

The strapped tile's five worst setup paths are northbound ring outputs. Each
register sits in the south-west of the tile (x from 6.6 to 10.3 um, y from
10.8 to 22.9 um) and drives a port buffer at the north edge over 100 to
113 um of M5 west of the spine span:

::

   68.9   345.2 ring_nb_out[30]$_DFF_P_/QN SDFHx1_ASAP7_75t_L (6.6, 14.6)
   14.1   359.2 _14502_/Y INVx1_ASAP7_75t_SL (7.2, 14.8)
   26.5   385.8 place3439/Y BUFx6f_ASAP7_75t_L (6.6, 16.7)   M5 112.6 um, none in the spine span
  100.1   485.9 output1376/Y BUFx2_ASAP7_75t_SL (2.5, 129.9)
                5.0  slack (MET)

Its five worst hold paths at FF go from a register through one inverter or
straight into a scan input, on M2 to M4 only, and end at 6.7 to 7.3 ps. That
is the hold repair's margin of 6 ps, not the straps. The tile without the
straps has the same kinds of worst path, with less slack. Its worst setup
path is the southbound output ``ring_sb_out[231]`` (+0.7 ps), whose 121 um M5
wire runs east of the spine span. Its worst hold path, from
``ring_sb_in[101]``, has 63.9 um of M5 inside the spine span, where the
strapped tile has its straps:

::

   41.8   277.0 input593/Y BUFx2_ASAP7_75t_L (13.2, 132.0)   M5 63.9 um, all in the spine span
   17.4   294.3 u_eject_south.entry[677]$_DFF_P_/D SDFHx1_ASAP7_75t_L (23.0, 54.3)
               -0.1  slack (VIOLATED) at SS, +0.8 ps at FF

No worst path of either tile runs under the straps. In the strapped tile
every endpoint within 20 ps of setup at SS is a ring output port (54 of
them). Without the straps there are 63 such ports and 5 agent output
registers outside the spine span, the worst at +14.1 ps. The registers in the
spine span have at least +37.7 ps of setup with the straps and +54.3 ps
without them. The rest of the tile has at least +46.7 ps with them and
+14.1 ps without.

Result
------

The strapped tile loses neither setup nor hold against the tile without the
straps. Its setup WNS is 4.3 ps better at SS, and its hold is 5.9 ps better
at FF. The two builds differ from the first placement on. Before its setup
repair, the placement without the straps read -2.7 ps where the strapped one
read -15.0 ps, and its global route read -40.4 ps where the strapped one read
-11.6 ps. The endpoint slacks differ by noise of that order. Over the 524
endpoints under 50 ps of setup in either build, the build without the straps
is 0.4 ps slower on average, with a spread (one standard deviation) of
17.6 ps. The straps were therefore neither moved nor resized, and no further
variant was built.

Without the straps the tile misses its IR share, at 0.496 % on VSS against
0.4 %. It also misses hold at SS by 0.1 ps on one endpoint. The straps stay
as they are.

Not checked
-----------

The tile without the straps was not taken through DRC, LVS, clocks,
equivalence or the bench on its netlist, and the top was not built on it.
Each tile was built once at eight threads, so the router's run-to-run noise
was judged from the two builds' endpoint slacks, not from repeated builds.
The path reading was a one-off on the final DEFs and is not kept in the
repository. ``flow/pdn_without_spine.tcl`` repeats the regular part of
``flow/pdn.tcl``, and a change to the regular grid must be made in both.
