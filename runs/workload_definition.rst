Workload against its definition
===============================

This run measured the bench's ``workload`` test against the definition of the
power virus, changed its traffic, and took the power and IR drop of both
levels from the new run on the signed-off databases of commit 9b40f24. The RTL
and the layouts did not change. The machine was held to 4 threads.

Cause
-----

The workload sent each tile's flits to the next tile south and tile 7's to
tile 0. ``scripts/workload_activity.sh`` (probes bound into every slot check
and the directory, counted over the 2,000 measured cycles) showed every slot
between tiles full and every data bit toggling, but on the northbound lane only
tile 7 inserted and only tile 0 ejected:

::

  workload_activity: northbound lane, per cycle:  occupied  inserts  ejects  data toggles
  workload_activity:   tile 7                   1.000    1.000   0.000         1.000
  workload_activity:   tile 6                   1.000    0.000   0.000         1.000
  ...
  workload_activity: FAIL  tile 3 inserts: 1.000 southbound and 0.000 northbound a cycle, ...
  workload_activity: FAIL (12 short of the definition: tile 1 inserts, ..., tile 6 ejects)

Fix
---

Every tile now sends two stops away on both lanes, and the end tiles one and
two stops away on their one lane (*Pequin-RMS verification*, section
Workload). Each lane carries two chains of flits in alternate slots, one with
data 5555 and one with AAAA, and a tile refills the slot of the chain that ends
there.

The first run of the pattern failed the bench:

::

  agent 3: 0.834 flits per cycle in, 0.834 out
  BENCH FAIL t=2452512 cycle 2597: workload: slowest agent port carried 0.833 flits per cycle, below 0.95

With tiles 0 and 7 started in the same cycle, both lanes freed a slot at tiles
1 to 6 in the same cycle and none in the next, so each flit waited a cycle in
the inject queue and returned its credit late. Tile 7 now starts one cycle
after the others, and the free slots of the two lanes alternate at every tile.

The tile's sign-off run took its power from tile 0, which on either workload
has an empty northbound slot and uses one lane. ``designs/ring_tile.json`` now
names tile 3, and every copy at the top counts with that figure.

Result
------

Rates are per cycle, on the RTL, before on the bench of 74c8f74 with the
probes' window added and after at feeff3c. Power and IR drop come from
``signoff run --only power,ir -j 4`` on the signed-off databases. The before
figures of tile 0 and the top are the signed-off ones, and a rerun of the tile
at 74c8f74 gave the same 12.789 mW. Tile 3's before figure is a power-only run
of the bench of 74c8f74 with that tile named in a copy of
``designs/ring_tile.json``. The top's after run is a copy of
``signoff/pequin_rms.toml`` with ``power.macro_mw.ring_tile = 17.179``, because
a tile run of power and IR alone does not record the GDS that the top matches
its tile report by.

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
Slots between tiles occupied, each lane         1.000            1.000
Their data bits toggling                        1.000            1.000
Tiles 1 to 6, inserts south and north           1.000, 0.000     0.500, 0.500
Tiles 1 to 6, ejects south and north            1.000, 0.000     0.500, 0.500
Tile 0 inserts south, ejects north              1.000, 1.000     1.000, 1.000
Tile 7 inserts north, ejects south              1.000, 1.000     1.000, 1.000
End positions occupied (4 of 18)                0                0
Directory lookups                               1.000            1.000
``agent_flits_per_cycle``                       1.000            1.000
``snoop_lookups_per_cycle``                     1.000            1.000
Tile 0 power                                    12.789 mW        12.943 mW
Tile 3 power                                    16.557 mW        17.179 mW
Tile IR drop, tile 0 (tile 3)                   0.368 %          0.369 % (0.373 %)
Top power, tiles and SRAMs included             160.0 mW         195.3 mW
Top IR drop, VDD                                0.938 % 6.57 mV  0.940 % 6.58 mV
Top IR drop, VSS                                0.924 % 6.47 mV  0.925 % 6.48 mV
Top drop at the tiles' pins, VDD and VSS        1.35, 2.13 mV    1.80, 2.85 mV
==============================================  ===============  ===============

::

  PASS  ir           2 of 2 items passed, 460 s
  drop/VDD  0.94029 % (at most 2), 6.58 mV at u_directory.g_way[0].u_sram.u_macro (9.656, 1178.93)
  drop/VSS  0.92543 % (at most 2), 6.48 mV at u_directory.g_way[1].u_sram.u_macro (9.656, 1221.74)
  figures: power_mw=195.27

The top's own cells draw 18.0 mW (17.9 before) and the eight SRAMs 39.8 mW,
each 2.98 mW from its Liberty and the 2 mW that the top's limits add. The
35 mW added at the top is 4.4 mW for each tile. Of that, 3.8 mW comes from
counting an inner tile in place of tile 0, and 0.6 mW from the new pattern.
With tile 0's power for every copy, the top would draw about 161.4 mW
(derived, not run).

The worst drop stays at the directory ways in the north band, far from the
tiles, so it rose by 0.01 mV only. At the tiles' pins it rose by about a
third. Added to the tile's own 2.61 mV, it stays under 5.5 mV (0.8 %), within
the 2.4 % that the two levels share at the workload.

CI sections
-----------

``signoff run --only lock,design,bench,mutants,coverage -j 4`` ran at both
levels on commit 4567632 (the tile on 308d9c0, which differs in comments of the
bench only). ``scripts/test_checks.sh workload`` passed on the same bench, and
the one-lane case failed as expected.

==========  ========  ============================  ========================  ===========
Level       Bench     Coverage, lines and branches  Mutants, all and control  Time
==========  ========  ============================  ========================  ===========
ring_tile   15 of 15  197 of 197, 82 of 82          30 of 30, 20 of 20        2 min 13 s
pequin_rms  15 of 15  1197 of 1197, 437 of 437      29 of 30, 20 of 20        10 min 51 s
==========  ========  ============================  ========================  ===========

The top's one survivor is mutant 30 (``rtl/rms_slot.sv:63``, ``!is_snoop``
stuck at 1 in tile 0's northbound slot), the survivor that
``signoff/pending`` already lists, so none is new. The lock check gave N/A,
because no ``../shared/lock`` lies beside this checkout.

Not run or not checked
----------------------

The top was not run with tile 0's power, nor the IR drop of tile 3 on the old
workload. The probes count on the RTL only. The final netlists ran the same
workload in the power check and printed the same agent rates, but their slot
activity was not counted. ``runs/signoff.csv`` still holds the old power
(12.7887 mW for the tile, 160.018 mW for the top), so sign-off's record check
will fail on ``power_mw`` until a whole run is recorded again. Four slot
positions stay empty, as *Pequin-RMS verification* explains, so the workload
does not fill every slot of the ring, only every slot between tiles.
