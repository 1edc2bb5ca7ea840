# Pequin-RMS

Pequin-RMS is the coherent ring fabric of the compute die: eight cluster stops and a bridge stop on a slotted
ring folded at the south end of a north-south strip, with a snoop-filtered bridge to the base die's mesh. The
cluster stop tile `ring_tile` is hardened once and placed eight times. The top `pequin_rms` holds the bridge
stop, the mesh port, the AXI4-Lite registers, the memory BIST and a partial snoop directory in eight 256x64
SRAMs. It is built in ASAP7 at 943 ps (1.06 GHz) with Yosys and OpenROAD from the scripts in `flow/`.

![Cluster stop tile, routed](runs/ring_tile_routed.png)

The picture shows the routed tile (first routed run, `runs/ring_tile_route.rst`): ring pins on the north and
south edges, agent pins on the west edge.

**Status: not signed off.** The RTL, the testbench, the Murphi models and the flow through placement of both
levels are in place. The tile is routed to GDS. The top is placed, not routed. The open items stand in
`signoff/pending`, each with its figure.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty unless stated. Each names the run record
in `runs/` and the commit whose files made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ring clock, tile placed | 943 ps, within -47 ps at placement | -1.0 ps setup after repair, -3.7 ps before (first flow: +0.9 and -35.7) | `ring_tile_closure.rst`, be42ac1 |
| Ring clock, tile routed | 943 ps, no negative slack | -27.6 ps output setup, -9.7 ps register setup | `ring_tile_route.rst`, 4a05e75 |
| Hold at FF, tile routed | no negative slack | +1.6 ps | `ring_tile_route.rst`, 4a05e75 |
| Ring clock, top placed | 943 ps, within -47 ps at placement | -5.2 ps setup, -51.5 ps total | `pequin_rms_place.rst` run 6, 4a05e75 |
| Tile cells | about 26,000 (limit 52,000) | 15,520 synthesized, 17,527 placed, 23,514 routed (EJECT_DEPTH 6) | `ring_tile_place.txt`, `ring_tile_route.rst` |
| Top cells of its own | about 17,000 (limit 34,000) | 24,982 synthesized, 28,405 placed | `pequin_rms_place.rst`, 4a05e75 |
| Tile outline | about 3:1, north-south, 52% | 44.01 x 132.30 um core (3.0:1), 51.8% at the floorplan | `ring_tile_closure.rst` |
| Channels between tiles | at most 10 um | 6.48 um | `pequin_rms_place.rst` |
| SLVT share | at most 35% of cells | tile 0.2%, top 2.7% (placed) | `ring_tile_place.txt`, `pequin_rms_place.rst` |
| Clock tree, tile | insertion within 600 ps with the trunk, skew 80 ps | 247.8 ps insertion, 41.4 ps skew (sign-off) | `ring_tile_route.rst` |
| IR drop, tile share | 0.4% at the workload | 0.52% VDD, 0.53% VSS (estimate at placement, hand-set activity; 0.89% before the port buffers were padded) | `ring_tile_closure.rst`, `ring_tile_ir_place.txt` |
| IR drop, top share | 2.0% at the workload | VDD 1.24%, VSS 1.81% (estimate at placement) | `pequin_rms_place.txt` |
| Agent throughput | at least 0.95 flit a cycle | 1.000 | bench run `test=workload` |
| Snoop filtering | at least 0.95 lookup a cycle | 1.000 | bench run `test=workload` |
| Reservation bound | count + 36 cycles | 50 at count 32, 36 at count 18 (bench); model holds it up to 12 of 18 positions | `doc/models.rst`, bench run `test=reserve` |
| Bench, twelve runs | all pass, under 40 s together | 12 of 12 pass, 1.8 s of simulation | sign-off bench check, be42ac1 |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | sign-off mutants check, be42ac1 |
| Mutants, tile | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off mutants check, 84cd5f1 |
| DRC and LVS, tile | clean | 0 beyond stock, LVS pass | `ring_tile_route.rst` |

Not measured yet: the top's clock tree and routing, flat timing across the levels, skew between neighbouring
tiles, the top's insertion delays, power and IR drop from the workload's simulation, and every check of the
whole sign-off at the top.

## Closed and open

Closed: the specification and interface (`doc/`), the Murphi models (`make model`), the RTL of both levels at full
size, the self-checking testbench with its reference model, constraints for the modes `func`, `shift` and
`capture` at both levels, the flow through placement of both levels with scan flops and chains, the tile's back
end to GDS with clean DRC and LVS, and the project's own checks of the floorplan, the four-state reset and the
scan shift.

Open, each with its figure in `signoff/pending`: the tile's setup after routing, the tile's IR
share and the reservation bound on the full ring. The top's clock tree, routing and whole
sign-off have not run yet.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
`yosys` (with `read_slang`), `openroad` and `sta`, `verilator` 5, `iverilog` 13, `rumur` (Debian package
`rumur`, for `make model` only), and a Python with the `klayout` module in `$PYTHON_EXE`. The ASAP7 platform is
read in place from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the tile through global placement with
its constraint, supply and floorplan checks, and `signoff run --early` at both levels. Other targets:

| Target | Does |
|---|---|
| `make tile-place`, `make top-place` | synthesis to placement of a level (stages `synth`, `floorplan`, `pdn`, `pins`, `global-place`, `place`) |
| `make tile-gds tile-views` | the tile's clock tree, routing, fill, GDS, LEF and Liberty at SS, TT and FF |
| `make tile-ir`, `make top-ir` | static IR estimates of the placed levels |
| `make model` | the three Murphi models, outside CI |
| `make check-floorplan check-reset check-scan` | the project's own checks |
| `make test-checks` | those checks on bad inputs from `tests/cases/`, each seen to fail |

Each stage keeps a hash of its inputs beside its database and reruns only when their content changes. Make
`build/` a link to a folder under `/var/cache` to keep results between checkouts.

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
