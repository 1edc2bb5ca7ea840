# Pequin-RMS

Pequin-RMS is the coherent ring fabric of the compute die: eight cluster stops and a bridge stop on a slotted
ring folded at the south end of a north-south strip, with a snoop-filtered bridge to the base die's mesh. The
cluster stop tile `ring_tile` is hardened once and placed eight times. The top `pequin_rms` holds the bridge
stop, the mesh port, the AXI4-Lite registers, the memory BIST and a partial snoop directory in eight 256x64
SRAMs. It is built in ASAP7 at 943 ps (1.06 GHz) with Yosys and OpenROAD from the scripts in `flow/`.

![Cluster stop tile, routed](runs/ring_tile_routed.png)

The picture shows the routed tile of the full pass (`runs/ring_tile_full_pass.rst`): ring pins on the north
and south edges, agent pins on the west edge. Its drop map at sign-off is `runs/ring_tile_ir_signoff.png`.

**Status: not signed off.** The RTL, the testbench, the Murphi models and the flow of both levels are in
place, and both levels have been taken through routing to GDS and through a whole sign-off run. Neither run
gives SIGNOFF PASS. The top's run is a trial: its placement and clock tree took the tile's views from the
tile's clock tree stage, and its GDS and sign-off the routed tile's. RTL freeze is not declared, because the
reservation bound is still open. The open items stand in `signoff/pending` and `tb/pending`, each with its
figure.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty unless stated. Each names the run record
in `runs/` and the commit whose files made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ring clock, tile routed | 943 ps, no negative slack | -105.4 ps setup at SS (316 endpoints), +48.4 ps at TT, +71.5 ps at FF | `ring_tile_full_pass.rst`, 3f118f1 |
| Hold at FF, tile routed | no negative slack | +4.2 ps | `ring_tile_full_pass.rst`, 3f118f1 |
| Slew, tile | 320 ps | 337.8 ps on 2 pins | `ring_tile_full_pass.rst`, 3f118f1 |
| Clock slew, tile | 60 ps at TT | 101.6 ps on 24 of 5,752 clock pins | `ring_tile_full_pass.rst`, 3f118f1 |
| Ring clock, top placed | 943 ps, within -47 ps at placement | -7.0 ps setup after repair (tile's clock-tree views) | `pequin_rms_clock.rst`, 372dd65 |
| Ring clock, top after its clock tree | 943 ps | -72.9 ps setup, +1.1 ps hold at FF (trial, tile's clock-tree views) | `pequin_rms_clock.rst`, 9f09084 |
| Tile cells | about 26,000 (limit 52,000) | 15,942 synthesized, 24,130 routed | `ring_tile_full_pass.rst`, 3f118f1 |
| Top cells of its own | about 17,000 (limit 34,000) | 29,306 placed | `pequin_rms_clock.rst`, 372dd65 |
| Tile utilization | 52% at the floorplan | 68.2% of the core routed, with taps | `ring_tile_full_pass.rst`, 3f118f1 |
| Channels between tiles | at most 10 um | 6.48 um | `pequin_rms_place.rst` |
| SLVT share | at most 35% of cells | tile 4.6% routed, top 3.1% placed | `ring_tile_full_pass.rst`, `pequin_rms_place.rst` |
| Clock skew within a tile | 80 ps | 41.5 ps (own check), 41.5 ps (sign-off) | `ring_tile_full_pass.rst`, 3f118f1 |
| Port register skew, tile | 40 ps | 26.5 ps | `ring_tile_full_pass.rst`, 3f118f1 |
| Insertion on `ring_clk` | 600 ps | tile alone 252.4 ps mean, 299.2 ps latest; top 657.1 ps mean after its clock tree (trial) | `ring_tile_full_pass.rst`, `pequin_rms_clock.rst` |
| Insertion on `axi_clk` | 710 ps | 647.8 ps mean after the top's clock tree (trial) | `pequin_rms_clock.rst`, 9f09084 |
| IR drop, tile share | 0.4% at the workload | 0.373% (2.61 mV), sign-off | `ring_tile_full_pass.rst`, 3f118f1 |
| Power, tile | | 12.70 mW on the workload | `ring_tile_full_pass.rst`, 3f118f1 |
| IR drop, top share | 2.0% at the workload | VDD 1.24%, VSS 1.81% (estimate at placement) | `pequin_rms_place.txt` |
| Global route, top | no overflow | 14 overflowing cells in the SRAM band (placed top, 10 iterations) | `pequin_rms_clock.rst` |
| DRC and LVS, tile | clean | 0 beyond stock markers, LVS pass | `ring_tile_full_pass.rst`, 3f118f1 |
| Scan shift, tile | every chain | 8 chains, 5,752 flops | `ring_tile_full_pass.rst`, 3f118f1 |
| Agent throughput | at least 0.95 flit a cycle | 1.000 | sign-off bench, `test=workload`, bcfa9a6 |
| Snoop filtering | at least 0.95 lookup a cycle | 1.000 (0.988 on one set) | sign-off bench, `test=workload` and `test=same_set`, bcfa9a6 |
| Reservation bound | count + 36 cycles | 50 at count 32, 42 at 24, 36 at 18 (bench); model holds it up to 12 of 18 positions | `doc/models.rst`, sign-off bench, bcfa9a6 |
| Mutants, tile | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | CI, bcfa9a6 |
| Mutants, top | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | CI, bcfa9a6 |
| Coverage | lines and branches | 100% and 100% at both levels (one exclusion with its reason) | CI, bcfa9a6 |

Not measured yet: the top's routing and every check of its whole sign-off, flat timing across the levels, skew
between neighbouring tiles' slot registers, the top's IR drop from the workload's simulation, and its scan
shift. The top's figures above come from trials on the tile's clock-tree views, not from `make signoff`.

## Closed and open

Closed: the specification and interface (`doc/`), the Murphi models (`make model`), the RTL of both levels at full
size, the self-checking testbench with its reference model, constraints for the modes `func`, `shift` and
`capture` at both levels, the flow of both levels with scan flops and chains, the tile's back end to GDS with
clean DRC and LVS, the top's own clock trunk and tree balancing through its clock tree stage, the divider's
multicycle proof, and the project's own checks (floorplan, four-state reset, scan shift, flat timing, clocks,
cells), each seen to fail on the bad inputs in `tests/cases/`.

Open, each with its figure in `signoff/pending`:

- The tile's setup at SS (-105.4 ps). A hold delay cell behind a ring input's port buffer delays the slot
  decision; the hold repair has to go after the last shared buffer.
- The tile's slew on one net and its clock slew at TT on the inject queue's registers.
- The reservation bound on the full ring, which the model holds only up to 12 of 18 positions and which assumes
  the bridge's room for every SRSP.
- The top: routing, GDS and the whole sign-off have not been run on the routed tile. Its clock tree leaves the
  gated trees up to 120 ps later than the region's registers, and the mean insertion on `ring_clk` (657 ps in
  the trial) is above the 600 ps limit.
- Flat timing across the levels, the top's clock checks and its scan shift wait for the routed top.
- No repair on a routed database is in the flow. An earlier try stopped in the global router (GRT-0703).
- RTL freeze is not declared.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
`yosys` (with `read_slang`), `openroad` and `sta`, `sby` with `yices-smt2` (the divider's proof), `verilator` 5,
`iverilog` 13 (the reset simulation and the scan shift), `bc`, `rumur` (Debian package `rumur`, for
`make model` only), and a Python with the `klayout` module in `$PYTHON_EXE`. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile through global
placement with its constraint, supply and floorplan checks, the divider's multicycle proof, and
`signoff run --early` at both levels. On a clean checkout with an empty home it passed in 18 minutes with the
default 8 threads (commit ddc077f). Other targets:

| Target | Does |
|---|---|
| `make tile-place`, `make top-place` | synthesis to placement of a level (stages `synth`, `floorplan`, `pdn`, `pins`, `global-place`, `place`) |
| `make tile-gds`, `make top-gds` | a level's clock tree, routing, fill, extraction, GDS and routed picture |
| `make tile-abstract tile-views` | the tile's LEF, and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make tile-ir`, `make top-ir` | static IR estimates of the placed levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, the project's own checks, and `runs/signoff.rst` |
| `make model` | the three Murphi models, outside CI |
| `make check-floorplan check-reset check-scan check-divider` | floorplan and scan targets, the four-state reset simulation, the scan shift through every chain, the divider's proof |
| `make check-flat-timing check-clocks check-slvt` | flat timing across the levels at SS and FF, clock arrivals (skew and insertion), and the SLVT share and utilization |
| `make test-checks` | the project's checks on bad inputs from `tests/cases/`, each seen to fail; `scripts/test_checks.sh GROUP` runs one group (`floorplan`, `reset`, `scan`, `divider`, `flat`, `clocks`, `cells`, `bench`) |

Each stage keeps a hash of its inputs beside its database and reruns only when their content changes. Make
`build/` a link to a folder under `/var/cache` to keep results between checkouts. `THREADS` sets the tools'
thread count (8 by default); results repeat at a fixed count.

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
