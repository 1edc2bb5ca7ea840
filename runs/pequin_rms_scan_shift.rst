Top scan shift
==============

This run shifted a pattern through the top's eight chains with
``scripts/scan_shift.sh pequin_rms`` on the final database of the top's first
pass to GDS (``pequin_rms_route.rst``: route of e6608b2, final stage of
f1c895e) and the tile's final database of the same build, each passed by
``DATABASE`` and ``TILE_DATABASE``. Each chain runs from ``scan_in[i]``
through the top's own flops and then tiles 0 to 7 to ``scan_out[i]``. The
machine was held to 4 threads.

Cause
-----

Icarus 13 ran about 200 cycles a minute on the top's flat netlist (36,545
cells of the top and 8 x 24,087 of the tiles) and was stopped after 3,000
cycles, so no chain of the top had been checked.

Fix
---

The check now runs in Verilator 5.046 on the kit's cell models, read in place
from ``$FLOW_HOME/platforms/asap7/verilog``. Verilator compiles the kit's
table primitives, but updates them at once: in a three-flop chain with its
clock through buffers and a clock gate, the flop on the ungated clock took its
neighbour's new value on the same edge. The script therefore drops the tables
and gives their instances the nonblocking modules of
``scripts/scan_shift_udp.sv``, which shift by one flop a cycle.

Verilator has no unknown value, so the testbench no longer finds a chain's
length from its first known output. Each input is a maximal-length sequence
of degree 64, so any 64 bits of it occur once in the run. The first 64 outputs
that match 64 inputs, or their inverse, give the length and polarity, and the
next 256 outputs must follow. A chain that never matches fails after the
flop count plus 320 cycles.

Compiled flat, with eight copies of the tile, the top took 561 s in
Verilator, 501 s of it converting the design to C++. The script now
compiles the tile once into a library (``--lib-create``) and the top around
eight instances of it, each with its own state. The library is kept under a
key of its netlist, models and compiler, so a second run of the same tile
compiles only the top. The flat build and the library build gave the same
chain lengths.

Result
------

::

  scan_shift: chain 0: 6654 flops, not inverted, 320 bits followed
  ...
  scan_shift: chain 7: 6654 flops, not inverted, 320 bits followed
  scan_shift: PASS (8 chains, 53232 flops)

Each top chain holds 902 of the top's 7,216 scan flops and 719 in each tile.
The tile alone still passes with 8 chains of 719 flops, inverted, as each
scan flop has only an inverted output and 719 is odd.

=============================  ==================  ==================  ==================
Run                            Compile             Shift               Result
=============================  ==================  ==================  ==================
Icarus, top flat               (not recorded)      3,000 cycles in     no chain checked
                                                   about 15 minutes
Verilator, top flat            561 s               2 s                 PASS
Verilator, library built       190 s               3 s                 PASS
Verilator, library kept        120 s               5 s                 PASS
Verilator, tile alone          46 s                under 1 s           PASS
=============================  ==================  ==================  ==================

A whole run of the top, with both netlists written from their databases, took
3 minutes 20 s, and 2 minutes 11 s with the library kept.
``scripts/test_checks.sh scan`` passed with its five cases in 8 minutes 41 s
at commit e9d4ae2: both levels pass, and the tile with chain 3 cut or inverted
and the top with chain 3 cut between tiles 3 and 4 fail. The cut top ran all
53,552 cycles in 35 s and ended with ``chain 3: scan_out[3] never followed scan_in[3] for 64
bits in 53552 cycles``.

Not checked
-----------

The shift is two-state and without delays. Unknown values, capture and hold
on the shift paths are not simulated here; shift timing is sign-off's
``shift`` mode. The netlists are written from the databases' connections, so
routing opens (the five ``ring_fold`` nets of the first pass) do not show in
this check. Inputs other than the clock, ``scan_en``, ``test_mode`` and
``scan_in`` are left undriven, which Verilator reads as 0. The LVT and SLVT
cells are renamed copies of the kit's RVT models.
