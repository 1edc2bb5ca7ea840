Top, third pass
===============

The third pass took the top from synthesis to detailed routing with the flow
of commit 320ad9c, every stage through ``make`` at ``THREADS=12``, on the
signed-off tile of flow 4ade0a6 with its abstract written again by the new
``flow/abstract.tcl``. The machine that held this build was replaced before
the ECO stage ran, and its databases and logs went with it: the figures below
were read off those logs while they existed, and no stage after detailed
routing was run on this pass.

Changes against the second pass
-------------------------------

=======================================  ===================================================================
Second pass (``pequin_rms_second_pass``) Third pass (commit 320ad9c)
=======================================  ===================================================================
55 router violations at the tiles' M6    The tile's abstract keeps its M6 blockage clear of each M6 pin by
control pins, whose blockage clearance   the layer's wide-metal spacing (72 nm) and to twice the pin's
was the M6 spacing                       length in x
A register tree leaf drove up to 39      At most four split gates hang on a leaf; the rest go on sibling
split gates (clock slew up to 189.2 ps   ``BUFx12`` leaves (``clock_gate_leaf_N``) fed from the leaf's input
at TT, port register skew 88.9 ps)       net
8 ``scan_out`` ports meet logic with     ``scan_out_buffer_N`` (``BUFx4``) between tile 7's chain end and each
no buffer                                port
The last hold, slew and forwarded-clock  ``top-eco`` between route and final: ``flow/top_eco.tcl`` probes the
misses stood at sign-off                 extracted routed database and mends them (see below)
=======================================  ===================================================================

Clock tree
----------

After the tree and its repair, setup was -21.7 ps at SS and hold -24.6 ps at
FF (second pass: -47.6 ps and -26.0 ps). The register trees had 45 leaves and
94 sibling leaves for the split gates; the gates' mean arrivals per region lay
from 651 to 733 ps.

Route stage
-----------

The route stage took 5,722 s on 12 threads.

===============================  ==================  ==================
Step                             Setup at SS         Hold at FF
===============================  ==================  ==================
Global route, before repair      -40.4 ps            -32.5 ps
Global route, after repair       -25.8 ps            -32.5 ps
===============================  ==================  ==================

Global routing had no overflow. Hold repair, with a margin of 10 ps, added
1,632 buffers; the worst hold endpoint, ``u_tile_4/agent_rx_flit[6]``, stays
since the agent port nets are dont_touch and the repair does not reach them.

Detailed routing ended with 24 shorts (second pass: 55 violations), all on M6
at the agent control pins of tiles 0, 1, 2, 4, 5 and 6; tiles 3 and 7 were
clean. At each of them the router ran M6 on a track beside the pin's own, into
the tile's blockage (x 4.752 to 4.843 um), went up to M7 and came down onto the
pin, in place of running along the pin's track. The column's M6 supply straps
lie at tile-relative y 68.553 and 68.937 um (and every 5.4 um from there)
between x 2.108 and 3.396 um, and leave ``agent_tx_credit``'s track (y 68.864
to 68.896 um) less than the M6 spacing from both straps: that pin cannot be
reached along its own track. For the other three pins the cause was not found
before the build was lost.

ECO stage
---------

``flow/top_eco.tcl`` was tried on the second pass's routed database (commit
6280ea4) in a scratch build, one step at a time, with stops added to a copy of
the script:

=======================================  ===================================================================
Step                                     Result
=======================================  ===================================================================
Detailed routing of only the touched     916,275 violations in the middle of the first iteration: a failure,
nets, other wires kept                   so the stage destroys every signal wire and routes again
Global routing after the wires are       no overflow
destroyed
Clock driver split for slew              59 drivers over the limit, 89 copies
Crossing probe (FF, 40 ps margin)        57 pins, 129 ``HB1xp67`` delay cells
Forwarded clock probe (SS and FF)        3 delay cells
Hold repair (10 ps margin)               684 endpoints, 529 cells; worst setup unchanged at -46.6 ps
                                         (``rsp_flit``, a setup-limited path)
=======================================  ===================================================================

The whole stage with its detailed route has not been run to the end.

Cause of the shorts, found afterwards
-------------------------------------

The floorplan and grid stages of the same flow were run again on the tile's
pin stage (commit 6b855ba) in a scratch build, and a script compared each
tile's four M6 control pins with the top's M6 tracks (pitch 64 nm, first track
at 16 nm). The tiles stood 140.4 um apart on a 2.16 um grid, and 140.4 um is
48 nm past a multiple of 64 nm, so the pins of successive tiles lay off the
top's tracks by 16, 32, 48 and 0 nm in turn:

::

  u_tile_0 y 991440 ... off 16    u_tile_4 y 429840 ... off 16
  u_tile_1 y 851040 ... off 32    u_tile_5 y 289440 ... off 32
  u_tile_2 y 710640 ... off 48    u_tile_6 y 149040 ... off 48
  u_tile_3 y 570240 ... off 0     u_tile_7 y 8640   ... off 0

Tiles 3 and 7, the two on the tracks, were the two without shorts. The
column's M6 straps stand at the same place against every tile at this pitch,
so they do not tell the tiles apart; they are not the cause.

The fix puts the tiles on an 8.64 um grid in y, the least common multiple of
the row height (0.27 um) and the M4 (48 nm) and M6 (64 nm) track pitches, with
channels of 4.32 um (tiles 138.24 um apart; the die is 55.566 by 1,418.580 um
in place of 1,431.540 um). The same script on the new floorplan and grid:

::

  u_tile_0 y 976320 orient R0: agent_rx_credit off 0 agent_rx_valid off 0 agent_tx_credit off 0 agent_tx_valid off 0
  ...
  u_tile_7 y 8640 orient R0: agent_rx_credit off 0 agent_rx_valid off 0 agent_tx_credit off 0 agent_tx_valid off 0

with all eight tiles at 0. At the new pitch the column's M6 straps cross the
tracks of four of the 32 pins (``agent_tx_valid`` of tiles 0 and 5,
``agent_tx_credit`` of tiles 2 and 7) between x 2.108 and 3.396 um, west of
the tile; the router has to reach those pins on M6 from east of the straps.

Not run on this pass
--------------------

The ECO stage, the final stage, the stream, sign-off and the project's own
checks. The open items stand in the pending list with the second pass's
figures, which are the latest measured on a final database of the top.
