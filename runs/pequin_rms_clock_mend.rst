Top, clock wire mend after the timing touch, on a rebuild of both levels
=======================================================================

Rebuild of both levels
----------------------

The machine that held the build of flow commit 191c8f3 was replaced, and with
it every database. Both levels were built again from an empty ``build/`` in
the order of ``make signoff``: ``make tile-gds``, ``make tile-abstract
tile-views`` and ``make top-timing-touch``, all at ``THREADS=8`` (the recorded
top build had run its stages at 12, 10 and 8 threads). Stage times:

=====================  ======  ======================================================
Stage                  Time    Result
=====================  ======  ======================================================
tile, synthesis to     2,253 s route 2,039 s; final summary equal to that of the
stream                         signed-off tile: +8.1 ps setup and +7.5 ps hold at SS,
                               +74.6 ps and +6.7 ps at FF, 24,087 cells, 67.6% of
                               the core
tile abstract, views   53 s    one corner to a session
top, synthesis to      549 s   ``cts_summary.txt`` equal to the fourth pass's
clock tree                     (-8.1 ps setup at SS, -23.1 ps hold at FF)
top route              1,966 s ``route_summary.txt`` equal to the fourth pass's
                               (-31.2 ps setup at SS, -4.8 ps hold at FF after
                               repair, no overflow, 0 antenna and 0 router
                               violations)
top ECO                1,610 s
top timing ECO         1,616 s
top timing mend        1,672 s
top timing touch       69 s    ``timing_touch/summary.txt`` equal, line for line, to
                               that of the flow of commit 191c8f3
=====================  ======  ======================================================

So ``make`` gives back, at a fixed eight threads, the top that the timing
touch of commit 191c8f3 wrote, and the clock mend below starts from the
database that sign-off had read.

``signoff run signoff/ring_tile.toml -j 6 --out build/signoff/ring_tile``
(without ``--record``) on the rebuilt tile:

::

  SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  figures: ... cell_area_um2=3912.5 wire_length_um=1.9054e+05 power_mw=12.789 period_ns=0.943
           setup_slack_ns=0.005037 hold_slack_ns=0.006699 timed_endpoints=37191 exceptions=6

The record check passes (32 of 32 items): the rebuilt tile's figures equal the
recorded row.

Cause of the clock slew miss
----------------------------

The whole sign-off of flow 191c8f3 left the clocks check open on clock slew:
78.8 ps at TT against 60 ps on 12 of 7,217 register clock pins. Read on the
touched database, extracted and timed at TT alone:

* six registers (``tile_reserve_count[40..44]``, ``tile_rst_n[5]``,
  ``tile_ring_enable[5]``) behind the channel buffer ``clock_channel_2``
  (``BUFx12`` SLVT at y = 433 um), which sit at y = 350 to 356 um at the end of
  82 um of M3;
* three each behind two of the tracker's load gate copies
  (``g_entry[0]`` and ``g_entry[3]``, ``u_load_gate.u_cell_part2``, ``ICGx4``
  SLVT), whose 16 registers stand in a column of 120 um wired on M5 and M3;
  the gate's output slew is 36 ps, the far registers see 64.4 and 61.6 ps.

The drivers' own output slew is 12 to 37 ps. Swapped in the timing session to
``BUFx24`` and ``ICGx8DC``, they took at most 7 ps off, so the slew lies in the
wires. The routed database's wires show why: the global router keeps the
clock layer range (M6 and M7) for nets between tree cells only, and 44 of the
779 clock nets lie mostly on M6 and M7; every leaf net, whose sinks are
registers or macros, lies on the signal layers.

Clock mend (``flow/top_clock_mend.sh``)
---------------------------------------

The stage lists each clock net one of whose register clock pins sees more than
50 ps at TT, gives those nets a wide rule, destroys their wires, and routes
them again globally and in detail, keeping every other wire. Its selection on
the touched database (``build/pequin_rms/clock_mend/select.txt``):

::

  clock pins 7233, over 50.0 ps 51, worst 78.8 ps at tile_reserve_count\[40\]$_DFF_P_/CLK

51 pins over 50 ps, of which 8 are the tiles' clock pins (57.7 to 78.2 ps,
behind the trunk's leaves) and 43 are register pins on 15 nets:
``clock_channel_net_2``, the load gate copies of tracker entries 0 to 5 and 7,
two of the directory share's entry gates, ``clknet_leaf_83_clock_region_3``,
``eco_clock_net_35``, ``_49`` and ``_69`` and ``eco_split_6_net``. The
tiles' clock pins are listed but their nets are kept: sign-off's clock slew
count takes register pins only (12 of 7,217 pins), and the trunk's leaves are
balanced by wire length.

First try: double width and spacing on M3 to M7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first route stopped on a pin without access point of a net the stage had
not touched::

  [ERROR DRT-1231] Pin u_bridge.u_rsp_share.entry\[757\]$_DFF_P_/SE does not have access point

The stage then added that pin's net (``net10916``) to the nets routed again, as
it is written to, and routed 16 nets. The detailed router went from 1,830
violations after its first iteration to 216 after the eighth and then stayed
between 120 and 188 up to the sixteenth, where the stage was stopped (2,624 s in
all). What remained was rectangle-only violations on M4 and M5 (the layers'
``LEF58_RECTONLY`` rule), 108 to 114 of them, at the joins of double-width
wires with vias:

::

  Viol/Layer          M3     M4     M5     M6
  Metal Spacing        9      2      0      1
  Rect Only            0     21     87      3

Second try: double spacing on M4 and M5, double width on M3, M6 and M7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule now keeps the single width on M4 and M5 and doubles only their
spacing (``flow/top_clock_mend.tcl`` as committed). Its route step was run at
six threads outside ``make``, beside the first try, on the same 16 nets
(``net10916`` given from the start). The detailed router counted 1,152, 782,
154, 49 and 25 violations along its iterations and none at the end, in 2,538 s
(42 minutes). The measure step, at TT on the extracted result:

::

  clock pins 7233, over 50.0 ps 101, worst 111.5 ps at u_directory.u_tracker.g_entry\[3\].region\[25\]$_DFF_P_/CLK

======================================  =========  =========
Net                                     Before     After
======================================  =========  =========
``clock_channel_net_2``                 78.8 ps    51.9 ps
tracker ``g_entry[3]`` load gate copy   61.6 ps    111.5 ps
tracker ``g_entry[4]`` load gate copy   56.0 ps    104.0 ps
tracker ``g_entry[0]`` load gate copy   64.4 ps    97.7 ps
``eco_split_6_net``                     50.1 ps    95.4 ps
``clknet_leaf_83_clock_region_3``       56.8 ps    94.6 ps
======================================  =========  =========

Register clock pins over 60 ps went from 12 to 35. Only the channel buffer's
registers gained. In the SPEF of each side, ``clknet_leaf_83_clock_region_3``
has 60 resistors summing to 1.97 kohm against 24 summing to 1.10 kohm before,
and ``clock_channel_net_2`` 28 against 15: the new routes of the nets in the
crowded directory band took more segments and vias, whose resistance the wider
wires did not make up for. The timing step, in ``func`` at SS and FF with each
side's extraction:

::

  input  slow  setup worst    -1.5 ps, total      -1.5 ps
  input  slow  hold  worst    -8.0 ps, total      -8.0 ps
  input  fast  hold  worst    -0.3 ps, total      -0.3 ps
  result slow  setup worst    -1.9 ps, total      -1.9 ps
  result slow  hold  worst    -8.3 ps, total      -8.3 ps
  result fast  hold  worst     0.0 ps, total       0.0 ps

(This session reads the slack before the final stage's flavour swaps; sign-off
of the flow of commit 191c8f3 read +7.9 ps setup and +0.8 ps hold after
them.)

Outcome
-------

The wide rule does not mend the clock slew on this layout, and the final stage
goes on reading the timing touch's database: ``make top-clock-mend`` stays a
trial outside the chain, kept with this record. ``make top-final top-gds``
on the rebuild wrote the final of flow 191c8f3 again (19 flavour swaps,
+2.6 ps setup and -8.0 ps hold at SS, -0.6 ps hold at FF, 40,540 cells,
equal to the recorded final). ``signoff run signoff/pequin_rms.toml -j 8 --out build/signoff/pequin_rms``
(whole, without ``--record``) on that rebuilt final, in 1,751 s:

::

  PASS  electrical   19 of 19 items passed, 244 s
  PASS  slack        54 of 54 items passed, 246 s
  PASS  lvs          7 of 7 items passed, 351 s
  PASS  ir           2 of 2 items passed, 620 s
  PASS  routing      6 of 6 items passed, 652 s
  PASS  drc          3 of 3 items passed, 1592 s
  OPEN  clocks       15 of 18 items passed, 1744 s
          fail slew/func/TT: 78.834 ps (at most 60), tile_reserve_count[40]$_DFF_P_/CLK; 12 of 7217 pins over
  SIGNOFF OPEN pequin_rms (not signed off): 28 passed; open: clocks, record; not applicable: frozen, antenna, rebuilt, faults
  figures: ... cell_area_um2=5920.1 wire_length_um=4.9402e+05 power_mw=159.97 period_ns=0.943
           setup_slack_ns=0.007876 hold_slack_ns=0.000806 timed_endpoints=74941 exceptions=14

The same 28 checks pass with the same figures as the recorded sign-off of
flow 191c8f3 (setup +7.9 ps at SS, hold +0.8 ps at FF), and the clocks check
stays open on the same 12 pins. Remedies not tried: a driver for the channel
buffer's six registers placed amid them, and the tracker's load gate copies
split or placed at the middle of their column rather than at one end; each is
a placement edit with new wires, and so a route of the touched nets and a
whole sign-off.
