Tile with the northbound kept entry, first whole sign-off
=========================================================

This run built the tile of the new reservation rule (token flits take a kept
entry on the northbound lane only) from synthesis to GDS with the flow of
commit 48697fe, and ran ``signoff run signoff/ring_tile.toml`` on it, every
check, on 4 cores.

Result
------

The verdict was ``SIGNOFF FAIL ring_tile (not signed off): 23 passed; failed:
gatesim, clocks; open: slack, record``. The gate-level failures were the
bench's, as described below. DRC, LVS, equivalence, crossings,
power, IR, coverage and mutants pass.

=======================  =================  =========================================
Figure                   Value              Limit
=======================  =================  =========================================
setup at SS              -39.3 ps           0 (266 of 11,530 endpoints, -4.06 ns)
output setup at SS       -4.6 ps            0 (4 of 867 ring outputs)
hold at FF               +1.6 ps            0
clock insertion (mean)   251.8 ps at SS     300 ps for the tile (plan)
clock skew               62.5 ps            80 ps
port register skew       17.3 ps            40 ps
clock slew at TT         76.7 ps            60 ps, 5 of 5,752 clock pins
static IR drop           0.316 % (2.2 mV)   0.4 %
power on the workload    13.2 mW
cells                    15,942 synthesized, 17,976 placed, 24,657 routed
=======================  =================  =========================================

The flow's own figures along the way:

::

  place     before setup repair -15.0 ps worst, after -0.8 ps
  cts       slow setup worst 13.3 ps, fast hold worst 5.7 ps
  route     global route before repair, worst setup -12.7 ps, worst hold -5.8 ps
            global route slow setup worst -54.8 ps, total -8004.2 ps
  final     slow setup worst -54.4 ps, fast hold worst 4.6 ps

Diagnosis
---------

Setup got worse in the repair at global route, from -12.7 to -54.8 ps. Every
worst path starts at ``ring_sb_in[276]``, a header bit:

::

  250.0  534.0 v input external delay
  160.9  712.9 v hold9523/Y (HB4xp67_ASAP7_75t_R)
   52.8  765.8 v input786/Y (BUFx2_ASAP7_75t_SL)
  ...
   72.8 1171.3 ^ _17240_/Y (AO21x1_ASAP7_75t_R)

The hold repair had put a 161 ps delay cell between the port and its port
buffer. The port net has one load, so the repair could not pick the short
branches to the slot registers, and the delay reached the slot decision too.

Fix
---

The hold repairs of the clock tree and route stages now keep the ring input
nets ``dont_touch``, so a delay cell can only go after the port buffer, on the
branches that need it (commits 18447c3 and the next one). That tile run had
reached detailed routing when this record was written.

A repair stage on the routed database was tried first. Its global route on the
routed tile stopped with ``GRT-0703`` (no segment connects to a pin position),
with and without a fresh global route ahead of the incremental one, so it was
taken out of the chain.

Gate-level hangs
----------------

The gate-level runs ``test=bist`` and ``test=resets`` hung from the initial
states ``seed2``, ``seed3`` and ``ones``, with REQs to the bridge never
answered. The RTL with the same initial states failed the same way, and a dump
of every tile flop at the end of the tile's reset showed the control flops
equal across seeds. The cause was the bench: Verilator's read of a missing
associative-array key inserts an entry with the default value, which these
runs randomize, so an agent held dirty lines it had never read. After the
bench read its tables only where an entry exists, ``signoff run
signoff/ring_tile.toml --only gatesim`` on the same netlist passed all 24
runs.

Not yet explained
-----------------

The clock slew at TT on five clock pins of the inject queue is still open.
