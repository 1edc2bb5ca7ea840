Both levels, laid out again with the bridge's early entry writes
================================================================

The repair run (*Both levels, laid out again after four RTL repairs*) left the
top at -96.3 ps of setup after its timing ECO, on paths from tile 0's ring
output into the clock gate enables of the bridge's eject queues. This run lays
out both levels again from the RTL and flow below, at 12 threads, on the
databases of an earlier build whose stage inputs had all changed.

Changes
-------

======================================  =======  ==============================================================
Change                                  Commit   Reason
======================================  =======  ==============================================================
While its directory share is full, the  56fc38c  the hot set floor missed on 3 of 10 seeds (21, 27, 27 of 30)
bridge places its token at once
The bridge's eject queues write the     ee435a9  the gate enables waited for the eject decision and the opcode
free entry under the write pointer on                (repair run, -96.3 ps)
a class and destination hint
Hot set floor raised from 30 to 45      914f981  30 did not fail without the token mend (31 at the bench's seed)
``READ`` answers with ``DATA``
The timing mend routes a pin's net      9e09829  the repair run's mend routed all 48,000 nets again for one
again when the router finds it without           scan-in pin of the direct queue
an access point
======================================  =======  ==============================================================

With ``EARLY_WRITE`` set, a free entry under a write pointer takes every valid
flit addressed to the bridge in the queue's class, and only the push moves the
pointer and sets the entry valid. The tile's queues keep the push-driven
enables. Its logic is unchanged, but Yosys maps the changed module differently,
so the tile's netlist went from 15,942 to 15,921 cells and the tile was laid
out again too.

Bench
-----

All 14 runs of ``tb/run_bench.sh`` pass (4.8 s) with the figures of the token
mend: the hot set phase's worst window holds 64 ``READ`` answers with
``DATA``, the longest REQ 729 cycles and the longest back-invalidation 614
cycles. The worst window per seed, ``NOBUILD=1 PLUSARGS=+seed=N bash
tb/run_bench.sh same_set``, on this RTL and with
``tests/cases/bridge_token_waits_when_share_full.patch`` (the token waits its
count as before):

=========  ============  ===========
Seed       This RTL      Patched
=========  ============  ===========
bench's    64            31
1 to 20    58 to 76      21 to 67
=========  ============  ===========

The patched RTL fails the floor of 45 at the bench's seed (``same_set: hot
set, 31 READs of set 44 answered DATA in cycles 5000 to 5999, fewer than 45``)
and on 12 of the 20 other seeds.

Sign-off's function checks of the top (``signoff run signoff/pequin_rms.toml
--only design,bench,coverage,mutants``): design 14 of 14, bench 15 of 15,
coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 in control.
The survivor is mutant 31 (``rtl/rms_slot.sv:63``), the one listed in
``signoff/pending``.

CI (``.ci/run`` on a clean clone of bd0804d, empty home, ``THREADS=3
SIGNOFF_CORES=3`` beside the tile's route) passed in 1,172 s.

Tile
----

=============================  ========  =============================================
Stage                          Time      Note
=============================  ========  =============================================
synthesis to clock tree        150 s     15,921 cells
route                          1,936 s
final, stream, views           97 s
=============================  ========  =============================================

Sign-off, ``signoff run signoff/ring_tile.toml --record``::

  FAIL  electrical   16 of 19 items passed, 543 s
        fail slew/func/FF: 12 pins over; worst _17284_/B1 0.3242 ns (at most 0.32), _17257_/B1 0.3242 ns (at most 0.32)
  SIGNOFF FAIL ring_tile (not signed off): 26 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +7.6 ps at SS, hold +6.5 ps at FF, and power 17.40 mW. The twelve
pins over the slew limit are all on ``net3201``, where one ``BUFx10`` (SLVT)
drives 70 ``AO22`` B1 pins spread over about 47 um. They read up to 315.5 ps
at SS. The final stage's threshold swap found the driver already SLVT, so
nothing mended them. The mutants check caught 30 of 30 and 20 of 20 in
control (one more was proven equivalent and one set aside by its rule).

A trial with a fanout limit of 32 at the tile's global route
(``route_max_fanout``, outside main) put 118 buffers in 77 nets and ended with
setup +12.3 ps and hold +7.0 ps, but sign-off's electrical check then read 14
pins over the slew limit at SS, up to 337.9 ps. It was not taken.

Top
---

=============================  ========  =============================================
Stage                          Time      Note
=============================  ========  =============================================
synthesis to placement         317 s     25,956 cells synthesized; placement -3.4 ps
                                         worst setup after repair
clock tree                     384 s     -15.0 ps setup at SS, hold +5.1 ps at FF
route                          2,272 s   global route: -76.6 ps before repair, -19.5 ps
                                         after, 0 overflow; router 0 violations
ECO                            1,485 s   -97.7 ps setup at SS, -31.3 ps hold at FF after
                                         the new route of every net
timing ECO                     1,406 s   -92.7 ps setup at SS, -12.9 ps hold at FF;
                                         479 delay cells at 817 pins
timing mend                    2,470 s   -72.8 ps setup at SS, -4.8 ps hold at FF; 143
                                         repeaters, 136 delay cells
timing touch, clock slew,      213 s     3 cells to RVT for hold, no clock gate swapped
final, stream
=============================  ========  =============================================

The stage figures come from sessions with both corners loaded, which read hold
at FF differently from sign-off's one corner a session.

Three stages stopped on their first try and were mended in the flow:

* The timing ECO stopped in ``restore_hold_paths`` (STA-2204, two instances
  where one was expected). The flavour swaps now take a swap back on the cell
  of the hold path's point itself.
* The timing mend's route of the touched nets stopped on a pin without an
  access point (DRT-1231) at ``u_bridge.u_srsp_queue.g_kept.stored[183]``'s
  scan enable. The mend now routes that pin's net again with the touched
  ones. Its second try routed, but left one router violation, so the mend
  routed every signal net again, as before.
* The timing touch stopped twice: on an SRAM bus pin that its escaped name
  does not find (STA-2200), and on a swap of a dont_touch port buffer
  (ODB-0368). It now passes over both.

The tile's final stage ran with the flavour swap script from before the first
of these fixes. That fix changes only a run that takes a swap back, and the
tile's took none.

The ECO stage's route of every net took setup from -19.5 ps at global route to
-97.7 ps. Its worst paths then ran from ``u_bridge.u_rsp_share.valid[0]``
through the inject queue's head select and a chain of ``BUFx2`` and ``BUFx3``
repeaters in the LVT flavour into ``ring_sb`` slot registers (-97.7 ps), and
from ``u_directory.m3_syndrome_q[48]`` through the directory's ring output
decision into the clock gate enables of the bridge's directory share (-95.0
ps). The direct queue's gate enable, the worst path of the repair run, had
+2.3 ps there.

.. image:: pequin_rms_early_write_routed.png
   :height: 600

Sign-off of the top
-------------------

``signoff run signoff/pequin_rms.toml -j 12 --record``, 1,702 s::

  FAIL  electrical   19 of 20 items passed, 277 s
        fail pending/slew/*: nothing fails under the pending row pequin_rms:electrical:slew/*: remove the row
  FAIL  slack        45 of 54 items passed, 281 s
        fail setup/func/SS: -0.072829 ns (at least 0), u_directory.m3_syndrome_q[48]$_DFF_P_/QN to u_bridge.u_dir_share.g_entry[2].u_gate.u_cell_part10/ENA; 83 of 22897 endpoints miss, by 3.177 ns in all
        fail hold/func/FF: -0.008694 ns (at least 0), u_directory.write_word_q[15]$_DFF_P_/QN to u_directory.g_way[3].u_sram.u_macro/wd_in[15]; 4 of 22897 endpoints miss, by 0.02122 ns in all
        fail output_hold/func/FF: -0.006231 ns (at least 0), u_tile_7/agent_tx_flit[175] to agent7_tx_flit[175]; 208 of 2585 endpoints miss, by 0.3865 ns in all
        fail hold/shift/FF: -0.027908 ns (at least 0), axi_aresetn to divided_edge_next$_SDFF_PP1_/D; 5 of 22888 endpoints miss, by 0.04846 ns in all
        fail output_hold/shift/FF: -0.006894 ns (at least 0), u_tile_7/agent_tx_flit[175] to agent7_tx_flit[175]; 247 of 2585 endpoints miss, by 0.536 ns in all
  FAIL  levels       0 of 1 items passed, 0 s
        fail ring_tile: build/signoff/ring_tile/report.json says FAIL
  SIGNOFF FAIL pequin_rms (not signed off): 26 passed; failed: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The capture mode fails as shift does, and both test modes also miss hold at TT
by 11.8 ps on the same divider input. The electrical check failed only because
the slew row of the whole run was still listed: every slew, capacitance and
clock slew item passed, so the row is removed. With it removed,
``signoff run --only electrical`` passes (19 of 19 items, 180 s). Every other check passed,
among them clocks (1,692 s), DRC, LVS, equivalence, gate-level simulation,
IR drop (VDD 1.14%, VSS 1.03% at 199.6 mW) and the bench, coverage and
mutants (29 of 30 and 20 of 20 in control, mutant 31 surviving as listed).

The project's own checks on the final databases:

=========================  =======  ===============================================================
Check                      Verdict  Figure
=========================  =======  ===============================================================
``check-floorplan``        pass     both levels; widest channel 4.32 um, clock pin 0.04 um off
``check-scan``             pass     tile 8 chains of 719 flops, top 8 chains of 53,411 flops
``check-reset``            pass     26 control outputs known after every reset
``check-divider``          pass     proof and cover
``check-bumps``            pass     after the feed points were taken again from this grid
``check-flat-timing``      fail     setup -72.8 ps at SS; hold -13.3 ps at FF on 487 agent
                                    transmit output paths, ``rst_n`` input -6.1 ps
``check-clocks``           fail     skew across the levels 131.5 ps at SS, 152.6 ps at FF; port
                                    registers +71.8 ps at SS, +103.9 ps at FF
``check-slvt``             pass     top 10.1% of 38,980 cells, tile 5.3% of 19,916
``check-ir-scaled``        pass     VDD 1.89%, VSS 1.72% at 1.25 times the workload
=========================  =======  ===============================================================

``check-bumps`` first failed on this layout: the feed points in
``signoff/pequin_rms.toml`` lay up to 0.81 um from the ones that ``make
top-bumps`` writes from the new grid. They were taken again before sign-off.

``make check-clocks`` also gives the arrival of ``axi_aclk`` at its pin (SS:
482.9 ps early, 553.7 ps late; FF: 361.7 ps and 413.3 ps) against the mean
``axi_clk`` arrival at the register port's registers (486.9 ps at SS, 370.7 ps
at FF). The integration notes carry them.
