# Forestay-RBP

Forestay-RBP is the sparse-convolution rulebook partitioner of a lidar 3D-detection accelerator, which carries four of them. It takes the pair stream of the neighbor-search unit on its west edge (AXI4-Stream, 512 bits, eight 64-bit pair records a beat), holds one tile of up to 2,048 pairs in a ping-pong buffer while the next one arrives, counts the work of each kernel offset and the degree of each output voxel, plans equal-work tiles, and sends the pairs east to the gather-GEMM-scatter engine, reordered in windows of 16 records so that every output beat addresses eight different scatter-add banks. A 32-bit AHB-Lite register file holds its configuration and counters.

It is one flat ASAP7 block of 96,920 placed cells and 24 SRAM macros (run b14), closed at a `core_clk` period of 689.6 ps (1450 MHz) on a derived automotive set-up (AEC-Q100 Grade 1, aging derates, tightened transitions), and signed off on the same layout at 740.7 ps (1.35 GHz) as well.

![Routed layout](doc/layout.png)

The routed layout of run b14, drawn by `scripts/picture.py` from its DEF after the ECO stage, before fill: buffer macros along the south edge, degree macros along the north edge, the M8 and M9 grid over the cells. `doc/placement_units.png` shows the same layout's cells by unit (`scripts/picture_units.py`, from b14's final DEF).

## Status

This is **release 2.1** (`doc/release-2.1.rst`). It mends the configuration crossing of release 2.0, after which a core reset alone could let the core take the configuration held from before the reset. That change came after the RTL freeze of release 2.0, with a failing test as its reason, and the RTL is now frozen at commit 9a73bf9. Layout b14 was built from synthesis with the flow of release 2.0 and its ECO stage on the port path from `s_axis_tlast` to `s_axis_tready` (`runs/b14_crossing.rst`). The figures below come from the whole sign-off runs so17 (`signoff/forestay_rbp_1450.toml`, 1450 MHz) and so18 (`signoff/forestay_rbp.toml`, 1.35 GHz) on the same final DEF of run b14 (sha256 926d82e38289), and from the project's own checks on that layout (`runs/so17_so18_signoff.rst`).

The block is **not signed off**: both runs end in SIGNOFF OPEN, with only the `tool:` item of the DRC check and the goals carried from release 1.1 open (27 passed in each; not applicable: frozen, antenna, levels, faults, record). Setup at SS at 689.6 ps is +4.97 ps, 0.03 ps short of the +5.0 ps that release 2.0 kept. The abstract's signal pins are neither release 1.2's nor release 2.0's, and the SS timing model reads up to 10.1 ps more pessimistic than the flat block, beyond the 8 ps that its check allows.

### 1450 MHz grade (so17)

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, aging derates, mode func | 689.6 ps, setup and hold slack at least 0; release 2.0 kept setup at SS at least +5.0 ps and hold at FF at least +6.0 ps | setup +4.97 ps at SS on `s_axis_tlast` to `s_axis_tready` (next endpoint +9.2 ps), hold +7.2 ps at FF: slack met, the setup margin of release 2.0 short by 0.03 ps | so17 |
| hclk, mode shift | 2.5 ns, scan_clk 10 ns | met at every corner | so17 |
| Throughput, back-to-back full tiles | 256 cycles a tile | 256 | so17 bench |
| Latency, last input beat to first output beat | 48 cycles | 24 | so17 bench |
| Max transition, data | 90 ps | met at every corner; 76.5 ps at SS (own check) | so17, own check |
| Clock transition | 50 ps | 28.7 ps at the registers at TT; 49.6 ps on every clock-network pin at SS (own check) | so17, own check |
| Clock trunk nets on M6 and M7 | all, pin access aside | all 953, the nets into clock gates counted | own check |
| SLVT share | at most 32% of instances | 23.2% | own check |
| Static IR drop | 2.5% per rail | 2.15% (15.0 mV) | so17 |
| DRC | no marker | 86 M4.S.2 between pins and rails inside the tile buffer macro's abstract (`tool:`), no other; the stand-in passes | so17, own check |
| Routing, LVS, equivalence, crossings, gate-level simulation | pass | pass | so17 |
| Coverage and mutants | 90% lines and branches | 100% and 100%; mutants 96.7% (29 of 30), control mutants 95% (19 of 20) | so17 |
| Reset bound of `core_rst_n` | slack at least 0 at one period | +73.0 ps at 689.6 ps | own check |
| Placed cells | goal 92,000, budget 105,000, ceiling 164,000 | 96,920: goal open, budget met | so17 |
| Cell area | goal 16,200 um2, budget 18,700 um2 | 17,645 um2: goal open, budget met | so17 |
| Standard-cell power at the workload, TT, 1.45 GHz | goal 68.7 mW, budget 72.0 mW | 71.09 mW (clock 16.3, sequential 30.7, combinational 24.1): goal open, budget met | so17 |
| Outline | release 1.2's, die at most 47,813 um2 | die 275.832 x 172.260 um (47,515 um2) | so17, own check |
| Drop-in for release 1.2 | outline, pins, shapes, layers, order, supply pins as release 1.2 | outline, pin names, layers, edges and supply pins kept; 1,292 of 1,321 signal pin shapes moved (1,291 against release 2.0): open | own check |
| Timing models against the flat block | at most 2 ps optimistic and 8 ps pessimistic per port group | TT and FF pass; SS reads west input hold 10.1 ps and AHB input setup 8.1 ps pessimistic: open | own check |
| Densest placed region | about 55% (check: 58%) | 61% placed (mean 52%), 70% in the final layout: open | floorplan check on b14 |
| Scan | 16 balanced chains | 16 chains of 1,713 to 1,714 flops, shift simulation passes | own check |

### 1.35 GHz grade (so18)

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, aging derates, mode func | 740.7 ps, setup and hold slack at least 0 | setup +56.1 ps at SS (s_axis_tlast to s_axis_tready), hold +7.2 ps at FF | so18 |
| hclk, mode shift | 2.5 ns, scan_clk 10 ns | met at every corner | so18 |
| Throughput and latency | 256 cycles a tile, 48 cycles | 256, 24 | so18 bench |
| Static IR drop | 2.5% per rail | 2.00% (14.0 mV) | so18 |
| DRC | no marker | 86 M4.S.2 in the tile buffer macro's abstract (`tool:`) | so18 |
| Reset bound of `core_rst_n` | slack at least 0 at one period | +124.1 ps at 740.7 ps | own check |
| Placed cells, cell area | goals 92,000 and 16,200 um2, budgets 105,000 and 18,700 um2 | 96,920 and 17,645 um2: goals open, budgets met | so18 |
| Standard-cell power at the workload, TT, 1.35 GHz | goal 64.0 mW, budget 67.0 mW | 66.36 mW (clock 15.23, sequential 28.63, combinational 22.50): goal open, budget met | so18 |

The other targets of the 1450 MHz table are figures of the layout and hold at 1.35 GHz as they stand there.

Open, each in `signoff/pending` or in the release notes: the M4 spacing markers inside the tile buffer macro's abstract (`tool:`, for both configurations, tried again with signoff 1.6d, with `make check-macro-pin-spacing` standing in); the goals carried from release 1.1 on cells, area and power (the grade's budgets pass); the drop-in, since the pin placer places the signal pins for each netlist (`runs/t1_trial_689.rst`), so that release 2.1's pins are neither release 1.2's nor release 2.0's; the SS timing model's pessimism; the densest placed region (61%); and the flow's own port-path figures. The setup margin of +5.0 ps that release 2.0 kept at 689.6 ps is missed by 0.03 ps on the one port-to-port path, where the ECO stage gained only 0.7 ps because the flow had already chosen the BUFx3 port buffer. A mutant of the crossing survives the benches, since no zero-delay simulation can show it (`tests/mutants/README.rst`). The integration notes are in `doc/integration.rst`, the hand-over reports of so17 in `doc/reports`, and the layout run and its ECO in `runs/b14_crossing.rst`.

## Releases

Each release is named by the commit that rebuilds it. A clone carries no tags. To rebuild one from scratch, with the same results as its sign-off run:

```
git clone <repository> forestay_rbp && cd forestay_rbp
git checkout <commit>
ln -s /var/cache/<folder of your own> build
make signoff THREADS=8 SIGNOFF_FLAGS=--record
```

| Release | Commit | Layout | Sign-off run | Notes |
|---|---|---|---|---|
| 2.1 | the commit that carries this README (RTL of 9a73bf9) | b14 | so17 (1450 MHz), so18 (1.35 GHz), in the working build | `doc/release-2.1.rst` |
| 2.0 | 01b0b65 (flow of e266e5b, RTL of fd95265) | b13 | so15 (1450 MHz), so16 (1.35 GHz), in the working build; `make signoff` of e266e5b from a clean checkout (so13, so14) | `doc/release-2.0.rst` |
| 1.2 | 2d65d3c (the layout of f5da438, with the macro spacing stand-in reading the ECO's own run) | r14 with ECO eco1-H | so10; `make signoff` of 2d65d3c from a clean checkout (design review, V6) | `doc/release-1.2.rst` |
| 1.1 | 8b4a5ed | r14 | so9 | `doc/release-1.1.rst` |
| 1.0 | 1d7bb06 | r10 | so5, so6 | `doc/release-1.0.rst` |

At the commit of each release, `make signoff` runs that release's configurations. Release 1.2 is named by 2d65d3c and not by f5da438: `make signoff` of f5da438 exited 2 in so10, since its macro spacing stand-in read release 1.1's marker list. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean checkout of 2d65d3c with an empty build folder ran every step in 1 h 49 min (design review, V6): final DEFs 35d1f22895a7 (r14) and e68891a54706 (eco1-H), SIGNOFF OPEN with 28 passed, open only on the `tool:` item and the three carried goals, and every own check passed. Its lock check compares the limits, testbench and model of that time, and the testbench and model of release 1.2 are now the locked ones. The views of release 1.2 are in `views/release-1.2`, and its picture, drawn from run eco1-H, is `doc/layout_eco.png`.

Release 2.0's `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ran every step in a clean checkout of e266e5b with an empty build folder, in 2 h 44 min 10 s (runs so13 and so14, `runs/so13_so16_signoff.rst`). It rebuilt layout b13 from synthesis, with the final DEF 1b6aa6953ed4 and views equal byte for byte to the working build's, and every own check, view check, equivalence and reset bound passed, with the drop-in check failing as `signoff/pending` lists it. Both sign-off runs ended in SIGNOFF FAIL with 25 passed, failed on `rebuilt` alone besides the listed drc and goals: at e266e5b the committed views were still b11's, and b13's views were committed next (5d19f0f). Their lock check was not applicable, since the clone lay outside the project's folder and found no locked files beside it. The whole runs so15 and so16 in the working build, on the same final DEF with the committed views, are the release's sign-off record; a clean-checkout run of the release commit itself was not made. The views of release 2.0 are in `views/release-2.0`.

Release 2.1 was built in the working build, on a new machine whose `build` folder started empty: the flow ran from the automotive set-up to the views (64 min, its ECO stage run three times, `runs/b14_crossing.rst`), and so17 and so18 read its final DEF with the committed views. A clean-checkout run of `make signoff` was not made for release 2.1.

## Building and testing

The design needs the installed tools only: the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a link to a folder under `/var/cache` first; finished stages are kept there and redone only when the content of their inputs changes. A stage's stamp holds its command line, so give every run `THREADS=8`.

`make signoff` rebuilds the base, runs the whole sign-off of the 1450 MHz configuration and then of the 1.35 GHz configuration, each with `-j 4`, and then the project's checks, the view checks (the drop-in check among them), equivalence and the reset bound at both periods. From a clean checkout of e266e5b with an empty build folder it took 2 h 44 min 10 s: the flow from the automotive set-up to the views 30 min 56 s, so13 54 min 41 s, so14 52 min 30 s, and the checks, view checks, equivalence and reset bound 25 min 45 s, with CI running beside the two sign-off runs. In the working build, with `-j 8`, so15 took 35 min 47 s and so16 34 min 18 s on the machine of release 2.0, and so17 took 76 min 5 s and so18 78 min 47 s on that of release 2.1, which ran the flow's stages about twice as slowly, with the project's checks beside so17.

CI (`.ci/run`) runs `make ci` and links `build` to a folder of its own, `/var/cache/forestay_rbp/ci-build`, which no working checkout uses. Its steps are the lock and design checks of both configurations, the bench, mutants and coverage of the 1450 MHz one, the unit tests and their bad cases, the flow at full size through detailed routing, the ECO stage and fill, equivalence of the netlist with the RTL and its bad case, the early sign-off of both configurations on the placed DEF, and the floorplan check with its bad case. With an empty HOME in a fresh clone of e266e5b, from an empty build folder, it passed 11 of 11 steps in 36 min 24 s, and 14 min 56 s when run again on the same folder, both beside a sign-off run of the clean-checkout `make signoff` at `-j 4` (design review, V9). From an empty folder the tree, global route, detailed route and ECO stages take 21 min 34 s of it, and hold CI above the 30 minutes aimed at when a change reaches synthesis or the layout. A landing that changes no input of the layout stages reuses them, and then CI's time is that of the RTL checks and the early runs. CI was not timed again for release 2.1.

| Command | What it does |
|---|---|
| `make ci` | The test command, as above. Each project check also fails once on its bad case |
| `make` | Every result from the committed files: the base from synthesis to GDS and views |
| `make signoff` | The whole sign-off runs of both grades on the same layout, then the project's checks, the view checks, equivalence and the reset bound |
| `make checks` | The project's own checks: scan shift, four-state reset, cells, outline, SLVT share, clock trunk layers, transition, clock skew, and the stand-in for the macro M4 spacing markers (after a whole sign-off run) |
| `make views-checks` | The timing models against the flat block, the abstract against the DEF, and the drop-in check of the abstract against release 1.2's |
| `make reset-bound` | The `core_rst_n` bound at 689.6 ps and at 740.7 ps, timed one way and stated in each report; `reset-bound-bad` fails on a late arrival |
| `make unit-tests`, `make unit-tests-bad` | The unit tests of the degree counters, planner, output formatter, credit loop and configuration crossing, and the ping-pong bench, then their bad cases |
| `make eco-bad` | The bad cases of the ECO stage: a routed database whose ready gate lost its port buffer must stop it, and a slower port buffer must fail its port-path check |
| `make floorplan-check`, `make floorplan-check-bad` | Outline, utilization, macro rows, orientation and keep-outs, pin edges and layers, densest placed region and scan chains of the placed DEF, and the routing layers when given a routed one (`FLOORPLAN_DEF=build/flow/final.def`). Only the region density may fail while `signoff/pending` lists `floorplan-check-density`. The bad case must fail on each figure that it spoils |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the design review, the integration notes, the release notes and the hand-over reports (`reports/`) |
| `rtl/`, `models/` | The RTL, one module a file, and the simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | The testbench, its reference model, unit tests, the ping-pong bench and the checks' bad cases |
| `constraints/` | The SDC of modes func and shift, with the `core_clk` period of each grade |
| `scripts/`, `flow/` | The automotive set-up script, report scripts and the layout stages, one Tcl script a stage |
| `checks/` | The project's own sign-off scripts |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | The sign-off configurations of both grades, the locked limits and the pending list |
| `views/` | The abstract and timing models of release 2.1, and of releases 1.1, 1.2 and 2.0 in their folders |
| `runs/` | The run table, a record of each run that decided something, and the sign-off figures |
