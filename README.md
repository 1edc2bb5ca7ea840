# Pequin-RMS implementation

Pequin-RMS is the coherent ring fabric of the compute die: eight cluster stops and a bridge stop on a slotted
ring folded at the south end of a north-south strip, with a snoop-filtered bridge to the base die's mesh. The
cluster stop tile `ring_tile` is hardened once and placed eight times. The top `pequin_rms` holds the bridge
stop, the mesh port, the AXI4-Lite registers, the memory BIST and a partial snoop directory in eight 256x64
SRAMs. It is built in ASAP7 at 943 ps (1.06 GHz) with Yosys and OpenROAD from the scripts in `flow/`.

<img src="runs/ring_tile_routed.png" alt="Cluster stop tile, routed" height="320">

The routed tile: ring pins on the north and south edges, agent pins on the west edge. The top's routed clock
nets over its floorplan are in `runs/pequin_rms_clock_nets.png`.

**Status: the tile is signed off, the top is not.** The RTL is that of 67015db. The current layouts are those of
the north feed run (`runs/pequin_rms_north_feed.rst`): the tile built from an empty build at 0d20045, whose tile
stages are those of every later commit, and the top with the tree stage of 56e689d and the final stage of
ddc69e2, the flow at the head. The top's tree stage ends the register feed one stage short of the north band,
whose registers the balance had left 50 ps after every other branch, and repairs the test controls' nets again on
a global route's wires; the rest of the flow is that of the agent column run (`runs/pequin_rms_column.rst`).

- The tile passes sign-off: SIGNOFF PASS, setup +11.4 ps at SS, hold +6.4 ps at FF, static drop VDD 0.51% and
  VSS 0.43% against its share of 0.6%, 17.19 mW on the workload.
- The top's grid, drop (VDD 1.23%, VSS 1.07% against 1.8%, 199.6 mW), LVS, routing, DRC, RTL comparison and
  mutants items pass, with no router violation, and so does sign-off's port register item, listed before. Sign-off
  read SIGNOFF FAIL on clock slew at TT (63.4 ps on 3 of 7,393 clock pins against 60 ps), which the pending
  list now holds; with it, `signoff run --only clocks` reads OPEN. Slack and electrical read OPEN on their
  listed misses: setup -20.0 ps at SS (40 endpoints), hold -29.5 ps at FF
  (142), -14.6 ps at TT (16) and -2.1 ps at SS (1), output hold -2.4 ps at FF on 23 agent outputs, and slew
  371.7 ps on 81 pins against 320 ps. The project's clock check reads the latest ring clock register at
  590.6 ps against 600 ps (met), the skew across the levels at 119.6 ps at SS and 124.4 ps at FF against
  100 ps, and the port registers up to +64.4 ps at SS and +85.3 ps at FF against 40 ps. Routed, the SRAM and
  north bands' registers come 41 and 57 ps later at SS than the tree stage balanced them. The top is not
  signed off.

The hot set phase meets its floor of 45 reads in 1,000 cycles at the bench's seed and on seeds 1 to 20.
The bench's `resets` run checks that a ring reset alone keeps the snoop counters, `ERR_COUNT`, `ERR_WHERE` and
`IRQ_STATUS`. A directory whose hit flag resets to 1, so that `SNOOP_HITS` counts during the ring reset, fails it
(`tests/cases/snoop_hits_count_in_ring_reset.patch`).

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty unless stated, each with the run record in
`runs/` and the commit of the files that made it. "North feed run" means the current databases of both levels,
built at 8 threads with the RTL of 67015db, the tile from an empty build at 0d20045 and the top with the tree stage
of 56e689d and the final stage of ddc69e2, the top signed off with `--record`, the tile signed off, and the
project's own checks on them (`pequin_rms_north_feed.rst`). "Agent column run" is the build before it
(`pequin_rms_column.rst`, top flow of a500867). Figures of earlier passes are in `runs/runs.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 passed: setup +11.4 ps at SS, hold +6.4 ps at FF, VDD 0.51%, VSS 0.43% against 0.6%, 17.19 mW | `pequin_rms_north_feed.rst`, north feed run |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on clock slew (63.4 ps at TT on 3 of 7,393 clock pins against 60 ps), since listed; the port registers' clocks item passes and its row is gone; listed misses: setup -20.0 ps at SS, hold -29.5 ps at FF, output hold -2.4 ps at FF, slew 371.7 ps on 81 pins; grid, drop, LVS, routing, DRC, RTL comparison and mutants pass; 199.6 mW | `pequin_rms_north_feed.rst`, north feed run |
| RTL comparison, top | every register and output paired and proven | passes on the final netlist (sign-off's rtl check, 7 of 7 items) | north feed run |
| Ring clock, setup | 943 ps, no negative slack | tile +11.4 ps; top -20.0 ps at SS, 40 endpoints (listed) | north feed run, sign-off |
| Hold, every mode at SS, TT and FF | no negative slack | tile +6.4 ps; top -29.5 ps at FF (142 endpoints), -14.6 ps at TT (16), -2.1 ps at SS (1); output hold -2.4 ps at FF on 23 agent outputs (all listed) | north feed run, sign-off |
| Slew | 320 ps | tile met; top 371.7 ps at SS on 81 pins (listed) | north feed run, sign-off |
| `ring_clk` insertion, latest register | 600 ps | 590.6 ps (mean 485.8 ps), flat over both levels; tile alone 299.1 ps latest, 252.1 ps mean | north feed run, `make check-clocks` |
| `axi_clk` insertion, latest register | 710 ps | 598.5 ps (mean 559.3 ps) | north feed run, `make check-clocks` |
| Skew within a tile | 80 ps | 63.3 ps at SS, 41.6 ps at FF | north feed run, `make check-clocks` |
| Skew across the levels | 100 ps at SS and FF | 119.6 ps at SS, 124.4 ps at FF (listed) | north feed run, `make check-clocks` |
| Port registers | within 40 ps of their mean | top +64.4 ps at SS (36 outside), +85.3 ps at FF (2,282 outside), the worst on the mesh port's transmit credits; tile -38.8 ps at SS, -22.2 ps at FF; sign-off's clocks check passes at the top and at the tile | north feed run, `make check-clocks` and sign-off |
| Skew between neighbouring tiles | 40 ps | 16.6 ps at SS, 15.3 ps at FF | north feed run, `make check-clocks` |
| Clock slew at the tiles' clock pins and registers | at most the tile's own driver, 60 ps at TT | 63.4 ps at TT on 3 of 7,393 pins, the worst on a directory register (listed) | north feed run, sign-off |
| Flat timing across the levels | no negative slack at SS and FF | setup -20.0 ps at SS (40 endpoints inside the top, into a tracker load gate enable); hold -29.5 ps at FF (132 endpoints inside the top, 222 agent outputs at -8.7 ps, 10 inputs at -19.3 ps; every path between the top and a tile and between tiles meets setup and hold) | north feed run, `make check-flat-timing` |
| Clock pin's place | beside the trunk's root, half a channel | clk 0.04 um from the middle of the channel between tiles 3 and 4, allowed 2.16 um; every floorplan and scan target of both levels passes | north feed run, `make check-floorplan` |
| Static IR drop at 1.25 times the workload | 3% per rail | VDD 2.17%, VSS 1.88% (tile and top summed) | north feed run, `make check-ir-scaled` |
| IR drop at the workload | tile 0.6%, top 1.8% | tile VDD 0.51%, VSS 0.43% at 17.19 mW; top VDD 1.23%, VSS 1.07% at 199.6 mW | north feed run, sign-off |
| Hot-spot straps | no timing lost | none lost: setup +5.0 ps strapped against +0.7 ps without; without them VSS 0.496% | `ring_tile_hot_spot.rst`, 78d089c |
| SLVT share | at most 35% of cells | top 8.5% of 40,088 cells; tile 5.4% of 19,849 | north feed run, `make check-slvt` |
| Tile outline and utilization | about 3:1 at 52%; die area goal 6,200 um2 | 46.06 by 133.92 um, 6,168.6 um2; 60.2% of the core in cells after routing | north feed run |
| Top die area | goal 80,000 um2 | 78,915 um2 | north feed run, sign-off |
| Channels between tiles | at most 10 um | 4.32 um | north feed run, `make check-floorplan` |
| Cells | tile about 26,000, top about 17,000 of its own | tile 15,945 synthesized, 19,849 routed; top 26,019 synthesized (sign-off's count), 40,088 routed | north feed run |
| Scan | full scan, every chain shifts | tile 8 chains of 719 flops, ordered by clock gate group; top 8 chains, 53,408 flops, shift through every chain | north feed run, `make check-scan` |
| Agent and snoop throughput | one flit per stop and lane a cycle, one snoop lookup a cycle | 1.000 flit a cycle, 1.000 lookup a cycle (0.988 on one set), with the mesh model keeping mesh rule 1; one snoop a cycle needs an adapter that returns every SRSP credit in the cycle after the answer, and with one cycle more in its credit loop the bridge filters at most 0.8 snoops a cycle | sign-off bench, RTL of ee435a9 |
| Progress under a hot set | allocations complete and the set's reads go on | every allocation completes and every REQ is answered within its bound; at least 45 reads answered `DATA` in every 1,000 cycles, worst window 64 at the bench's seed and 58 to 76 on seeds 1 to 20 | bench with `+seed=1` to `+seed=20`, RTL of ee435a9 |
| Reservation bound | count + 36 cycles | bench 50 at count 32, 36 at 18; model at 6 to 12 of 18 positions, bridge model at 18; open with the bridge's REQ turns; with the bridge as a token flit's destination it also needs an adapter that returns every SRSP credit in the cycle after the answer (mesh rule 1) | `doc/models.rst`, `signoff/pending` |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30, 20 of 20; top 29 of 30, 20 of 20, the one survivor listed | north feed run, sign-off |
| Coverage | lines and branches | 100% and 100% at the top (one exclusion with its reason) | north feed run, sign-off |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make views`; built for an earlier structure, not for the north feed run | `views.rst`, 85d3354 |
| CI | about 20 minutes | passed in 19.3 min (1,158 s, THREADS=4, beside the top's sign-off) on a clean clone of 530e5d9 with an empty home, and in 21.5 min (1,289 s, THREADS=3) on one of a500867; 11.1 min (669 s) at THREADS=8 at 2b7ea85 | 530e5d9 |

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
`yosys` (with `read_slang`), `openroad` and `sta`, `sby` with `yices-smt2` (the divider's proof), `verilator` 5
(the bench and the scan shift), `iverilog` 13 (the reset simulation), `bc`, `rumur` (Debian package `rumur`, for
`make model` only), and a Python with the `klayout` module in `$PYTHON_EXE`. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile through global
placement with its constraint, supply and floorplan checks, the divider's multicycle proof, and
`signoff run --early` at both levels. On a clean checkout with an empty home it passed in 669 s at
commit 2b7ea85 (THREADS=8, SIGNOFF_CORES=8). Other targets:

| Target | Does |
|---|---|
| `make tile-place`, `make top-place` | synthesis to placement of a level (stages `synth`, `floorplan`, `pdn`, `pins`, `global-place`, `place`) |
| `make tile-gds`, `make top-gds` | a level's clock tree, routing, fill, extraction, threshold flavour swaps on the last setup and slew misses, GDS and routed picture |
| `make tile-abstract tile-views` | the tile's LEF, and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make views` | the hand-off views of both levels in `build/views/<level>/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, final netlist, the SDC of each mode, and `manifest.txt` with each view's sha256, which fails unless the tile's LEF and Liberty are the files that the top's sign-off read |
| `make tile-ir`, `make top-ir` | static IR estimates of the placed levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, the project's own checks, and `runs/signoff.rst` |
| `make model` | the three Murphi models, outside CI |
| `make check-floorplan check-reset check-scan check-divider` | floorplan and scan targets, the four-state reset simulation, the scan shift through every chain, the divider's proof |
| `make check-bumps` | that sign-off's bump feed points in `signoff/pequin_rms.toml` are the ones that `make top-bumps` writes from the top's grid |
| `make check-flat-timing check-clocks check-slvt` | flat timing across the levels at SS and FF, clock arrivals (skew and insertion), and the SLVT share and utilization |
| `make top-eco top-timing-eco top-timing-mend top-timing-touch top-clock-slew` | the top's ECO stage, timing ECO, mend, threshold touch and clock slew split on the routed database, outside the chain to the final stage, which reads the route stage's database; the timing ECO's probes and edits also run at the end of the tree stage, on the tree database with a global route's wires (`ECO_SOURCE=placed`); the clock slew split runs at six threads whatever `THREADS` says |
| `make top-clock-mend` | a trial stage on the top's touched database that the final stage does not read: clock nets on a wide rule (`runs/pequin_rms_clock_mend.rst`) |
| `make top-clock-image` | the top's routed clock nets over its floorplan, by net class (`build/pequin_rms/pequin_rms_clock_nets.png`) |
| `make test-checks` | the project's checks on bad inputs from `tests/cases/`, each seen to fail; `scripts/test_checks.sh GROUP` runs one group (`floorplan`, `reset`, `scan`, `divider`, `flat`, `clocks`, `cells`, `views`, `bench`, `ir`, `bumps`, `workload`) |

Each stage keeps a hash of its inputs beside its database and reruns only when their content changes. Make
`build/` a link to a folder under `/var/cache` to keep results between checkouts. `THREADS` sets the tools'
thread count (8 by default); results repeat at a fixed count. `SIGNOFF_CORES` sets `signoff run -j` (8), and
`SIGNOFF_ARGS` passes further arguments to it in `make signoff`, such as `--record` after a change that moves
the recorded figures.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, chapters, integration notes and review table |
| `runs/` | run records, pictures and report excerpts |
| `tests/cases/` | bad inputs for the project's own checks |
