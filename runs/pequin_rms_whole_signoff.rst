Both levels, whole sign-off of the new clock structure
======================================================

This record covers the first whole ``make signoff`` of the top's new clock
structure (``pequin_rms_clock_tree.rst``), with every ECO stage after the
route, and a second pass of the top's last stages after a fix to the timing
mend.

First run, flow of commit 1ebd1bd
---------------------------------

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` started on an
empty build with the flow of commit 1ebd1bd. It was stopped twice and started
again on the same build each time: once at the tile's final stage, and once in
the top's timing ECO, when its machine session ended. It was last started on
commit c7bf930, whose stage inputs are those of 1ebd1bd, and every stage before
the timing ECO was kept by its inputs' hash. The stages ran at 8 threads while
other runs shared the machine, so their times are only a guide:

=============================  ========  =======================================
Stages                         Time      Note
=============================  ========  =======================================
tile, synthesis to stream      6,590 s   route 6,249 s
tile abstract, views           126 s     one corner to a session
top, synthesis to placement    601 s     power grid 199 s
top clock tree                 541 s
top route                      5,890 s   pin access, and 18,746 violations after
                                         the first iteration
top ECO                        4,786 s   every signal net routed again
top timing ECO                 3,043 s   every signal net routed again
top timing mend                2,433 s   touched nets routed again
top timing touch               98 s
top clock slew split           59 s      no register clock pin over 60 ps at TT
                                         (worst 51.1 ps), so nothing was split
top final, stream, picture     145 s
sign-off, tile                 13 min
sign-off, top                  61 min    clocks check 3,456 s
own checks, table              21 min
=============================  ========  =======================================

The stage times add up to 6 h 45 min, three times those of the earlier
structure's run at 9b40f24 (``pequin_rms_clock_slew.rst``), mostly in the
route and the two stages that route every signal net again.

Sign-off::

  SIGNOFF PASS ring_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  FAIL  electrical   16 of 19 items passed, 381 s
        fail slew/func/SS: 9 pins over; worst place9543/A 0.3493 ns (at most 0.32), u_directory.u_tracker.g_entry[1].u_load_gate.u_cell/SE 0.3454 ns (at most 0.32)
  PASS  slack        54 of 54 items passed, 384 s
  PASS  clocks       18 of 18 items passed, 3456 s
  SIGNOFF FAIL pequin_rms (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The tile's lock check was not applicable because the checkout had no lock
folder beside it; the top's compared the lock and passed. The nine pins over
the slew limit lie on three nets (``net13575`` to ``place9543/A``,
``net13572`` to seven scan enable pins of the tracker's load gates, and
``net10329`` to ``place10328/A``), each with every pin more than 40 um from
its driver. The timing mend puts a repeater half way between a driver and its
far pins, but it passed over a net whose pins were all far, and its list shows
118 such nets among the 122 it left (``no repeater on net13575 (349.3 ps): 1
of 1 pins beyond 40 um``).

Setup and hold by mode and corner, from sign-off's slack check (worst slack in
ps; shift and capture time the scan clock's slower edges for setup):

=======  ======  ========  =====  =======================================================
Mode     Corner  Setup     Hold   Worst hold path
=======  ======  ========  =====  =======================================================
func     SS      +0.4      +23.0  ``u_directory.m3_operation_q[42]`` to ``m3_operation_q[48]/SI``
func     TT      +153.6    +16.9  same
func     FF      +230.1    +0.2   ``u_directory.aux_presence[0]`` to ``g_ring[0].entry[58]/D``
shift    SS      +5,501.2  +23.0  as func
shift    TT      +5,646.0  +16.9  as func
shift    FF      +5,703.3  +0.2   as func
capture  SS      +5,501.2  +23.0  as func
capture  TT      +5,646.0  +16.9  as func
capture  FF      +5,703.3  +0.2   as func
=======  ======  ========  =====  =======================================================

The tile, in the same run: setup +3.5 ps at SS (``ring_nb_in[279]`` to the
kept entry), +177.9 ps at TT and +256.6 ps at FF; hold +12.1 ps at SS, +12.3 ps
at TT and +6.6 ps at FF (a scan path inside the south eject queue), the same in
every mode.

The project's own checks::

  scan_shift: FAIL (THREADS must be 1 to 4)
  reset_sim: PASS (26 control outputs known in every sample after reset)
  SBY [build/formal/divider_multicycle] DONE (PASS, rc=0)
  check_floorplan: PASS (17 checks)
  flat_timing: pass  setup slack: worst 0.4 ps, total negative 0.0 ps at SS
  flat_timing: pass  hold slack: worst 0.2 ps, total negative 0.0 ps at FF
  clock_checks: pass  ring_clk insertion: ring_clk at 53139 registers, latest 570.4 ps, mean 476.0 ps, limit 600 ps at SS
  clock_checks: pass  axi_clk insertion: axi_clk at 94 registers, latest 503.4 ps, mean 466.3 ps, limit 710 ps at SS
  clock_checks: pass  skew within the tile: worst 40.3 ps over 8 copies, limit 80 ps
  clock_checks: FAIL  skew across the levels: 108.9 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps
  clock_checks: pass  skew between neighbouring tiles: worst 2.7 ps between the slot register means of neighbouring tiles, target 40 ps
  clock_checks: FAIL  port registers: 39569 registers on ring_clk port paths, mean 476.1 ps, farthest -47.0 ps, limit 40 ps at SS: 375 outside, such as u_bridge.arrival_out[156]$_SDFF_PN0_ -47.0 ps
  clock_checks: FAIL  skew across the levels: 119.1 ps over 53139 ring_clk registers of the top and the tiles, limit 100 ps   (FF)
  clock_checks: FAIL  port registers: ... mean 326.4 ps, farthest +58.4 ps, limit 40 ps at FF: 1960 outside, such as u_bridge.u_req_queue.entry[28]$_DFF_P_ +58.4 ps
  check_floorplan: pass  SLVT share: 3.8 % of 19874 cells, limit 35 %   (tile)
  check_floorplan: pass  SLVT share: 7.3 % of 37553 cells, limit 35 %   (top)
  ir_scaled: pass  VDD: ring_tile 3.08 mV + pequin_rms 8.33 mV = 11.41 mV, 1.63% at 1.25 times, limit 3.0%
  ir_scaled: pass  VSS: ring_tile 3.23 mV + pequin_rms 8.15 mV = 11.38 mV, 1.63% at 1.25 times, limit 3.0%

The scan shift check did not run: ``make`` passes a ``THREADS`` given on its
command line on to every command, and the script took its compile's thread
count from that variable, which it limits to 4. The check now takes
``SCAN_THREADS``. The fixed script, run by hand on the same databases with
``THREADS=8`` in the environment, passed::

  scan_shift: PASS (8 chains, 5752 flops)
  scan_shift: PASS (8 chains, 53232 flops)

Flat timing now passes at both corners, where the route stage's database had
-65.1 ps of setup and -33.4 ps of hold. Both insertion limits hold after every
ECO. Skew across the levels and the port registers still miss. At SS the
early port registers are the bridge's arrival position and southbound slot,
as on the route stage's database (-47.8 ps there), and at FF the late ones are
the bridge's REQ queue entries, whose leaf nets are the ones with the worst
register clock slew (51.1 ps at TT at ``u_bridge.u_req_queue.entry[28]``). The
timing ECO's port register probe runs at SS only, so it never sees the late
registers at FF. Sign-off's own window for port registers, 5% of the period
(47.15 ps), passes at both corners.

=========================================  ==================  ==================
Figure                                     Route stage and     After every ECO
                                           final only          stage
=========================================  ==================  ==================
``ring_clk`` insertion, latest, SS         563.7 ps            570.4 ps
``ring_clk`` insertion, mean, SS           477.2 ps            476.0 ps
``axi_clk`` insertion, latest, SS          508.6 ps            503.4 ps
skew across the levels, SS                 111.7 ps            108.9 ps
skew across the levels, FF                 108.9 ps            119.1 ps
port registers from their mean, SS         -47.8 ps            -47.0 ps
port registers from their mean, FF         +64.8 ps            +58.4 ps
sign-off setup, SS                         -65.1 ps            +0.4 ps
sign-off hold, FF                          -33.7 ps            +0.2 ps
sign-off slew, SS                          503.3 ps, 114 pins  349.3 ps, 9 pins
cells (top)                                37,098              37,553
hold delay cells (top, tile)               -                   2,100, 1,293
=========================================  ==================  ==================

Other figures of the run: the top at 196.46 mW, 78,825 um2 of die against the
goal of 80,000 um2, 25,906 cells synthesized and 37,553 routed, 28.2% of the
core outside the macros in cells; the tile at 17.15 mW, 6,168.6 um2 against
6,200 um2, 15,942 cells synthesized and 19,874 routed, 60.2% of its core in
cells.

Sign-off again with the files of 654d7f1
----------------------------------------

The first run's sign-off read the bump feed points that stood 6.48 um north of
the grid's (now compared by ``make check-bumps``) and the bench before its mesh
model returned SRSP credits in the cycle after delivery. The top was signed
off again on the same databases with the files of commit 654d7f1 and
``--record``, and the tile with those of eea4d25, whose sign-off configuration
and bench are the same. The tile passed (27 passed, the lock compared). The
top's checks read as in the first run: electrical fails on the same 9 pins,
and slack, IR, LVS and routing pass. The static drop at the workload is now
6.33 mV on VDD (0.90%) and 6.69 mV on VSS (0.96%) at the top, against 6.67 mV
and 6.52 mV with the old points, and the project's sum at 1.25 times::

  ir_scaled: pass  VDD: ring_tile 3.08 mV + pequin_rms 7.92 mV = 10.99 mV, 1.57% at 1.25 times, limit 3.0%
  ir_scaled: pass  VSS: ring_tile 3.23 mV + pequin_rms 8.36 mV = 11.60 mV, 1.66% at 1.25 times, limit 3.0%

Repeater in series on nets whose pins are all far, a trial
----------------------------------------------------------

The timing mend was changed to put its repeater in series, half way between
the driver and its pins' centre, on a net whose every pin lies beyond 40 um.
The top's stages from the timing mend on were run again on a copy of the first
run's build at 8 threads (mend 3,009 s, touch 166 s, split 97 s, final 186 s),
and both levels were signed off on it with the files of commit eea4d25.

The mend put 147 repeaters in place of 29, among them one on each of the three
nets above. The tile gave SIGNOFF PASS again, 27 passed with the lock compared,
and its figures with the new mesh model of the bench were recorded. The top's
sign-off was stopped once its slack and electrical checks had read::

  FAIL  electrical
        fail slew/func/SS: 1 pins over; worst eco_repeat_0/A 0.4739 ns (at most 0.32)   (the same in every mode and corner)
  FAIL  slack        51 of 54 items passed, 523 s
        fail hold/func/FF: -0.00197 ns (at least 0), u_directory.aux_presence[3]$_DFF_P_/QN to u_directory.g_ring[0].entry[61]$_DFF_P_/D; 2 of 22403 endpoints miss, by 0.002983 ns in all

``eco_repeat_0`` sits on ``net10923``, the output of a ``BUFx24`` placement
buffer of ``test_mode`` whose eight pins lie all along the strip, so the centre
of its pins is far from every one of them and the wire to the repeater stays
long. The hold miss is on two of the directory entries that the mend gives
only one of three delay cells, because its rule charges 30 ps of setup for each
delay cell against 47 ps of setup slack at SS. The change was taken back
(commit 654d7f1), so the first run's databases are the best ones, and its rows
in ``signoff/pending`` stand. A repeater for such nets needs to sit at a point
chosen from the pins' spread, or one per group of pins.
