Top, flat timing with sign-off's port budgets
=============================================

Cause
-----

The flat timing check (``make check-flat-timing``) read hold -17.2 ps at FF on
the signed-off top of commit 9b40f24, worst from ``mesh_rx_flit[110]`` into the
receive register ``rsp_flit[110]``, while sign-off passes the same path at
+2.2 ps. Both read ``constraints/pequin_rms/func.sdc``, and both count the port
budgets with the sign-off helper's ``at_mean_arrival``, which takes the
register whose clock arrival is nearest the mean of all registers and sets
every budget against its clock pin (``-reference_pin``). The helper finds the
registers through ``all_registers -clock_pins`` and leaves out every macro. At
the top, sign-off reads each tile copy and each SRAM as a macro by its
Liberty, so the mean is that of the top's own 7,123 ``ring_clk`` registers, in
a session of one corner, at SS for setup and at FF for hold. The flat session
sees the 46,016 registers of the eight tile copies as leaf cells and the eight
SRAM clock pins as registers, and counted them all.

The mean arrivals of ``ring_clk`` in the flat session, each the mean over the
clock pins of the midpoint between early and late arrival, are these:

==================================  ========  ========
Clock pins                          SS        FF
==================================  ========  ========
the top's own registers, 7,123      704.0 ps  459.7 ps
the tile copies' registers, 46,016  688.8 ps  433.6 ps
the SRAMs, 8                        673.7 ps  440.2 ps
==================================  ========  ========

The tiles' registers pulled the mean about 23 ps earlier at FF and 13 ps at
SS, and the flat session chose a tile register as the reference
(``u_tile_4/ring_nb_out[10]`` at FF, ``u_tile_2/u_inject_queue.entry[202]`` at
SS). Every budget then counted from a clock edge 19.4 ps early at FF and
12.8 ps early at SS. That eased input setup and output hold, and it cost input
hold and output setup, which at FF failed the hold of 571 input endpoints.

Fix
---

``scripts/flat_session.tcl`` now reads the SDC with the register search
narrowed to the clock pins of the level's own leaf cells that are no macro
(the SRAM master at the top). The helper itself is not changed, and the mean
is still measured on the flat layout at the session's one corner, so the
top's registers count at their flat arrival. The session prints the register
that each clock's budgets count from, and it fails when the helper chose a
reference without searching the registers through the narrowed search, or
chose one that is not a register of the level. The check's report also
gains the worst path of each class, taken over the worst path to every
endpoint, with the count of failing endpoints.

The references now equal those in sign-off's timing reports at both corners
and both levels.

=====  ============  =========================================  ==========
Level  Clock         Reference register at SS, at FF            Sign-off's
=====  ============  =========================================  ==========
top    ``ring_clk``  ``u_directory.u_tracker.g_entry[3].``      same
                     ``region[15]``, ``u_bridge.u_rsp_share.``
                     ``entry[1119]``
top    ``axi_clk``   ``axi_rst``, ``u_regs.w_data[7]``          same
tile   ``ring_clk``  ``ring_nb_out[53]``,                       same
                     ``u_eject_north.entry[169]``
=====  ============  =========================================  ==========

The path at FF
--------------

Before the fix (the check of commit 74c8f74), the input budget counts from a
tile register at 410.4 ps::

  Startpoint: mesh_rx_flit[110] (input port clocked by ring_clk)
  Endpoint: rsp_flit[110]$_DFF_P_
            (rising edge-triggered flip-flop clocked by ring_clk)
  Path Group: ring_clk
  Path Type: min
  
  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock ring_clk (rise edge)
                          0.0    0.0   clock source latency
       1    1.6    7.9    1.6    1.6 ^ clk (in)
       2   36.6   21.6   17.4   19.0 ^ clock_trunk_root/Y (BUFx12_ASAP7_75t_L)
       1   22.2   12.7   40.3   59.3 ^ clock_trunk_south/Y (BUFx12_ASAP7_75t_L)
       6   29.4   16.8   45.5  104.8 ^ clock_trunk_branch_south/Y (BUFx12_ASAP7_75t_L)
       1    0.6    8.3   42.4  147.2 ^ clock_pad_14/Y (BUFx4_ASAP7_75t_L)
       1    0.5    5.9   13.9  161.1 ^ clock_pad_15/Y (BUFx4_ASAP7_75t_L)
       1    0.7    6.1   13.4  174.5 ^ clock_pad_16/Y (BUFx4_ASAP7_75t_L)
       1    0.6    5.9   13.4  187.8 ^ clock_pad_17/Y (BUFx4_ASAP7_75t_L)
       1    0.6    6.0   13.3  201.2 ^ clock_pad_18/Y (BUFx4_ASAP7_75t_L)
       1    0.6    6.0   13.4  214.6 ^ clock_pad_19/Y (BUFx4_ASAP7_75t_L)
       1    1.2    6.7   13.8  228.4 ^ clock_pad_121/Y (BUFx4_ASAP7_75t_L)
       4   24.9   10.4   14.3  242.7 ^ clock_trunk_leaf_45/Y (BUFx12_ASAP7_75t_L)
       1    2.1    9.2   41.7  284.4 ^ u_tile_4/delaybuf_3_ring_clk/Y (BUFx12_ASAP7_75t_L)
       1    1.9    6.4   14.0  298.4 ^ u_tile_4/delaybuf_4_ring_clk/Y (BUFx12_ASAP7_75t_L)
       1    1.9    6.3   13.2  311.6 ^ u_tile_4/delaybuf_5_ring_clk/Y (BUFx12_ASAP7_75t_L)
       1    2.2    6.5   13.2  324.8 ^ u_tile_4/delaybuf_6_ring_clk/Y (BUFx12_ASAP7_75t_L)
       1    1.6    6.2   13.2  338.0 ^ u_tile_4/clkbuf_regs_0_ring_clk/Y (BUFx12_ASAP7_75t_L)
       4   12.8   12.5   14.7  352.7 ^ u_tile_4/clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
      10   27.3   20.6   23.3  375.9 ^ u_tile_4/clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
      20   15.8   15.1   33.3  409.2 ^ u_tile_4/clkbuf_leaf_34_clk_regs/Y (BUFx12_ASAP7_75t_L)
                  15.5    1.2  410.4 ^ u_tile_4/ring_nb_out[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          0.0  410.4 v input external delay
       1    1.1    7.1    1.0  411.4 v mesh_rx_flit[110] (in)
       1    0.8   14.2   30.5  441.9 v hold15909/Y (HB4xp67_ASAP7_75t_SL)
       1    1.3    7.9   14.7  456.6 v hold14496/Y (BUFx4_ASAP7_75t_SL)
       1    1.3    6.1   10.1  466.7 v input91/Y (BUFx2_ASAP7_75t_SL)
       1    1.1   15.6   31.5  498.3 v hold11535/Y (HB4xp67_ASAP7_75t_SL)
       1    0.4    6.1   10.8  509.0 v eco_mend_hold_1517004/Y (HB1xp67_ASAP7_75t_SL)
       1    1.2   10.5   11.4  520.4 v eco_mend_hold_1617005/Y (HB1xp67_ASAP7_75t_SL)
                  10.5    0.2  520.6 v rsp_flit[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               520.6   data arrival time
  
                          0.0    0.0   clock ring_clk (rise edge)
                          0.0    0.0   clock source latency
       1    1.9    8.3    2.0    2.0 ^ clk (in)
       2   37.1   21.8   19.3   21.4 ^ clock_trunk_root/Y (BUFx12_ASAP7_75t_L)
       1   30.8   12.4   43.6   65.0 ^ clock_trunk_north/Y (BUFx12_ASAP7_75t_L)
       6   39.3   20.8   67.3  132.3 ^ clock_trunk_branch_north/Y (BUFx12_ASAP7_75t_L)
       1   26.0   13.6   49.7  181.9 ^ clock_region_1/Y (BUFx12_ASAP7_75t_L)
       1   29.0   13.5   53.5  235.4 ^ clock_region_2/Y (BUFx12_ASAP7_75t_L)
       2   35.3   16.6   64.8  300.2 ^ clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   22.9   18.6   24.1  324.3 ^ clkbuf_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   11.4   11.7   26.8  351.1 ^ clkbuf_1_1_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   12.6   12.0   25.4  376.5 ^ clkbuf_2_3_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
      55  129.9   75.8   38.2  414.7 ^ clkbuf_3_6_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
       3    9.1   15.9   87.9  502.6 ^ clock_gate_leaf_63/Y (BUFx12_ASAP7_75t_L)
      18   12.2   19.6   19.1  521.7 ^ u_mesh_port.u_rx_gate.u_cell_part7/GCLK (ICGx4_ASAP7_75t_SL)
                  20.0    1.7  523.4 ^ rsp_flit[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          8.0  531.4   clock uncertainty
                          0.0  531.4   clock reconvergence pessimism
                          6.3  537.8   library hold time
                               537.8   data required time
  -------------------------------------------------------------------------
                               537.8   data required time
                              -520.6   data arrival time
  -------------------------------------------------------------------------
                               -17.2   slack (VIOLATED)

After the fix (commit 78d8ff9), it counts from sign-off's reference at
429.8 ps, and the path reads exactly as in sign-off's report (data arrival
540.0 ps, required 537.8 ps)::

  Startpoint: mesh_rx_flit[110] (input port clocked by ring_clk)
  Endpoint: rsp_flit[110]$_DFF_P_
            (rising edge-triggered flip-flop clocked by ring_clk)
  Path Group: ring_clk
  Path Type: min
  
  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock ring_clk (rise edge)
                          0.0    0.0   clock source latency
       1    1.6    7.9    1.6    1.6 ^ clk (in)
       2   36.6   21.6   17.4   19.0 ^ clock_trunk_root/Y (BUFx12_ASAP7_75t_L)
       1   30.5   12.3   38.9   57.8 ^ clock_trunk_north/Y (BUFx12_ASAP7_75t_L)
       6   38.4   20.4   60.4  118.3 ^ clock_trunk_branch_north/Y (BUFx12_ASAP7_75t_L)
       1   25.7   13.5   43.4  161.6 ^ clock_region_1/Y (BUFx12_ASAP7_75t_L)
       1   28.7   13.5   47.9  209.5 ^ clock_region_2/Y (BUFx12_ASAP7_75t_L)
       2   34.9   16.4   57.9  267.5 ^ clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   22.3   18.8   21.7  289.2 ^ clkbuf_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   10.9   11.8   23.9  313.1 ^ clkbuf_1_1_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   12.1   11.6   22.5  335.5 ^ clkbuf_2_3_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
      39   74.5   39.9   29.6  365.2 ^ clkbuf_3_7_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
      20   17.6   17.2   40.6  405.7 ^ clkbuf_leaf_45_clock_region_3/Y (BUFx12_ASAP7_75t_L)
      18   12.8   22.4   21.9  427.6 ^ u_bridge.u_rsp_share.g_entry[0].u_gate.u_cell_part7/GCLK (ICGx4_ASAP7_75t_L)
                  23.2    2.2  429.8 ^ u_bridge.u_rsp_share.entry[1119]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          0.0  429.8 v input external delay
       1    1.1    7.1    1.0  430.8 v mesh_rx_flit[110] (in)
       1    0.8   14.2   30.5  461.3 v hold15909/Y (HB4xp67_ASAP7_75t_SL)
       1    1.3    7.9   14.7  476.0 v hold14496/Y (BUFx4_ASAP7_75t_SL)
       1    1.3    6.1   10.1  486.1 v input91/Y (BUFx2_ASAP7_75t_SL)
       1    1.1   15.6   31.5  517.7 v hold11535/Y (HB4xp67_ASAP7_75t_SL)
       1    0.4    6.1   10.8  528.4 v eco_mend_hold_1517004/Y (HB1xp67_ASAP7_75t_SL)
       1    1.2   10.5   11.4  539.8 v eco_mend_hold_1617005/Y (HB1xp67_ASAP7_75t_SL)
                  10.5    0.2  540.0 v rsp_flit[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               540.0   data arrival time
  
                          0.0    0.0   clock ring_clk (rise edge)
                          0.0    0.0   clock source latency
       1    1.9    8.3    2.0    2.0 ^ clk (in)
       2   37.1   21.8   19.3   21.4 ^ clock_trunk_root/Y (BUFx12_ASAP7_75t_L)
       1   30.8   12.4   43.6   65.0 ^ clock_trunk_north/Y (BUFx12_ASAP7_75t_L)
       6   39.3   20.8   67.3  132.3 ^ clock_trunk_branch_north/Y (BUFx12_ASAP7_75t_L)
       1   26.0   13.6   49.7  181.9 ^ clock_region_1/Y (BUFx12_ASAP7_75t_L)
       1   29.0   13.5   53.5  235.4 ^ clock_region_2/Y (BUFx12_ASAP7_75t_L)
       2   35.3   16.6   64.8  300.2 ^ clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   22.9   18.6   24.1  324.3 ^ clkbuf_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   11.4   11.7   26.8  351.1 ^ clkbuf_1_1_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
       2   12.6   12.0   25.4  376.5 ^ clkbuf_2_3_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
      55  129.9   75.8   38.2  414.7 ^ clkbuf_3_6_0_clock_region_3/Y (BUFx12_ASAP7_75t_L)
       3    9.1   15.9   87.9  502.6 ^ clock_gate_leaf_63/Y (BUFx12_ASAP7_75t_L)
      18   12.2   19.6   19.1  521.7 ^ u_mesh_port.u_rx_gate.u_cell_part7/GCLK (ICGx4_ASAP7_75t_SL)
                  20.0    1.7  523.4 ^ rsp_flit[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          8.0  531.4   clock uncertainty
                          0.0  531.4   clock reconvergence pessimism
                          6.3  537.8   library hold time
                               537.8   data required time
  -------------------------------------------------------------------------
                               537.8   data required time
                              -540.0   data arrival time
  -------------------------------------------------------------------------
                                 2.2   slack (MET)

Before and after
----------------

Both columns are the check at three threads on the databases that
``make signoff`` built at 9b40f24, with the script of 74c8f74 before and of
78d8ff9 after.

=====================  ==========================  ==========================
Figure                 Before                      After
=====================  ==========================  ==========================
Worst setup at SS      +2.8 ps                     +2.8 ps
Worst hold at FF       -17.2 ps                    +0.7 ps
TNS                    0 at SS, -3,110.2 ps at FF  0 at SS, 0 at FF
Failing endpoints      0 at SS, 571 at FF          0 at SS, 0 at FF
Worst path at SS       ``u_tile_0/ring_nb_out``    same
                       ``[262]`` to ``u_bridge.``
                       ``arrival_out[38]``,
                       between the top and a tile
Worst path at FF       ``mesh_rx_flit[110]`` to    ``tile_reserve_count[62]``
                       ``rsp_flit[110]``, input    to ``u_tile_7/``
                                                   ``reserve_count[6]``,
                                                   between the top and a tile
=====================  ==========================  ==========================

The check's lines after the fix::

  flat_timing: note  ring_clk budgets: counted from u_directory.u_tracker.g_entry[3].region[15]$_DFF_P_/CLK, mean arrival 704.0 ps
  flat_timing: pass  setup slack: worst 2.8 ps, total negative 0.0 ps at SS
  flat_timing: note  ring_clk budgets: counted from u_bridge.u_rsp_share.entry[1119]$_DFF_P_/CLK, mean arrival 459.7 ps
  flat_timing: pass  hold slack: worst 0.7 ps, total negative 0.0 ps at FF

Flat setup at SS and flat hold at FF both pass on the signed-off databases.

Worst paths by class
--------------------

The worst path of each class after the fix, setup at SS and hold at FF. The
class is that of the worst path into each endpoint, so a class whose paths
are all beaten at their endpoints by another class does not show. Where the
figure moved, the one before the fix is in parentheses.

===========================  ===================  ===================
Class                        Setup at SS          Hold at FF
===========================  ===================  ===================
input                        +11.3 ps (+24.1)     +2.2 ps (-17.2)
output                       +207.0 ps (+194.1)   +16.5 ps (+35.9)
inside the top               +10.4 ps             +9.3 ps
between the top and a tile   +2.8 ps              +0.7 ps
between tiles                +66.9 ps             +51.2 ps
inside a tile                +44.4 ps             +6.7 ps
===========================  ===================  ===================

Between the top and a tile, the tightest class at both corners, the worst
hold path runs from ``tile_reserve_count[62]``, a top register in the channel
clocked from ``clock_channel_0``, into ``u_tile_7/reserve_count[6]``, the port
register behind ``cfg_reserve_count[6]``. Bits 61, 59 and 60 of the same field
follow at +4.3, +5.2 and +5.8 ps, all into tile 7. The worst setup path runs
from ``u_tile_0/ring_nb_out[262]``, tile 0's northbound ring output, into
``u_bridge.arrival_out[38]``, and ``ring_nb_out[275]`` follows at +3.8 ps. In
sign-off's timing of the top, with the tiles as their Liberty, the same two
paths read +22.0 ps (hold at FF) and +24.5 ps (setup at SS). So the flat
layout is about 21.5 ps tighter in both directions, as if the tile copies'
registers were clocked that much later against the top's registers than the
tile's Liberty says. The figures point at the drive of the tile's clock port.
In the tile alone at FF, the late clock reaches ``reserve_count[6]`` 159.8 ps
after the ``clk`` port, which the Liberty view's ``max_clock_tree_path``
(160.4 ps) matches, and ``delaybuf_3_ring_clk`` switches 16.7 ps after the
port. Flat, they come 194.0 ps and 50.2 ps after the top's leaf buffer
``clock_trunk_leaf_67``, which drives the tile's port wire (3.9 fF into two
BUFx12 inputs) in place of the ideal edge that the view was written from. The
top's own wire from that buffer to the tile's pin lies in both views. How the
21.5 ps divides between the two wires was not measured.

Inside a tile, the worst hold path at FF (``inject_flit[55]`` to
``u_inject_queue.entry[55]``, +6.7 ps in every copy) reads the same as in the
tile alone. The worst setup path at SS, ``u_eject_south.read_pointer[0]`` to
``agent_tx_flit[243]`` (+44.4 ps in ``u_tile_1``), is 2.3 ps worse than in the
tile alone (+46.7 ps). It launches on the port register branch of the tile's
tree and captures on the main branch, which part at the tile's clock port. In
the tile alone they share nothing and take no pessimism credit. Flat, the
credit ends at ``clock_trunk_leaf_01`` in the top, and both branches start from
that buffer's slower edge (39.4 ps against 33.5 ps at the tile's own port), so
their skew reads 2.3 ps larger.

The input class is the receive register of the mesh port at both corners
(``mesh_rx_flit[110]`` at FF, ``mesh_rx_flit[150]`` at SS), then the agent
inputs of tile 1 into ``inject_flit`` at +3.0 ps at FF. The worst output at FF
leaves a tile register straight to a top port (``u_tile_6/agent_tx_flit[174]``
to ``agent6_tx_flit[174]``). Inside the top, the worst are the directory's SRAM
address from ``u_mesh_port.fifo_head_q[0]`` at SS and the response share
register ``u_bridge.u_rsp_share.entry[466]`` at FF. The ring hops between tiles
keep more than 50 ps at both corners.

Tests
-----

The ``flat`` group of ``scripts/test_checks.sh`` was run on the signed-off
databases with the fixed check. Both corners pass, and the five bad inputs
fail as they should: the short period (setup), a missing SPEF, renamed and
dropped tile nets in the SPEF, and a cut top SPEF::

  test_checks: ok    flat_timing_SS: flat_timing: PASS (2 checks)
  test_checks: ok    flat_timing_FF: flat_timing: PASS (2 checks)
  test_checks: ok    flat_short_period: failed as expected
  test_checks: ok    flat_missing_spef: failed as expected
  test_checks: ok    flat_renamed_pins: failed as expected
  test_checks: ok    flat_dropped_nets: failed as expected
  test_checks: ok    flat_cut_spef: failed as expected
  test_checks: PASS (7 cases as expected)

Not checked
-----------

The session's refusal of a reference chosen without the narrowed search, or
outside the level's own registers, was not seen to fail on a bad input. It
trips only if the sign-off helper changes the way it finds registers. The
flat session reads the flow's SPEF of both levels, joined at the tile ports,
where sign-off extracts its own; on the input path the two agree to 0.1 ps.
The clock check (``make check-clocks``) opens the same session and was run
again. Its budgets now count from the same registers, and its figures are
those it gave before (insertion 690.8 ps mean at SS, skew across the levels
134.5 ps at SS and 131.9 ps at FF, port registers +60.7 ps and +61.5 ps), since
it measures the clock arrivals alone. The class split was run at both corners
on the signed-off databases only.
