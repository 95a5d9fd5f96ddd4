# Forestay-RBP

Forestay-RBP is the sparse-convolution rulebook partitioner of a lidar 3D-detection accelerator, which carries four of them. It takes the pair stream of the neighbor-search unit on its west edge (AXI4-Stream, 512 bits, eight 64-bit pair records a beat), holds one tile of up to 2,048 pairs in a ping-pong buffer while the next one arrives, counts the work of each kernel offset and the degree of each output voxel, plans equal-work tiles, and sends the pairs east to the gather-GEMM-scatter engine, reordered in windows of 16 records so that every output beat addresses eight different scatter-add banks. A 32-bit AHB-Lite register file holds its configuration and counters.

It is one flat ASAP7 block of about 87,800 placed cells before the clock tree (97,900 after routing and the ECO of release 1.2) and 24 SRAM macros, timed for 1.35 GHz on a derived automotive set-up (AEC-Q100 Grade 1, aging derates, tightened transitions).

![Layout after the ECO](doc/layout_eco.png)

Layout r14 after the ECO of release 1.2 (run eco1-H), drawn by `scripts/picture_eco.py` from the start and ECO'd DEFs (`make picture-eco ECO_PNG=doc/layout_eco.png`): the 209 added cells in red, between the IN_INDEX flops of the queue head in the west column and the record checks 170 to 250 um east of them, and the 232 IN_INDEX flops swapped to SLVT in place in green.

![Routed layout](doc/layout.png)

The routed layout of run r14, drawn by `scripts/picture.py` from the final DEF (`make picture`): buffer macros along the south edge, degree macros along the north edge, the M8 and M9 grid over the cells.

![Placement by unit](doc/placement_units.png)

The same layout's cells coloured by unit, with the macros named (`make picture-units`). Cells that synthesis named without their module take the unit that their nets reach first.

![Congestion at global route](doc/congestion_global_route.png)

Routing demand at global route in run r14 (`make picture-congestion`): 3 gcells over.

## Status

This is **release 1.2** (`doc/release-1.2.rst`): layout r14 of release 1.1 with a functional ECO that drops valid records whose input index is 0x1FFF_FFFF (IN_INDEX reserved, `doc/interface.rst`, Record checks). The frozen design's RTL, model, testbench and flow are unchanged, and `make` still rebuilds r14 byte for byte. The change is the patches in `eco/`, applied by make to copies under `build/eco/src`, and a scripted ECO stage on r14's routed database (`flow/eco_edit.tcl`, `flow/eco_route.tcl`, run eco1-H in `runs/eco1_layout.rst`). The figures below come from sign-off run so10 of the ECO's configuration (`signoff/forestay_rbp_eco1.toml`), `make signoff` in a fresh clone of commit f5da438 with an empty build folder.

The block is **not signed off**. so10 ended in SIGNOFF OPEN with 27 checks passed, `[frozen]` among them. The open sign-off items are the `tool:` item of releases 1.0 and 1.1, in which the sign-off command's deck flags 24 nm between a signal pin and a supply rail inside the kit's abstract of the tile buffer macro, which no layout can change (`make check-macro-pin-spacing` stands in for it), and the three goals carried over from release 1.1: placed cells, cell area and standard-cell power. The ECO's own goals pass: 209 cells added (at most 400) and 628 nets rerouted (at most 2,000). The runs that made each figure are recorded in `runs/`, the ECO's in `runs/eco1_layout.rst` and `runs/eco1_bench.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, aging derates, mode func | 740.7 ps, setup and hold slack at least 0; this release keeps setup at SS at least +8.0 ps and hold at FF at least +6.0 ps | setup +15.8 ps (SS), hold +7.2 ps (FF) | so10 |
| hclk | 2.5 ns | met, inside the func figures | so10 |
| Mode shift, scan_clk 10 ns | slack at least 0 | met at every corner | so10 |
| Reserved input index | dropped, counted once, in no count or plan | `test=reserved` passes on the patched RTL and fails on the 1.1 RTL | so10 bench, eco_bench_rtl11 |
| Throughput, back-to-back full tiles | 256 cycles a tile | 256 | so10 bench, `+test=workload` |
| Latency, last input beat to first output beat | 48 cycles | 24 (workload), 45 worst over the reserved-index tiles | so10 bench |
| Max transition, data | 90 ps | met at every corner; 83.5 ps at SS (own check) | so10, own check in so10 |
| Clock transition | 50 ps | 28.5 ps at the registers at TT; 49.1 ps on every clock-network pin at SS (own check) | so10, own check in so10 |
| Clock trunk nets on M6 and M7 | all, pin access aside | all 908 | own check in so10 |
| Clock wiring against r14 | every clock net unchanged | 3,071 of 3,071 (232 flops swapped to SLVT in place) | own check in so10 |
| SLVT share | at most 32% of instances | 15.1% | own check in so10 |
| Static IR drop | 2.5% per rail | 1.91% (13.4 mV) | so10 |
| DRC | no marker | 118 M4.S.2 in the macro abstract (`tool:`), no other | so10 |
| Equivalence | ECO'd netlist equal to the patched RTL | equivalent (sign-off and own step); against the 1.1 RTL it fails, as it must | so10 |
| Frozen layout against r14 | ports, pins, pin order, outline, clock tree, placement | 6 of 6 kept; 0 cells moved or removed | so10 |
| ECO goals | at most 400 cells added, 2,000 nets rerouted | 209, 628 | so10 |
| Placed cells | goal at most 92,000, ceiling 164,000 | 97,890 after routing: goal open | so10 |
| Cell area | goal at most 16,200 um2 | 17,502.7 um2: goal open | so10 |
| Standard-cell power at the workload, TT | goal at most 64 mW | 65.02 mW (clock 15.63, sequential 29.33, combinational 20.06): goal open | so10 |
| Outline | 1.6:1 at 58% starting utilization, die at most 47,813 um2 | die 275.832 x 172.260 um (1.601:1, 47,515 um2), as r14 | so10, own check in so10 |
| Densest placed region | about 55% (check: 58%) | 59%, mean 52%: open after four attempts | floorplan check on r13 and r14 |
| Scan | 16 balanced chains | 16 chains of 1,706 to 1,707 flops, shift simulation passes on the ECO'd netlist | own check in so10 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 19 of 20 | so10 |

Open, each in `signoff/pending`: the M4 spacing markers of the tile buffer macro's abstract (`tool:`), for both configurations; the three goals, each with three recorded kinds of attempt in release 1.1 and its figure after the ECO; the densest placement region (59% against about 55%, limited by the frozen outline, whose mean is 52%); and the flow's own figures before routing of r14 (setup after placement and after the tree, 3 congested places at global route), which the later stages close. The hand-off views (timing models at SS, TT and FF and the abstract) of the ECO'd layout are in `views/`, and those of release 1.1 in `views/release-1.1`. Both are compared by their sign-off runs and checked against the flat block and the DEF (`make eco-views-checks`, `make views-checks`). The hand-over reports of so10 are in `doc/reports`, and the integration notes in `doc/integration.rst`.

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
| 1.2 | 2d65d3c (the layout of f5da438, with the macro spacing stand-in reading the ECO's own run) | r14 with ECO eco1-H | so10; `make signoff` of 2d65d3c from a clean checkout (design review, V6) | `doc/release-1.2.rst` |
| 1.1 | 8b4a5ed | r14 | so9 | `doc/release-1.1.rst` |
| 1.0 | 1d7bb06 | r10 | so5, so6 | `doc/release-1.0.rst` |

At the commit of release 1.1 or 1.0, `make signoff` runs that release's configuration. Release 1.2 is named by 2d65d3c and not by f5da438: `make signoff` of f5da438 exited 2 in so10, since its macro spacing stand-in read release 1.1's marker list. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean checkout of 2d65d3c with an empty build folder ran every step in 1 h 49 min (design review, V6): final DEFs 35d1f22895a7 (r14) and e68891a54706 (eco1-H), SIGNOFF OPEN with 28 passed, open only on the `tool:` item and the three carried goals, and every own check passed. Its lock check compares the limits, testbench and model of that time; the testbench and model of release 1.2 are now the locked ones. The views of release 1.2 are in `views/release-1.2`, and its picture, drawn from run eco1-H, is `doc/layout_eco.png`. In the current tree, `make signoff` runs the ECO's configuration and `make signoff-1.1` runs release 1.1's (`signoff/forestay_rbp.toml`) on r14 as `make` builds it, whose whole run so9 stands for release 1.1.

## Since release 1.1

The ECO's plan was reviewed before any of it was written (design review, Review of the ECO plan). The bench and model patches were written from the interface alone and fail on the release 1.1 RTL (`runs/eco1_bench.rst`). The term first went where the RTL puts it, at the VALID input of the gate that joins VALID with the slot compare, and missed setup by 251 ps, since that gate's inputs arrive within 30 ps of the queue head's flops. It now joins that gate's output where it reaches the rest of the check, through 29-bit reductions in SLVT next to the IN_INDEX flops and inverter chains across the core, with the IN_INDEX flops swapped to SLVT in place (`runs/eco1_layout.rst`, runs eco1-A to eco1-H).

## Since release 1.0

Layout r12 took 10,000 of the cells that the layout added out at their causes (`runs/r12_area_recovery.rst`), but its sign-off run so7 failed on static drop, and the clock network read up to 62.7 ps at SS. Layout r13 (`runs/r13_drop_clock_power.rst`) mended both, with M5 pairs in the middle of every degree pin channel and clock nets over 45 ps on the global routes sized up or split, and barred SDFHx4 for power. Its sign-off run so8 (`runs/so8_signoff.rst`) passed every check but the `tool:` item and the goals, but read setup +4.2 ps at SS, through hold buffers that the clocks no longer needed. Layout r14 (`runs/r14_surplus_hold.rst`) takes such hold buffers out at global route, where hold keeps its margin, and is release 1.1.

## Building and testing

The design needs the installed tools only: the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a link to a folder under `/var/cache` first; finished stages are kept there and redone only when the content of their inputs changes. `make signoff` from a clean checkout with an empty build folder rebuilds r14, the ECO and their views and runs the ECO's whole sign-off with the project's checks: 2 h 41 min (9,671 s) for so10, against 1 h 52 min for release 1.1's so9, of which the ECO stage took about 25 min and the ECO's checks after the sign-off run about 25 min, the proof against the release 1.1 RTL 11 min of them.

CI (`.ci/run`) runs `make ci` and links `build` to a folder of its own, `/var/cache/forestay_rbp/ci-build`, which no working checkout uses. From a folder that holds r14's stages through fill, as CI's earlier landings left it, `.ci/run` took 40 min 7 s with an empty HOME (clone of commit 2f33f15, 10 of 10 steps passed), while sign-off run so10 shared the machine. It reused every layout stage of r14 through fill, built r14's GDS and views once (3.5 min, for the extraction that the ECO stage reads), synthesized the patched RTL (10 s), ran the ECO's edit (5.3 min) and route (15.3 min), and spent about 12 min in the RTL checks of both configurations. A later landing that changes none of those inputs reuses the ECO's stages too. From an empty folder (the earlier CI folder moved aside), `.ci/run` rebuilt the automotive set-up, synthesis, every layout stage of r14, its GDS and views and the ECO, and passed 10 of 10 steps in 58 min 40 s (3,520 s, clone of commit 2f33f15, empty HOME), also while so10 shared the machine.

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's lock, design and bench checks on release 1.1's configuration, and lock, design, bench, mutants and coverage on the ECO's; the flow at full size through fill, equivalence of its netlist with the RTL, the early sign-off on the placed DEF and the floorplan check; the ECO's synthesis and layout stage through detailed routing, which fails on a router violation, a transition or negative slack that `signoff/pending` does not list; and equivalence of the ECO'd netlist with the patched RTL. Each project check also fails once on its bad case |
| `make` | Every result from the committed files: r14 from synthesis to GDS and views, then the ECO (`make eco`) to its GDS and views |
| `make signoff` | The whole sign-off run of the ECO's configuration, then the project's own checks, the view checks, the equivalence check against the patched RTL and against the release 1.1 RTL (which must fail), the clock wiring check and the reset bound, all on the ECO'd layout |
| `make signoff-1.1` | Release 1.1's whole sign-off run on r14, with the project's checks, view checks and equivalence |
| `make checks`, `make eco-checks` | The project's own checks on r14 or on the ECO'd layout: scan shift, four-state reset, cells, outline, SLVT share, clock trunk layers, transition, clock skew, and the stand-in for the macro M4 spacing markers (after a whole sign-off run) |
| `make check-clock-wiring` | Every clock net of the ECO'd DEF against r14's, wire by wire, with the ECO's threshold-voltage swaps listed; `check-clock-wiring-bad` fails on a shifted clock wire |
| `make reset-bound`, `make eco-reset-bound` | The `core_rst_n` bound on r14 or on the ECO'd layout, timed one way and stated in the report; `reset-bound-bad` fails on a late arrival |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the design review, the integration notes, the release notes and the hand-over reports (`reports/`) |
| `rtl/`, `models/` | The RTL, one module a file, and the simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | The testbench, its reference model, unit tests and the checks' bad cases |
| `eco/` | The patches of release 1.2 to the RTL, the model and the testbench, the design file of the patched copies and the make rules of the ECO |
| `constraints/` | The SDC of modes func and shift |
| `scripts/`, `flow/` | The automotive set-up script and the layout stages, one Tcl script a stage, the ECO's two among them |
| `checks/` | The project's own sign-off scripts |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | The sign-off configurations of release 1.1 and of the ECO, the locked limits and the pending list |
| `runs/` | The run table, a record of each run that decided something, and the sign-off figures |
