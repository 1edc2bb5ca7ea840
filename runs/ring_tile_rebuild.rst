Tile, rebuilt from a clean build
================================

The machine that held the signed-off tile's build (flow 4ade0a6, clock tree
and routing of d3fae75) was replaced, and with it every database. The tile was
built again from an empty ``build/`` by ``make tile-gds THREADS=12`` and ``make
tile-abstract tile-views THREADS=12`` on commit 6b855ba, whose tile stages
differ from 4ade0a6 in ``flow/route.tcl`` (the incremental global route after
the repairs goes on with overflow, which the tile does not have) and
``flow/finish.tcl`` (its input database named by a setting, and nets renamed
apart from instances of the same name, which the tile does not have), and in
the tile's abstract (``flow/abstract.tcl``, the M6 pins' clearance). This build is the first in which the stored
stage hashes of the tile match the current flow.

Stages
------

=================  =========  ===================================================================
Stage              Time       Result
=================  =========  ===================================================================
synthesis          36 s
floorplan          21 s
grid               32 s
pins               12 s
global placement   112 s
placement          60 s       -15.0 ps at SS before repair, -0.8 ps after; 17,976 cells and 1,221
                              taps, 55.9% of the core in cells; SLVT 1.7%
clock tree         278 s      -187.7 ps setup and -36.1 ps hold before repair; after it +13.6 ps
                              setup and +6.4 ps hold at SS, +82.7 ps and +6.0 ps at FF; mean
                              insertion 252.3 ps at SS, 144.3 ps at FF
route              5,015 s    global route -11.6 ps setup and -2.0 ps hold before repair, +21.9 ps
                              and +9.5 ps at SS after it, +96.7 ps and +8.6 ps at FF; no overflow;
                              0 antenna violations; 0 router violations after the seventh
                              iteration (1,414 after the first, 1,047 after the second)
final              105 s      21 flavour swaps; +8.1 ps setup and +7.5 ps hold at SS, +74.6 ps and
                              +6.7 ps at FF; mean insertion 252.5 ps at SS, 148.1 ps at FF;
                              24,087 cells, 3,912.5 um2, 67.6% of the core
stream             6 s
abstract, views    5 s, 59 s  one corner to a session (SS, FF, TT)
                   a corner
=================  =========  ===================================================================

The cell count, area and mean insertion equal those of the signed-off build
of 4ade0a6 (24,087 cells, 252.5 ps). The abstract written from the routed
database is byte for byte the one written from the placed database (compared
with ``cmp``), so the top's floorplan does not depend on the tile's back end.

Sign-off
--------

``signoff run signoff/ring_tile.toml -j 3 --record`` on this build, beside the
top's stages, in 3,036 s:

::

  SIGNOFF PASS ring_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  figures: ... cell_area_um2=3912.5 wire_length_um=1.9054e+05 power_mw=12.789 period_ns=0.943
           setup_slack_ns=0.005037 hold_slack_ns=0.006699 timed_endpoints=37191 exceptions=6

The 30 recorded figures left ``runs/signoff.csv`` unchanged: setup +5.0 ps and
hold +6.7 ps, clock skew 37.2 ps and clock slew 45.7 ps at TT, mean insertion
252.5 ps at SS, as for the build of 4ade0a6. The rebuild gives back the
signed-off tile.

Sign-off with the new bench phases
----------------------------------

The bench of commit 57b4cea adds phases to ``mixed``, ``reserve``,
``same_set`` and ``eject_full`` that kill the tile's two surviving mutants.
``signoff run signoff/ring_tile.toml -j 3 --record`` on the same layout:

::

  PASS  bench        15 of 15 items passed, 1724 s
  SIGNOFF PASS ring_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The mutants check catches 30 of 30 (20 of 20 in control). Of the recorded
figures only ``bench_two_lane_flits_per_cycle`` moved, from 1 to 0.999. The
new phase of ``mixed`` runs just ahead of the phase that measures it; how it
moves the figure was not traced.
