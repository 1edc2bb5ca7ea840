Both levels, laid out again with the clock tree kept in the route stage's legalization
=====================================================================================

The paired run (*Both levels, laid out again with the RTL comparison's
registers paired*) stopped the top in its timing mend: the route stage's hold
repair, bound by its setup margin, had put in 9 delay cells, the timing ECO
then needed 609, which overflowed the channel between the SRAM columns, and
the mend found no site for 403 new cells. This run lays out the top again
from the RTL of 67015db with the flow below, in a worktree build at 4 threads
to placement and 12 threads from the clock tree on, and routes the tile again,
at 10 threads, because the route stage's script changed.

Changes
-------

======================================  =======  ==============================================================
Change                                  Commit   Reason
======================================  =======  ==============================================================
Top route: hold repair at global        0e73eda  the paired run's bound hold repair, above
route without the setup bound
Route stage: the clock tree's cells     0e73eda  in the paired run, worst setup fell from +3.3 ps after the
kept in place while the repairs' new             repairs to -171.3 ps after the legalization and incremental
cells are legalized, where the level             route
asks (the top); setup and hold after
the repairs reported
Timing mend: where the locked           bf67e97  the paired run's mend, above
legalization fails, only the unchanged
cells within about 5 um of new or
changed cells are freed, not every cell
======================================  =======  ==============================================================

A trial not taken
-----------------

Before these changes, a step at the end of the tree stage routed the repaired
tree database globally and padded or unpadded every group of registers and
gates again to the balancing target with the global route's wires
(``flow/clock_probe.tcl`` on the paired run's route database had put the
SRAM band's groups at the top of the SRAM stack at about 545 ps, against 459
ps in the tree stage's estimate, and the directory's M3 registers on them).
Measured with its own incremental global route, it took the branches' means
from 455.7 to 554.8 ps to 504.0 to 642.9 ps: padding some groups of a band
routed the band's shared net again, and the SRAM band's gate groups on it came
out up to 150 ps later. Worst setup went from -109.7 ps to -41.9 ps, worst hold
from -34.4 ps to -124.0 ps. The route stage's own global route of that
database, from scratch, read -97.7 ps and -58.2 ps. The step was taken out
again; the tree stage is that of the paired run.

Tile
----

The tile's flow did not change, but its route stage's script did, so the tile
was routed again from its clock tree database at 10 threads (route 2,106 s, beside the top;
final, stream, abstract and views after it). The netlist (``6_final.v``) and
the abstract came out byte-identical to the paired run's; the detailed routes
did not. Sign-off, ``signoff run signoff/ring_tile.toml -j 3 --record``::

  FAIL  slack        44 of 45 items passed, 402 s
        fail output_setup/func/SS: -0.002756 ns (at least 0), ring_nb_out[14]$_DFF_P_/QN to ring_nb_out[14]; 2 of 867 endpoints miss, by 0.003766 ns in all
  OPEN  ir           0 of 2 items passed, 705 s
        fail drop/VDD: 0.51486 % (at most 0.4), 3.6 mV at place3994 (36.666, 2.43)
        fail drop/VSS: 0.43686 % (at most 0.4), 3.06 mV at place3999 (36.126, 2.16)
  SIGNOFF FAIL ring_tile (not signed off): 25 passed; failed: slack; open: ir

The paired run's routes of the same netlist met that output by 0.04 ps. The
path runs from its register, clocked 298.0 ps after the clock port, through an
inverter and two ``BUFx6f_ASAP7_75t_SL`` over about 40 um of wire to the pin;
every cell on it is SL already, and the final stage's threshold swaps leave
registers alone. The miss is listed in ``signoff/pending``, and ``signoff run
--only slack`` then read it as listed. Hold is +6.4 ps at FF and power 17.32
mW; every other check passes as in the paired run.

Top
---

=============================  ========  =============================================
Stage                          Time      Note
=============================  ========  =============================================
synthesis to placement         431 s     netlist as in the paired run; global
                                         placement and placement ran again (226 s)
                                         once the tile's new views were written;
                                         placement -3.9 ps worst setup after repair
clock tree                     304 s     -4.3 ps setup at SS, hold +1.9 ps at FF
route                          2,869 s   global route -89.9 ps setup, -62.9 ps hold
                                         before repair; -57.1 ps and -35.8 ps after
                                         the repairs, before legalization: the hold
                                         repair, now unbound, still put in no delay
                                         cell (17 resized); -124.6 ps setup (total
                                         -1,571.9 ps) and -35.8 ps hold at FF after
                                         legalization with 8,658 clock tree cells
                                         kept and the incremental route; router 0
                                         violations
ECO                            1,605 s   -197.2 ps setup at SS, -43.8 ps hold at FF,
                                         -35.2 ps hold at SS; 534 cells added or
                                         changed; 144 slew and capacitance misses;
                                         router 0 violations
timing ECO                     stopped   threshold swaps -38.9 ps; one-corner hold
                                         probes asked for 3,567 delay cells at 2,136
                                         pins, 1,820 found no site; router 381,699
                                         violations at 80% of its first pass
final, stream                  117 s     reads the ECO stage's database (a494642):
                                         630 threshold swaps; -38.9 ps setup at SS,
                                         -43.8 ps hold at FF, -35.2 ps hold at SS in
                                         its own timing
=============================  ========  =============================================

Legalizing with the clock tree's cells kept did not keep setup: it was -57.1
ps after the repairs and -124.6 ps after the legalization and incremental
route, though the total fell to -1,571.9 ps against -45,581.1 ps in the
paired run. The hold repair without its setup bound still put in no delay
cell, because setup was negative on the paths it would have delayed.

The timing ECO's one-corner hold probe at FF listed 2,107 pins in function
mode, against 389 in the paired run. 1,366 of them are the agent output port
buffers of the tiles' ``agent_tx_flit`` outputs. Their hold budget counts from
the register nearest the mean clock arrival at FF (sign-off's
``at_mean_arrival``): ``u_bridge.u_direct_queue.entry[440]`` at 370.8 ps in
this layout, against ``u_bridge.u_srsp_queue.entry[382]`` at 338.4 ps in the
paired run (a one-corner FF session on each ECO database with its SPEF and
the tile's current view). The tiles' clock pins are at the same time in both
(165 ps), and the output of ``u_tile_1/agent_tx_flit[170]`` misses by 19.9 ps
where it met by 12.8 ps. The register mean moved because the SRAM band's gate
feed, ``clock_gate_feed_3`` and ``clock_gates_sram``, took 152.8 ps against
116.2 ps: its routes through the SRAM band came out slower. The probes' 3,567
delay cells left 1,820 cells with no site while the unchanged cells were
locked (DPL-0034, DPL-0036); where they would have gone was not mapped. With
every cell free, the router read 381,699 violations at 80% of its first pass,
and the run was stopped.

The final stage therefore reads the ECO stage's database (a494642), which has
a clean route, and its own threshold swaps took setup from -197.2 ps to -38.9
ps. The timing ECO, mend, touch and clock slew split stay in the tree, outside
the chain to the final stage.

.. image:: pequin_rms_kept_clock_routed.png
   :height: 480

The routed top: tiles 7 to 0 from south to north, the bridge band, the SRAM
columns and the north band.

Sign-off of the top, ``signoff run signoff/pequin_rms.toml -j 9 --record``,
about 1,700 s, before the misses below were listed::

  FAIL  electrical   10 of 19 items passed, 251 s
        fail slew/func/SS: 84 pins over; worst u_bridge.u_direct_queue.entry[129]$_DFF_P_/D 0.436 ns (at most 0.32)
  FAIL  slack        41 of 54 items passed, 255 s
        fail setup/func/SS: -0.038872 ns (at least 0), u_bridge.u_lookup_queue.entry[304]$_DFF_P_/QN to u_directory.g_way[1].u_sram.u_macro/addr_in[3]; 17 of 22797 endpoints miss, by 0.2748 ns in all
        fail hold/func/FF: -0.040637 ns (at least 0), mesh_rx_flit[237] to rsp_flit[237]$_DFF_P_/D; 215 of 22797 endpoints miss, by 1.96 ns in all
        fail output_hold/func/FF: -0.019906 ns (at least 0), u_tile_1/agent_tx_flit[170] to agent1_tx_flit[170]; 771 of 2585 endpoints miss, by 6.137 ns in all
  PASS  ir           2 of 2 items passed, 701 s
  PASS  rtl          7 of 7 items passed, 761 s
  PASS  mutants      2 of 2 items passed
  FAIL  levels       0 of 1 items passed, 0 s
        fail ring_tile: build/signoff/ring_tile/report.json says FAIL
  SIGNOFF FAIL pequin_rms (not signed off): 26 passed; failed: slack, electrical, levels

The slew, setup and hold items fail in the shift and capture modes with the
same worst pins; hold also misses at SS (-27.7 ps, 8 endpoints) and TT (-36.0
ps, 26). The RTL comparison passes on the final netlist, IR drop reads VDD
1.15% and VSS 1.11% against 2.0% at 199.9 mW, and the mutants check catches
29 of 30 and 20 of 20, with the one listed survivor. Each miss was then
listed in ``signoff/pending`` with its figure, and both levels were signed off
again (below the own checks).

The project's own checks (``make -k check-scan check-reset check-divider
check-floorplan check-bumps check-flat-timing check-clocks check-slvt``):

=========================  =======  ==============================================
Check                      Verdict  Figure
=========================  =======  ==============================================
``check-scan``             pass     8 chains, 53,408 flops at the top; 8 chains of
                                    719 flops in the tile
``check-reset``            pass     26 control outputs known after reset
``check-divider``          pass     proof and cover
``check-floorplan``        pass     every floorplan and scan target of both levels
``check-bumps``            pass     280 VDD and 224 VSS points
``check-flat-timing``      fail     setup -38.9 ps at SS (17 endpoints); hold
                                    -40.6 ps at FF (1,197 outputs, 194 paths
                                    inside the top, 20 inputs, 4 from a tile)
``check-clocks``           fail     skew across the levels 136.7 ps at SS, 145.4
                                    ps at FF; port registers +68.1 ps at SS, +92.7
                                    ps at FF; insertion 595.8 ps latest at SS
``check-slvt``             pass     top 8.7% of 38,809 cells, tile 3.8% of 19,904
``check-ir-scaled``        pass     VDD 2.09%, VSS 1.94% at 1.25 times the
                                    workload, tile and top summed (after the
                                    second sign-off below)
=========================  =======  ==============================================

With the misses listed, both levels were signed off again with ``--record``
(the tile at ``-j 4``, then the top at ``-j 11``)::

  SIGNOFF OPEN ring_tile (not signed off): 25 passed; open: ir, slack
  SIGNOFF OPEN pequin_rms (not signed off): 26 passed; open: slack, electrical, levels

The top's levels item is open because the tile's report is OPEN. The figures
are those of the first sign-off; ``runs/signoff.csv`` did not change.

What the run shows
------------------

- Keeping the clock tree's cells in place in the route stage's legalization
  did not keep the repaired setup: -57.1 ps before it, -124.6 ps after it and
  the incremental route. The cause of that fall was not found in this run.
- The hold repair at global route, unbound, still put in no delay cell, since
  the paths it would delay miss setup there. In this flow hold is left to the
  ECO stages, and the one-corner probes of the timing ECO then find far more
  than the two-corner sessions before them showed.
- The clock nets through the SRAM band vary from one route to the next by tens
  of picoseconds (the gate feed 152.8 ps against 116.2 ps at FF; the tree
  balanced at global route moved by up to 150 ps when a band's net was routed
  again). The port budgets count from the register nearest the mean arrival,
  so such a change moved every agent output's hold budget by 32.4 ps.
- The tile's ring output margin is within the router's spread: the same
  netlist met it by 0.04 ps in one route and missed by 2.8 ps in the next.
