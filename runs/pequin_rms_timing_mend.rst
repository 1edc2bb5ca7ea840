Top, timing mend and flavour touches after the timing ECO
=========================================================

The timing ECO's second round (flow of commit 452c29c,
``pequin_rms_timing_eco.rst``) left three kinds of miss at sign-off
(``--only slack,electrical``): slew up to 393.1 ps against 320 ps on 13 pins,
all SE and ENA pins of the tracker's load gates; setup -29.3 ps at SS on 9
endpoints, the same gates' ENA pins; and hold -3.9 ps at FF on input paths from
``mesh_rx_flit`` to the receive register. Two stages now follow the timing ECO
and precede the final stage. Every earlier stage kept its database, since
their inputs did not change.

Cause of the slew and setup misses
----------------------------------

Read on the second round's final database with sign-off's SS parasitics:
the copies of the load gates of tracker entries 0 to 7 (``u_cell``,
``u_cell_part1``, ``u_cell_part2`` and the earlier ECO's ``eco_clock_*``)
stand in one column along the die's west edge from y = 1182 um to 1330 um,
near the registers that each drives. Each gate's SE net and ENA net is driven
from its north end: ``net15802`` from ``wire15802`` (``BUFx4f``) at
y = 1330 um to 18 pins down to y = 1184 um, 6.8 kohm of wire resistance in
sign-off's extraction. Upsizing the driver cannot help a wire of that
resistance; the far pins need a repeater part way along. The worst setup path
ends in the same way: ``wire16968`` (``BUFx2``) drove 32.9 fF to four ENA pins
over 128 um, with 280 ps of slew at the last, whose setup time at that slew
was 61.6 ps.

Timing mend (``flow/top_timing_mend.sh``, commit 0c9c8b3)
---------------------------------------------------------

``make top-timing-mend THREADS=8``, 3900 s. The stage extracts the timing
ECO's result, applies the final stage's threshold swaps, probes hold in
three modes at SS, TT and FF, and in one repair session puts repeaters,
delay cells and setup repairs in. ``build/pequin_rms/timing_mend/summary.txt``
and ``repair.txt``:

::

  routed  slow  setup worst   -48.8 ps, total    -378.4 ps
  swapped slow  setup worst   -29.3 ps, total    -132.4 ps
  swapped fast  hold  worst    -4.7 ps, total     -20.5 ps
  result  slow  setup worst    -6.8 ps, total      -8.3 ps
  result  slow  hold  worst    -8.0 ps, total      -8.0 ps
  result  fast  hold  worst    -5.3 ps, total     -38.2 ps
  repeater eco_repeat_0 on net16974 (393.1 ps): 5 of 8 pins beyond 40 um, at (36.3, 1307.0) um
  repeater eco_repeat_1 on net15802 (348.4 ps): 9 of 18 pins beyond 40 um, at (33.3, 1275.8) um
  ...
  repeater eco_repeat_14 on net16968 (283.6 ps): 2 of 4 pins beyond 40 um, at (30.3, 1250.1) um
  repeaters 28
  delay cells 122 at 114 pins, 0 pins held back for setup
  cells added, resized or moved 174, their nets 334
  route_all: wires of 50230 nets destroyed and routed again, router violations 0

The slew search runs with the test controls free and a design limit of
260 ps. It listed 157 nets; 129 of them have no pin within 40 um of their
driver, or only far pins, and took no repeater. Most of those are nets of the
test controls, constant in every mode, where sign-off computes no slew (the
highest is ``net10898`` at 4380 ps with the controls free); they were not
traced one by one. ``repair_timing`` resized 31 cells (11 up, 20 threshold
flavours).

The route of the 334 touched nets alone stopped with DRT-1231 at
``u_bridge.u_rsp_share.entry[757]$_DFF_P_/SE``, the pin at which the timing
ECO's trial had stopped too, on a scan enable net whose wires the repeaters'
edits had destroyed. The stage then routed every signal net again on its
guides: 0 violations.

The final stage (``make top-gds THREADS=8``) swapped 19 cells and read
setup -6.8 ps at SS and hold -5.6 ps at FF in its two-corner session.

Sign-off of the mend's result
-----------------------------

``signoff run signoff/pequin_rms.toml -j 10``, stopped after 19 checks, once
the two misses below were known, so that the next stage's result could be
signed off whole in the time left:

::

  FAIL  electrical   19 of 20 items passed, 578 s
        fail pending/*: nothing fails under the pending row pequin_rms:electrical: remove the row
  OPEN  slack        50 of 54 items passed, 591 s
        fail setup/func/SS: -0.006793 ns (at least 0), u_directory.m3_operation_q[0]$_DFF_P_/QN to u_directory.u_tracker.g_entry[6].u_load_gate.u_cell_part1/ENA; 1 of 22398 endpoints miss
        fail hold/func/FF: -0.003292 ns (at least 0), mesh_rx_flit[1] to rsp_flit[1]$_DFF_P_/D; 10 of 22398 endpoints miss
        fail hold/shift/FF: -0.003498 ns (at least 0), mesh_rx_flit[1] to rsp_flit[1]$_DFF_P_/D; 10 of 22389 endpoints miss
        fail hold/capture/FF: -0.003498 ns (at least 0), mesh_rx_flit[1] to rsp_flit[1]$_DFF_P_/D; 10 of 22397 endpoints miss
  PASS  lvs, ir, grid, gatesim, macros, parasitics, corners, power, crossings, equiv, bench, coverage,
        design, structure, placement, size, lock

The slew misses are gone: electrical fails only because its pending row had
nothing left to excuse. The remaining setup path now runs through
``eco_repeat_14`` and reaches the gate's ENA at 88 ps of slew; the gate's LVT
setup time (57.1 ps) is most of what is missing. The hold path
``mesh_rx_flit[1]`` to ``rsp_flit[1]`` runs through two ``HB4xp67`` RVT delay
cells, a ``BUFx4`` SLVT and a ``BUFx2`` LVT, with 95 ps of setup slack.

A trial session on this database with sign-off's parasitics swapped the gate
``g_entry[6].u_load_gate.u_cell_part1`` to its SLVT flavour: its enable went
from -6.8 ps to +7.9 ps, and the 16 registers behind it kept 36.1 ps of setup
(from 43.1 ps) and 10.2 ps of hold (from 12.6 ps).

The project's own checks on the mend's final databases (``make
check-flat-timing check-clocks check-slvt``):

::

  flat_timing: FAIL  setup slack: worst -6.8 ps, total negative -6.8 ps at SS
  flat_timing: FAIL  hold slack: worst -23.9 ps, total negative -3644.5 ps at FF
  clock_checks: FAIL  ring_clk insertion: ring_clk at 53139 registers, latest 803.0 ps, mean 690.8 ps, limit 600 ps at SS
  clock_checks: FAIL  axi_clk insertion: axi_clk at 94 registers, latest 742.1 ps, mean 696.4 ps, limit 710 ps at SS
  clock_checks: pass  skew within the tile: worst 37.2 ps over 8 copies, limit 80 ps
  clock_checks: FAIL  skew across the levels: 131.5 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: pass  skew between neighbouring tiles: worst 18.9 ps between the slot register means of neighbouring tiles, target 40 ps
  clock_checks: FAIL  port registers: 39569 registers on ring_clk port paths, mean 691.1 ps, farthest +60.8 ps, limit 40 ps at SS
  check_floorplan: pass  SLVT share: 5.7 % of 40524 cells, limit 35 %

The flat hold figure is again the input path into ``rsp_flit[1]``, which the
flat session reads 20 ps worse than sign-off, because it times the input
budget against a different reference register's clock arrival (410.1 ps at FF
against sign-off's 430.6 ps, at u_directory.u_allocator.g_slot[0].check[2]).

Timing touch (``flow/top_timing_touch.tcl``, commits 23c0bb2 and 191c8f3)
--------------------------------------------------------------------------

A stage of one session that routes nothing: a clock gate whose enable misses
5 ps of setup at SS takes its SLVT flavour, and keeps it only if the
registers behind it keep 5 ps of setup at SS and of hold at FF; the buffers
and gates on paths under 5 ps of hold at FF take the RVT flavour, the slowest,
as long as their pin keeps 30 ps of setup at SS. A flavour keeps each cell's
footprint, pins and wires. ``make top-timing-touch``, then ``make top-gds
THREADS=8``; ``build/pequin_rms/timing_touch/summary.txt``:

::

  routed  slow  setup worst    -6.8 ps, total      -8.3 ps
  routed  fast  hold  worst    -5.3 ps, total     -38.2 ps
  touched slow  setup worst    -1.5 ps, total      -1.5 ps
  touched fast  hold  worst    -0.3 ps, total      -0.3 ps
  clock gates to SLVT 1, cells to RVT 34
  gate SLVT u_directory.u_tracker.g_entry[6].u_load_gate.u_cell_part1: enable -6.8 to 7.9 ps, registers behind it setup 36.1 ps, hold 10.2 ps

The second hold round found 62 cells on paths still under 5 ps, none of which
had a slower flavour left or the setup slack to give. The final stage then
swapped 19 cells and read, in its two-corner session:

::

  slow  setup worst     2.6 ps, total       0.0 ps
  slow  hold  worst    -8.0 ps, total      -8.0 ps
  fast  hold  worst    -0.6 ps, total      -0.6 ps

The first version of the stage (commit 23c0bb2) wrote its database from the
session that had extracted the wires. Its stream lost six M2 wires of
``_02098_`` and its neighbours at x = 9.1 um (sign-off lvs ``gds/wires``), and
sign-off's routing check found 19,879 minimum area markers on M2 and
thousands more on M2 to M5, with the note that no wire had a patch:
extraction rewrites the wires held in the database and drops the router's
patches. The final stage already applies its swaps in a session of its own for
that reason. The second version (commit 191c8f3) writes the chosen flavours
to a list and applies them to the mended database in a fresh session; its
stream and timing were then as listed above, and the sign-off below is of it.

Sign-off of the touched top
---------------------------

``signoff run signoff/pequin_rms.toml -j 12`` (flow of commit 191c8f3, with
the rows for slack and electrical taken out of ``signoff/pending``), 4394 s;
the figures of ``report.json``: power 160.0 mW with the tiles and SRAMs, IR
drop 6.57 mV (0.94%) on VDD and 6.47 mV (0.92%) on VSS, port register skew
37.2 ps against 47.15 ps, utilization 81.9%, 40,524 placed cells:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 63 s
  PASS  placement    4 of 4 items passed, 85 s
  PASS  design       14 of 14 items passed, 121 s
  PASS  structure    7 of 7 items passed, 128 s
  PASS  bench        15 of 15 items passed, 144 s
  PASS  coverage     4 of 4 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 192 s
  PASS  gatesim      24 of 24 items passed, 460 s
  PASS  crossings    4 of 4 items passed, 473 s
  PASS  grid         7 of 7 items passed, 577 s
  PASS  macros       11 of 11 items passed, 601 s
  PASS  parasitics   3 of 3 items passed, 623 s
  PASS  electrical   19 of 19 items passed, 629 s
  PASS  slack        54 of 54 items passed, 638 s
  PASS  corners      14 of 14 items passed, 639 s
  PASS  power        3 of 3 items passed, 654 s
  PASS  mutants      2 of 2 items passed, 688 s
  PASS  lvs          7 of 7 items passed, 911 s
  PASS  ir           2 of 2 items passed, 1141 s
  PASS  routing      6 of 6 items passed, 1750 s
  PASS  rtl          7 of 7 items passed, 2046 s
  PASS  drc          3 of 3 items passed, 2332 s
  PASS  exceptions   3 of 3 items passed, 4375 s
  OPEN  clocks       15 of 18 items passed, 4377 s
        fail slew/func/TT: 78.834 ps (at most 60), tile_reserve_count[40]$_DFF_P_/CLK; 12 of 7217 pins over
        fail slew/shift/TT and slew/capture/TT: the same
  PASS  constrained  26 of 26 items passed, 4379 s
  PASS  sdc          29 of 29 items passed, 4394 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN pequin_rms (not signed off): 28 passed; open: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Worst slack of each mode and corner, from sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +7.9
     - +154.6
     - +224.1
     - +11.8
     - +7.6
     - +0.8
   * - shift
     - +865.4
     - +897.8
     - +919.1
     - +11.8
     - +7.6
     - +1.3
   * - capture
     - +865.4
     - +897.8
     - +919.1
     - +11.8
     - +7.6
     - +1.3

The margins are thin: 7.9 ps of setup at SS, into the load gate enable that
the touch swapped, and 0.8 ps of hold at FF.

The project's own checks on the same databases (``make check-flat-timing
check-clocks check-slvt check-scan``):

::

  flat_timing: PASS  setup slack: worst 2.1 ps, total negative 0.0 ps at SS
  flat_timing: FAIL  hold slack: worst -18.8 ps, total negative -3550.6 ps at FF
  clock_checks: FAIL  ring_clk insertion: ring_clk at 53139 registers, latest 803.0 ps, mean 690.8 ps, limit 600 ps at SS
  clock_checks: FAIL  axi_clk insertion: axi_clk at 94 registers, latest 742.1 ps, mean 696.4 ps, limit 710 ps at SS
  clock_checks: pass  skew within the tile: worst 37.2 ps over 8 copies, limit 80 ps
  clock_checks: FAIL  skew across the levels: 131.5 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: pass  skew between neighbouring tiles: worst 18.9 ps between the slot register means of neighbouring tiles, target 40 ps
  clock_checks: FAIL  port registers: 39569 registers on ring_clk port paths, mean 691.1 ps, farthest +60.8 ps, limit 40 ps at SS
  check_floorplan: pass  SLVT share: 5.7 % of 40524 cells, limit 35 %
  scan_shift: PASS (8 chains, 5752 flops)
  scan_shift: PASS (8 chains, 53232 flops)

The flat hold misses are the input paths into the receive register, timed
against the flat session's reference register (see above), and paths between
the tiles' ports and the top, which the flat session reads with the tiles'
own wires; sign-off, which times the top with the tiles' views, passes them.
They were not traced further.

A one-corner probe at TT on the final database (the timing ECO's
``clock_slew`` task with a margin of 60 ps, and a listing of every clock pin
over 55 ps, tiles' clock pins included) found the clock drivers whose pins
come nearest sign-off's clock slew limit of 60 ps; its worst, 78.8 ps behind
``clock_channel_2``, is sign-off's figure:

::

  clock_channel_2 BUFx12_ASAP7_75t_SL worst 78.8 ps, 6 pins over 55, fanout 6
  clock_trunk_leaf_01 BUFx12_ASAP7_75t_L worst 78.2 ps, 2 pins over 55, fanout 2   (tile clock pins)
  clock_trunk_leaf_67 BUFx12_ASAP7_75t_L worst 77.8 ps, 2 pins over 55, fanout 2   (tile clock pins)
  clock_trunk_leaf_45 BUFx12_ASAP7_75t_L worst 71.7 ps, 2 pins over 55, fanout 2   (tile clock pins)
  clock_trunk_leaf_23 BUFx12_ASAP7_75t_L worst 65.3 ps, 2 pins over 55, fanout 2   (tile clock pins)
  u_directory.u_tracker.g_entry[0].u_load_gate.u_cell_part2 ICGx4_ASAP7_75t_SL worst 64.4 ps, 3 pins over 55, fanout 3
  u_directory.u_tracker.g_entry[3].u_load_gate.u_cell_part2 ICGx4_ASAP7_75t_SL worst 61.6 ps, 3 pins over 55, fanout 3

``runs/pequin_rms_timing_mend_final.png`` shows the final cells by unit,
``runs/pequin_rms_timing_mend_routed.png`` the routed stream and
``runs/pequin_rms_timing_mend_ir.png`` the drop map of this sign-off run.

The clocks check stays open on clock slew alone. Every driver listed is
already SLVT or a trunk buffer; mending them needs a split or a larger cell,
that is new wires and another route, and then a whole sign-off of about
75 minutes, which did not fit in this run's time. The timing mend routed
clock nets again with every signal net; keeping their wires would leave the
clock tree as the timing ECO left it, and was not tried.
