# Pequin-RMS

Pequin-RMS is the coherent ring fabric of the compute die: eight cluster stops and a bridge stop on a slotted
ring folded at the south end of a north-south strip, with a snoop-filtered bridge to the base die's mesh. The
cluster stop tile `ring_tile` is hardened once and placed eight times. The top `pequin_rms` holds the bridge
stop, the mesh port, the AXI4-Lite registers, the memory BIST and a partial snoop directory in eight 256x64
SRAMs. It is built in ASAP7 at 943 ps (1.06 GHz) with Yosys and OpenROAD from the scripts in `flow/`.

![Cluster stop tile, routed](runs/ring_tile_routed.png)

The picture shows the routed tile that is signed off (`runs/ring_tile_full_pass.rst`): ring pins on the north
and south edges, agent pins on the west edge. Its drop map at sign-off is `runs/ring_tile_ir_signoff.png`.

**Status: not signed off.** The `signoff` command gives SIGNOFF PASS at both levels (the top on the build of
commit 9b40f24, incremental, `runs/pequin_rms_clock_slew.rst`; the tile as rebuilt by the flow of commit 6b855ba),
but the design is signed off only when one `make signoff` from an empty build passes at both levels with every one
of the project's own scripts, and five of them fail on the top at 9b40f24 (each stands in `signoff/pending`):

| Own check | Limit | Figure at 9b40f24 (SS unless stated) |
|---|---|---|
| `ring_clk` insertion, latest register | 600 ps | 807.3 ps (mean 690.8 ps) |
| `axi_clk` insertion, latest register | 710 ps | 742.2 ps |
| Skew across the levels | 100 ps at SS and FF | 134.5 ps at SS, 131.9 ps at FF |
| Port registers from their mean | 40 ps | +60.7 ps (1,229 registers outside) |
| Flat hold | no negative slack at FF | -17.2 ps (-3.11 ns in all); flat setup passes, +2.8 ps |
| Clock pin's place | 69.1 um from the strip's middle | 149.9 um |

The top's margins under the command are thin: setup +10.4 ps at SS, hold +2.1 ps at FF, clock slew 58.9 ps at TT
against 60 ps. `make signoff` ran end to end from an empty build last at commit e06a544 (3 hours 57 minutes at eight
threads), before the clock slew split joined the chain. The earlier passes and trials are in `runs/runs.rst`. The
RTL is frozen at commit 977d66c.

![Top, final cells by unit, signed off](runs/pequin_rms_clock_slew_final.png)

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty unless stated. Each names the run record
in `runs/` and the commit whose files made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top, signed off (clock slew split in the chain), whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed: setup +10.4 ps at SS, hold +2.1 ps at FF, every mode at SS, TT and FF; clock slew 58.9 ps at TT on 7,217 pins; port register skew 36.9 ps against 47.15 ps; no slew, capacitance or fanout miss; DRC 0 beyond stock markers, LVS and routing pass | `pequin_rms_clock_slew.rst`, 9b40f24 |
| IR drop and power, top signed off | 2.0% at the workload | VDD 0.94%, VSS 0.92% (6.57 mV and 6.47 mV); 160.0 mW with the tiles and SRAMs, sign-off | `pequin_rms_clock_slew.rst`, 9b40f24 |
| Flat timing and clocks, top signed off | as below | setup +2.8 ps at SS (pass), hold -17.2 ps at FF; ring_clk insertion 690.8 ps mean, 807.3 ps latest; axi_clk 742.2 ps latest; skew across the levels 134.5 ps at SS, 131.9 ps at FF; port registers +60.7 ps; neighbouring tiles 18.9 ps; within a tile 37.2 ps | `pequin_rms_clock_slew.rst`, 9b40f24 |
| `make signoff` with the record | SIGNOFF PASS at both levels, own checks pass | tile SIGNOFF PASS (26 passed, record written), top SIGNOFF PASS (29 passed, record written); scan shift, reset, divider proof, SLVT share and skew within a tile pass; the own checks fail on the clock pin's place, flat hold, insertion, skew across the levels and port registers, as listed in `signoff/pending` | `pequin_rms_clock_slew.rst`, 9b40f24 |
| Top clock slew split at 58 ps | clock slew 60 ps at TT | four drivers split; an untouched load gate net rose from 57.2 to 87.7 ps at TT after the route; not signed off | `pequin_rms_clock_slew.rst`, threshold 58 on 381df78 |
| Ring clock, tile | 943 ps, no negative slack | +5.0 ps setup at SS, +49.6 ps at TT, +74.3 ps at FF (sign-off) | `ring_tile_full_pass.rst`, 4ade0a6 |
| Hold, tile | no negative slack | +6.7 ps at FF, +10.1 ps at SS (sign-off) | `ring_tile_full_pass.rst`, 4ade0a6 |
| Slew and clock slew, tile | 320 ps, and 60 ps at TT on clocks | no pin over its limit, clock slew 45.7 ps at TT | `ring_tile_full_pass.rst`, 4ade0a6 |
| Ring clock, top placed | 943 ps, within -47 ps at placement | -7.5 ps after repair | `pequin_rms_clock.rst`, 08c8625 |
| Ring clock, top after its clock tree | 943 ps | -53.7 ps setup at SS, -1.0 ps hold at FF (one endpoint) | `pequin_rms_clock.rst`, 08c8625 |
| Ring clock, top at global route | 943 ps | -83.2 ps setup, -53.8 ps hold before repair | `pequin_rms_route.rst`, 08c8625 |
| Ring clock, top's second pass after its clock tree | 943 ps | -88.4 ps setup at SS, -3.1 ps hold at FF | `pequin_rms_second_pass.rst`, 1556afa |
| Ring clock, top's second pass at global route | 943 ps | -98.4 ps setup and -159.2 ps hold before repair, -2.7 ps setup after it | `pequin_rms_second_pass.rst`, 1556afa |
| Ring clock, top routed | 943 ps, no negative slack | -38.4 ps setup at SS (152 endpoints), -71.7 ps hold at FF (1,311 endpoints), sign-off | `pequin_rms_route.rst`, e6608b2 and f1c895e |
| Flat timing across the levels | no negative slack | -53.8 ps setup at SS, -51.8 ps hold at FF (second pass; first pass -114.7 and -63.8) | `pequin_rms_second_pass.rst`, 6280ea4 |
| Skew across the levels | 100 ps | 179.5 ps at SS, 166.3 ps at FF (flat, second pass; first pass 292.8 ps) | `pequin_rms_second_pass.rst`, 6280ea4 |
| Skew between neighbouring tiles' slot registers | 40 ps target | 25.0 ps at SS, 14.6 ps at FF (second pass; first pass 45.0 ps) | `pequin_rms_second_pass.rst`, 6280ea4 |
| Port registers, top | 40 ps of their mean | up to +94.8 ps at SS, +101.4 ps at FF (second pass; first pass +186.7 ps) | `pequin_rms_second_pass.rst`, 6280ea4 |
| Routing and LVS, top | clean | the router left 24 violations; sign-off finds 5 open fold nets and 24 shorts on M6 | `pequin_rms_route.rst`, e6608b2 |
| Routing, top's second pass | clean | detailed routing stopped at 1,302 violations after 9 iterations | `pequin_rms_second_pass.rst`, 1556afa |
| Ring clock, top's second pass at global route, both columns | 943 ps | -58.0 ps setup and -33.7 ps hold before repair, +35.0 ps setup after it, no congestion | `pequin_rms_second_pass.rst`, 6280ea4 |
| Ring clock, top's second pass routed | 943 ps, no negative slack | -61.2 ps setup at SS (30 endpoints), -35.7 ps hold at FF (175 endpoints), sign-off in part | `pequin_rms_second_pass.rst`, 6280ea4 |
| Routing, top's second pass with both columns | clean | 55 router violations, all on M6 at the tiles' agent control pins | `pequin_rms_second_pass.rst`, 6280ea4 |
| Routing, top's third pass | clean | 24 shorts, all on M6 at the agent control pins of the six tiles whose pins lay off the top's tracks | `pequin_rms_third_pass.rst`, 320ad9c |
| Ring clock, top's fourth pass after its clock tree | 943 ps | -8.1 ps setup at SS, -23.1 ps hold at FF | `pequin_rms_fourth_pass.rst`, 90257cb |
| Ring clock, top's fourth pass at global route | 943 ps | -59.3 ps setup and -21.3 ps hold before repair, -31.2 ps setup at SS and -4.8 ps hold at FF after it, no overflow | `pequin_rms_fourth_pass.rst`, 90257cb |
| Routing, top's fourth pass | clean | 0 router violations and 0 antenna violations at the route stage | `pequin_rms_fourth_pass.rst`, 90257cb |
| Top's fourth pass, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 passed: setup -18.6 ps at SS on 2 endpoints, hold -22.0 ps at FF on 204, slew 432.7 ps on 53 pins, port register skew 54.8 ps, clock slew 166.9 ps at TT on 37 pins | `pequin_rms_fourth_pass.rst`, 90257cb and e535e24 |
| Top after the timing ECO, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 passed: setup -26.3 ps at SS on 12 endpoints, hold -36.8 ps at FF on 39 (28 in the test modes), slew 417.2 ps on 40 pins, clock slew 135.2 ps at TT on 9 pins; port register skew 37.7 ps passes; DRC 0, router violations 0 | `pequin_rms_timing_eco.rst`, c7790ed |
| Top after the timing ECO's second round, sign-off of slack and electrical only | SIGNOFF PASS | setup -29.3 ps at SS on 9 endpoints, hold -3.9 ps at FF on 8 (none at SS and TT), slew 393.1 ps on 13 pins; the rest not run | `pequin_rms_timing_eco.rst`, 452c29c |
| Top clock mend trial, wide-rule route of 15 clock nets | clock slew 60 ps at TT | worst 111.5 ps at TT (from 78.8 ps), 35 register pins over 60 ps (from 12); route clean; not read by the final stage | `pequin_rms_clock_mend.rst`, 437113f |
| `make signoff` end to end from an empty build | SIGNOFF PASS at both levels, own checks pass | tile SIGNOFF PASS, 27 passed; top SIGNOFF OPEN, 28 passed (setup +7.9 ps, hold +0.8 ps, clock slew 78.8 ps on 12 pins); own checks fail on the clock pin's place, flat hold, insertion, skew across the levels and port registers, as listed in `signoff/pending`; 3 h 57 min | `pequin_rms_clock_slew.rst`, e06a544 (flow 191c8f3) |
| Top clock slew split trial, ten drivers split | clock slew 60 ps at TT | sign-off's clocks and electrical pass (worst register pin 55.5 ps at TT, from 78.8 ps); slack: setup -1.4 ps at SS, hold -17.8 ps at FF on 16 endpoints; route clean; not read by the final stage | `pequin_rms_clock_slew.rst`, e06a544 |
| Top clock slew split trial with its hold round | SIGNOFF PASS | 72 delay cells; sign-off's slack: setup -11.2 ps at SS on 4 clock gate enables, hold -3.4 ps at FF on 12 input paths; electrical passes; clocks not run; not read by the final stage | `pequin_rms_clock_slew.rst`, the hold round of `flow/top_clock_slew.sh` run by hand on the split of e06a544 |
| Both levels rebuilt at eight threads, whole sign-off | SIGNOFF PASS | tile SIGNOFF PASS, 27 passed; top SIGNOFF OPEN, 28 passed, the same figures as the recorded top (setup +7.9 ps, hold +0.8 ps, clock slew 78.8 ps on 12 pins) | `pequin_rms_clock_mend.rst`, flow 191c8f3 at 437113f |
| Top after the timing mend and touch, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed: setup +7.9 ps at SS, hold +0.8 ps at FF, every mode passes; no slew miss; DRC, LVS and routing clean; clock slew 78.8 ps at TT on 12 of 7,217 pins; port register skew 37.2 ps passes | `pequin_rms_timing_mend.rst`, 191c8f3 |
| Top after the timing mend, sign-off of 19 checks | SIGNOFF PASS | setup -6.8 ps at SS on 1 endpoint, hold -3.5 ps at FF on 10 in every mode, no slew miss; lvs, ir and 15 more pass; routing, drc and clocks not run | `pequin_rms_timing_mend.rst`, 0c9c8b3 |
| IR drop and power, top after the timing mend and touch | 2.0% at the workload | VDD 0.94%, VSS 0.92% (6.57 mV and 6.47 mV); 160.0 mW with the tiles and SRAMs, sign-off | `pequin_rms_timing_mend.rst`, 191c8f3 |
| IR drop and power, top after the timing ECO | 2.0% at the workload | VDD 0.94%, VSS 0.92% (6.58 mV and 6.46 mV); 160.0 mW with the tiles and SRAMs, sign-off | `pequin_rms_timing_eco.rst`, c7790ed |
| Flat timing and clocks, top after the timing mend and touch | as below | setup +2.1 ps at SS (pass), hold -18.8 ps at FF; ring_clk insertion 690.8 ps mean, 803.0 ps latest; axi_clk 742.1 ps latest; skew across the levels 131.5 ps at SS; port registers +60.8 ps; neighbouring tiles 18.9 ps; within a tile 37.2 ps | `pequin_rms_timing_mend.rst`, 191c8f3 |
| Flat timing and clocks, top after the timing ECO | as below | first round: setup -26.3 ps at SS, hold -36.8 ps at FF; second round: setup -29.3 ps, hold -22.1 ps, ring_clk insertion 687.7 ps mean, 796.6 ps latest, axi_clk 735.6 ps latest, skew across the levels 125.1 ps at SS and 116.7 ps at FF, port registers +57.5 ps, neighbouring tiles 18.8 ps | `pequin_rms_timing_eco.rst`, c7790ed and 452c29c |
| IR drop, top's fourth pass | 2.0% at the workload | VDD 0.94%, VSS 0.92% (6.57 mV and 6.46 mV), sign-off | `pequin_rms_fourth_pass.rst`, 90257cb |
| Flat timing and clocks, top's fourth pass | as above | setup -18.6 ps at SS, hold -38.5 ps at FF; ring_clk insertion 686.5 ps mean; axi_clk 733.4 ps latest (710); skew across the levels 140.5 ps; port registers +62.1 ps; neighbouring tiles 18.9 ps | `pequin_rms_fourth_pass.rst`, 90257cb |
| Logic checks, top's second pass | pass | equiv, structure, rtl and parasitics pass on the final layout (sign-off in part) | `pequin_rms_second_pass.rst`, 6280ea4 |
| IR drop, top | 2.0% at the workload | VDD 0.92%, VSS 1.29% (6.43 mV and 9.00 mV), sign-off | `pequin_rms_route.rst`, f1c895e |
| Tile cells | about 26,000 (limit 52,000) | 15,942 synthesized, 24,087 routed | `ring_tile_full_pass.rst`, 4ade0a6 |
| Top cells of its own | about 17,000 (limit 34,000) | 29,237 placed, 36,545 routed | `pequin_rms_route.rst`, f1c895e |
| Tile utilization | 52% at the floorplan | 68.3% of the core routed, with taps | `ring_tile_full_pass.rst`, 4ade0a6 |
| Channels between tiles | at most 10 um | 4.32 um, tiles on an 8.64 um grid so that their M6 pins lie on the top's tracks | `pequin_rms_third_pass.rst` |
| SLVT share | at most 35% of cells | tile 3.1% routed, top 5.7% of 40,649 cells routed (signed off) | `ring_tile_full_pass.rst`, `pequin_rms_clock_slew.rst`, 9b40f24 |
| Clock skew within a tile | 80 ps | 37.2 ps (own check and sign-off) | `ring_tile_full_pass.rst`, 4ade0a6 |
| Port register skew, tile | 40 ps | 21.0 ps (own check), 21.7 ps (sign-off) | `ring_tile_full_pass.rst`, 4ade0a6 |
| Insertion on `ring_clk` | 600 ps | tile alone 252.5 ps mean, 295.6 ps latest; flat over both levels 682.7 ps mean, 839.3 ps latest (second pass) | `ring_tile_full_pass.rst`, `pequin_rms_second_pass.rst` |
| Insertion on `axi_clk` | 710 ps | 666.2 ps mean, 709.1 ps latest (flat, second pass) | `pequin_rms_second_pass.rst`, 6280ea4 |
| IR drop, tile share | 0.4% at the workload | 0.368% (2.58 mV), sign-off | `ring_tile_full_pass.rst`, 4ade0a6 |
| Power, tile | | 12.79 mW on the workload | `ring_tile_full_pass.rst`, 4ade0a6 |
| Global route, top | no overflow | 37 overflowing cells in the SRAM band with clock nets on M6 and M7 (trial), 6 in the route of e6608b2 | `pequin_rms_clock.rst`, `pequin_rms_route.rst` |
| DRC and LVS, tile | clean | 0 beyond stock markers, LVS pass | `ring_tile_full_pass.rst`, 4ade0a6 |
| Scan shift, tile | every chain | 8 chains, 5,752 flops | `ring_tile_full_pass.rst`, d3fae75 |
| Scan shift, top | every chain | 8 chains of 6,654 flops, 53,232 flops, not inverted (first and second pass, after the timing mend and touch, and signed off) | `pequin_rms_scan_shift.rst`, `pequin_rms_clock_slew.rst`, 9b40f24 |
| Agent throughput | at least 0.95 flit a cycle | 1.000 | sign-off bench, `test=workload`, 4ade0a6 |
| Snoop filtering | at least 0.95 lookup a cycle | 1.000 (0.988 on one set) | sign-off bench, `test=workload` and `test=same_set`, 4ade0a6 |
| Reservation bound | count + 36 cycles | 50 at count 32, 42 at 24, 36 at 18 (bench); model holds it up to 12 of 18 positions | `doc/models.rst`, sign-off bench, 4ade0a6 |
| Mutants, tile | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off of the rebuilt tile and CI, 898895f |
| Mutants, top | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (mutant 30 survives, see `signoff/pending`) | sign-off after the timing ECO and CI, 898895f |
| Coverage | lines and branches | 100% and 100% at both levels (one exclusion with its reason) | sign-off and CI, 4ade0a6 |

Rows that name an earlier pass keep that pass's figures; the current layout's figures are in the rows marked
"signed off", from `make signoff SIGNOFF_ARGS=--record` at commit 9b40f24.

## Closed and open

Closed: the specification and interface (`doc/`), the Murphi models (`make model`), the RTL of both levels at full
size, the self-checking testbench with its reference model, constraints for the modes `func`, `shift` and
`capture` at both levels, the flow of both levels with scan flops and chains, the sign-off of both levels (SIGNOFF PASS
in every mode at SS, TT and FF; the tile at commit 4ade0a6 and again at 9b40f24, the top at 9b40f24, both recorded
in `runs/signoff.csv`), the top's own clock trunk and tree balancing through its clock tree stage, the
divider's multicycle proof, the RTL freeze at 977d66c, the scan shift through every chain of both levels, and the
project's own checks (floorplan, four-state reset, scan shift, flat timing,
clocks, cells), each seen to fail on the bad inputs in `tests/cases/`, and `make signoff` run end to end as one
command from an empty build (commit e06a544) and with the record on the build of 9b40f24.

Open; each item that misses a limit stands in `signoff/pending` with its figure:

- The top's margins after sign-off are thin (commit 9b40f24): setup +10.4 ps at SS, hold +2.1 ps at FF, clock
  slew 58.9 ps at TT against 60 ps on the registers behind `eco_clock_35`, which the clock slew split leaves since
  they lie under the limit. Clock pins that sign-off's count leaves out see more: the tiles' clock pins up to
  78.2 ps at TT behind the trunk's leaves, which lie on M3 to M5. The split stage's result depends on the detailed
  router's thread count, so the stage runs at six threads; at a threshold of 58 ps its route moved the wires of an
  untouched load gate net from 57.2 to 87.7 ps (`runs/pequin_rms_clock_slew.rst`). The final stage's threshold
  swaps read setup on the input paths from `mesh_rx_flit` in a two-corner session and swap delay cells of earlier
  hold repairs to SLVT there (213 of 279 swaps on the final of flow commit 191c8f3; 14 swaps on the signed-off
  final). The timing ECO, the timing mend and the touch each read the wires that the stage before them left; the
  ECO and the mend route every signal net again, clock nets included, since an incremental detailed route that
  kept the other nets' wires stopped at scan enable pins without an access point (DRT-1231) in both stages; the
  same pin (`u_bridge.u_rsp_share.entry[757]`/SE) stops the first detailed route of the clock slew split, whose
  retry then routes its net too.
- The top's trunk buffers share their names with their nets; the final stage renames the nets, and the clock
  tree stage should name them apart instead.
- The mean insertion on `ring_clk`, 690.8 ps flat over both levels against 600 ps, and on `axi_clk`, 742.2 ps
  latest against 710 ps; the skew across the levels, 134.5 ps against 100 ps; and the port registers, up to
  +60.7 ps from their mean against 40 ps (signed off, commit 9b40f24). The register region north of the SRAMs arrives at
  about 677 ps at the tree stage and the tiles are padded to it.
- Flat timing across the levels: setup passes (+2.8 ps at SS), hold misses by 17.2 ps at FF (-3.11 ns in all),
  worst on the input paths from `mesh_rx_flit` into the receive register, whose budget the flat session takes
  against another reference register than sign-off, and on paths between the tiles' ports and the top, which
  sign-off times with the tiles' views and passes (signed off, commit 9b40f24).
- `clk` stands 149.9 um from the strip's middle against 69.1 um in the floorplan check: the floorplan puts it
  at the middle of the tile column, the plan at mid-strip.
- The reservation bound on the full ring, which the model holds only up to 12 of 18 positions and which assumes
  the bridge's room for every SRSP.
- The ECO stage routes every signal net again, since an incremental detailed route on the routed top failed
  (916,275 violations in its first iteration); it has no setup repair of its own, and the timing ECO stage after
  it now repairs setup.
- `flow/hold_keep.tcl` converts a slack that is already in ps with `sta::time_sta_ui`, which scales it by 1e12,
  so it takes out only the delay cells whose setup slack is negative rather than those under the margin. The
  signed-off tile was built with it; mending it changes the tile's stage inputs, so the tile would have to be
  built and signed off again (about 2 hours).
- Mutant 30 of the top (tile 0's northbound snoop check held true) survives the bench: it differs only when a
  snoop reaches tile 0 while that tile's snoop table entry for its tag is still taken, which the agents' interface
  rules exclude. No test reaches it.
- The ECO stage read its own rerouted database 118 ps slower at SS than the route stage's. The timing ECO's
  session read the same database at -120.9 ps: the ECO session had read its constraints ahead of the extracted
  wires, so that its port budgets took another reference register. The rest, about 54 ps against the route
  stage's -67.0 ps, is the new route of every signal net, and its paths were not read.
- The flow's sessions outside the timing ECO's probes read the kit's clock gate views, in which a gate held open
  passes no rising edge, so they cannot time the test modes behind the gates; they time `func` only.
- `make signoff` fails, as it should while the items above stand: at commit 9b40f24 both sign-offs passed and it
  failed on `check-floorplan`, `check-flat-timing` and `check-clocks` alone, each on an item listed here
  (`runs/pequin_rms_clock_slew.rst`); at commit e06a544 it had run end to end from an empty build, with the top's
  sign-off still open. It has not been run from an empty build since the clock slew split joined the chain.

RTL freeze: the RTL of both levels is frozen at commit 977d66c, whose changes the top's RTL comparison called
for (`runs/pequin_rms_second_pass.rst`). A later change to the RTL needs a failing test or a sign-off report as
its reason.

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
`signoff run --early` at both levels. On a clean checkout with an empty home it passed in about 43 minutes with
`THREADS=3 SIGNOFF_CORES=3` beside the top's sign-off run (commit 2c96779), in 32 minutes at 22c1a69 and at 191c8f3, and in 18 to 19 minutes with the default 8 threads
(commits ddc077f and 36c77c3). Other targets:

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
| `make check-flat-timing check-clocks check-slvt` | flat timing across the levels at SS and FF, clock arrivals (skew and insertion), and the SLVT share and utilization |
| `make top-clock-slew` | the top's clock slew split on the touched database, whose result the final stage reads; it runs at six threads whatever `THREADS` says (`runs/pequin_rms_clock_slew.rst`) |
| `make top-clock-mend` | a trial stage on the top's touched database that the final stage does not read: clock nets on a wide rule (`runs/pequin_rms_clock_mend.rst`) |
| `make test-checks` | the project's checks on bad inputs from `tests/cases/`, each seen to fail; `scripts/test_checks.sh GROUP` runs one group (`floorplan`, `reset`, `scan`, `divider`, `flat`, `clocks`, `cells`, `bench`) |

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
