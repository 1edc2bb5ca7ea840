Both levels, laid out again with the RTL comparison's registers paired
======================================================================

The ring output run (*Both levels, laid out again with the directory's early
ring output writes*) left the top's RTL comparison failing: 5 registers of the
RTL and 5 of the final netlist without a partner, all bits of the directory
share's age matrix, and 81 registers and ``mesh_tx_flit[287]`` unproven. It
left the top 23.3 ps short of setup at SS, on paths from tile 0's northbound
ring output into the bridge's arrival position, and the tile 0.020% and 0.035%
over its drop share. This run lays out both levels again from the RTL and flow
below: the tile at 10 threads, the top to placement at 5 threads beside it and
from its clock tree on at 12 threads.

Changes
-------

======================================  =======  ==============================================================
Change                                  Commit   Reason
======================================  =======  ==============================================================
The inject queue's age matrix is a      67015db  Yosys read the unpacked array as a memory and, since the
packed array; the mesh port sets the             directory share writes its free entry early, joined its rows
valid bit and reservation field of               into two 8-bit words named ``older[0][4]`` and so on; the
``mesh_tx_flit`` after its transmit              valid bit's flop only ever loaded a 1 and was removed by
register                                         synthesis
Tile flow: ``ring_nb_out`` gets 20 ps   d56871d  tile 0's northbound ring output starts the top's worst paths,
less than its budget in the flow's own           and the tile's outputs used all but 4.0 ps of their budget
sessions (``flow_budgets``), not in
the views or sign-off
Top tree: the bridge band's gate        267cae2  the tree stage's estimate against sign-off's extraction of the
groups are padded one pad (30 ps) past           ring output run: the bridge band's gate groups came 12.5 ps
the balancing target                             later, the SRAM and north bands' about 53 ps later, so the
                                                 bridge's gated registers sat about 50 ps before the port
                                                 registers' mean
Timing ECO and mend: a legalization     373be90, the timing ECO stopped three times, below
with every cell free and a wider reach  352e483,
where the locked cells leave a delay    ec947a5
cell no site; overflow allowed in the
incremental global route
======================================  =======  ==============================================================

The bench (``tb/run_bench.sh``) passes all 13 runs on the RTL of 67015db.
Before the layout, ``signoff run --only rtl`` on a copy of the top's
configuration that names the placed database (``build/rtlcheck_place.toml``,
not committed) passed the outputs and registers in 121 s and asked for the two
RTL comparison rows of ``signoff/pending`` to be removed.

Tile
----

=============================  ========  =============================================
Stage                          Time      Note
=============================  ========  =============================================
synthesis to clock tree        163 s     15,945 cells; the placed drop estimate
                                         (``make tile-ir``) is 0.462% and 0.470%, as
                                         before
route                          1,846 s   global route +1.1 ps at SS after repair,
                                         against the tighter ``ring_nb_out`` budget;
                                         router 0 violations
final, stream, views           97 s      setup -18.4 ps at SS in the final stage's
                                         own timing, against the budget 20 ps
                                         tighter: +1.6 ps against the specification's
=============================  ========  =============================================

Sign-off, ``signoff run signoff/ring_tile.toml -j 3 --record``, 1,171 s::

  OPEN  ir           0 of 2 items passed, 571 s
        fail drop/VDD: 0.51457 % (at most 0.4), 3.6 mV at place3994 (36.666, 2.43)
        fail drop/VSS: 0.43671 % (at most 0.4), 3.06 mV at place3999 (36.126, 2.16)
  SIGNOFF OPEN ring_tile (not signed off): 26 passed; open: ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every other check passes: setup +0.04 ps at SS, hold +6.0 ps at FF, power
17.32 mW, RTL comparison, mutants, DRC and LVS. The tighter flow budget gained
nothing: the tile's setup margin fell from +4.0 ps to +0.04 ps, on the same
``ring_nb_out`` outputs. Their registers are clocked about 23 ps after the
mean register arrival (297.6 ps against 274.3 ps at SS in the final stage's
report) and sit about 40 um from their pins, and neither changes in repair.
The drop is worse than in the ring output run, VDD 0.515% against 0.420%, on
the south edge. A placement with the spine straps from 15% to 85% of the core
(worktree build, not on main) read 0.497% and 0.457% in the placed estimate,
against 0.462% and 0.470% for the current straps, with its worst point moved to
the west edge, and was not laid out.

Top
---

=============================  ========  =============================================
Stage                          Time      Note
=============================  ========  =============================================
synthesis to placement         525 s     placement -4.6 ps worst setup after repair;
                                         global placement and placement ran again
                                         once the tile's new timing view was written
clock tree                     235 s     -9.4 ps setup at SS (MBIST into an SRAM),
                                         hold +7.2 ps at FF; the bridge band's two
                                         gate groups took 5 pads each (4 before)
route                          2,363 s   global route: -109.7 ps before repair, +3.3
                                         ps after setup repair; the hold repair, bound
                                         by its setup margin, put in 9 delay cells
                                         (752 in the ring output run); -171.3 ps after
                                         legalization and the incremental route;
                                         router 0 violations
ECO                            1,640 s   -209.0 ps setup at SS, -19.2 ps hold at FF
timing ECO                     6,338 s   -58.2 ps after its threshold swaps; 609 delay
                                         cells at 419 pins; -146.9 ps setup and -4.8
                                         ps hold after its route, which ended with
                                         264 violations
=============================  ========  =============================================

The global route's worst path after repair ran from the directory's M3
operation register, clocked at 584.5 ps at SS, into the tracker's region
registers, clocked at 446.1 ps: 138 ps of skew inside the region's tree. On the
ECO database with its SPEF (``flow/clock_probe.tcl``) the north band's region
buffer drives its net with a 112.3 ps slew, and the M3 registers are the
region's latest ungated registers (530.9 ps against a mean of 449.1 ps). The
same registers had the worst register clock slew in the ring output run. The
bridge band's gate groups came out at 445 ps, 20 ps later than in the ring
output run, as the tree change intended, and the skew across the levels read
96.9 ps there, against 105.5 ps in the ring output run's sign-off.

The timing ECO stopped three times before it ran through. Its legalization,
with the unchanged cells locked, found no site for 9 of its delay cells in the
full channel between the SRAM columns (DPL-0036), and again with every cell
free within the default reach of 100 rows (373be90, 352e483). With a wider
reach the incremental global route then stopped on overflow (GRT-0232), which
is now allowed (ec947a5). The router of every net then ended its 64 passes
with 264 violations, down from 24,416.

The timing mend stopped first with ODB-0370, when a slew repeater tried to take
the input of a kept agent port buffer off its net (mended in the commit after
ec947a5). Run again, its legalization with the unchanged cells locked found no
site for 403 new cells (DPL-0036), and its fallback with every cell free moved
nearly every cell, so that the router's first pass over the touched nets read
241,650 violations. The run was stopped there, at 08:46 of the session, since
neither the mend nor the top's sign-off could end before the session had to
land. The fallback was taken out of the mend again. The top of the paired run
is therefore not signed off, and no picture of it was made: its last database
is the timing ECO's (-146.9 ps setup at SS, -4.8 ps hold at FF in that stage's
own timing, 264 router violations).

What the run shows
------------------

- The RTL comparison's misses came from register naming alone, and the packed
  age matrix and the mesh port's constant bits after the register mend them.
- The route stage's hold repair with the setup margin put in 9 delay cells, and
  the rest fell to the timing ECO, whose 609 delay cells overflowed the channel
  between the SRAM columns. The channel is full: 403 cells of the mend found no
  site there. Either the hold repair must run before detailed routing again, or
  the SRAM band needs more room.
- The region's tree is late at the directory's M3 registers (the north band's
  buffer at 112.3 ps of slew), which set the worst setup path at global route
  with 138 ps of skew.
- The tile's tighter ring output budget gained nothing, and its ring output
  registers are clocked late and placed far from their pins.

The project's own checks were not run on this run's databases, since the top
did not reach its final stage. ``make check-bumps`` passes on its grid (280 VDD
and 224 VSS points). CI (``.ci/run`` on a clean clone of 09445f6, empty home,
``THREADS=3 SIGNOFF_CORES=3`` beside the top's layout) passed in 1,000 s.
