# Forestay-RBP

Forestay-RBP is the sparse-convolution rulebook partitioner of a lidar 3D-detection accelerator, which carries four of them. It takes the pair stream of the neighbor-search unit on its west edge (AXI4-Stream, 512 bits, eight 64-bit pair records a beat), holds one tile of up to 2,048 pairs in a ping-pong buffer while the next one arrives, counts the work of each kernel offset and the degree of each output voxel, plans equal-work tiles, and sends the pairs east to the gather-GEMM-scatter engine, reordered in windows of 16 records so that every output beat addresses eight different scatter-add banks. A 32-bit AHB-Lite register file holds its configuration and counters.

It is one flat ASAP7 block of about 94,000 placed cells before the clock tree (106,300 after routing) and 24 SRAM macros, timed for 1.35 GHz on a derived automotive set-up (AEC-Q100 Grade 1, aging derates, tightened transitions).

![Routed layout](doc/layout.png)

The routed layout of run r10, drawn by `scripts/picture.py` from the final DEF (`make picture`): buffer macros along the south edge, degree macros along the north edge, the M8 and M9 grid over the cells.

![Placement by unit](doc/placement_units.png)

The same layout's cells coloured by unit, with the macros named (`make picture-units`). Cells that synthesis named without their module take the unit that their nets reach first.

![Congestion at global route](doc/congestion_global_route.png)

Routing demand at global route in run r10 (`make picture-congestion`): 4 gcells over, one track each.

## Status

This is **release 1.0** (`doc/release-1.0.rst`): the layout of run r10, with the RTL of commit 3a0110c, the flow of commit 7e45401, and the views, hand-over reports and integration notes of that layout. The figures below come from sign-off run so5, `make signoff` in a fresh clone of commit e8cd8af with an empty build folder, which rebuilt r10 byte for byte.

The block is **not signed off**. so5 ended in SIGNOFF OPEN with 29 checks passed, and the release run so6 (`signoff run --release`) ended in SIGNOFF FAIL on the one item that so5 left open, as it must while that item stands. It is a `tool:` item: the sign-off command's deck flags 24 nm between a signal pin and a supply rail inside the kit's abstract of the tile buffer macro, which no layout can change, and `make check-macro-pin-spacing` stands in for it. The project's own checks, the view checks and the equivalence check pass on the same layout. The runs that made each figure are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, aging derates, mode func | 740.7 ps, setup and hold slack at least 0 | setup +10.0 ps (SS), hold +8.4 ps (FF): met | so5 |
| hclk | 2.5 ns | met, inside the func figures | so5 |
| Mode shift, scan_clk 10 ns | slack at least 0 | met at every corner | so5 |
| Throughput, back-to-back full tiles | 256 cycles a tile | 256 | so5 bench, `+test=workload` |
| Latency, last input beat to first output beat | 48 cycles | 24 (workload), 46 worst over mixed tiles | so5 bench, `+test=tiles` |
| Max transition, data | 90 ps | met at every corner; 63.3 ps at SS (own check) | so5, own check in so5 |
| Clock transition | 50 ps | 42.5 ps at the registers at TT; 46.6 ps on every clock-network pin at SS (own check) | so5, own check in so5 |
| Clock trunk nets on M6 and M7 | all, pin access aside | all 1,114 | own check in so5 |
| SLVT share | at most 32% of instances | 13.0% | own check in so5 |
| Static IR drop | 2.5% per rail | 2.23% (15.6 mV): met | so5 |
| DRC | no marker | 102 M4.S.2 in the macro abstract (`tool:`), no other | so5 |
| Placed cells | goal at most 92,000, ceiling 164,000; the block's own estimate is in the plan (Size) | 106,257 after routing (69,749 synthesized); 96,250 in layout r12 | so5, so7 |
| Outline | 1.6:1 at 58% starting utilization, die at most 47,813 um2 | die 275.832 x 172.260 um (1.601:1, 47,515 um2), 58% at floorplan | so5, own check in so5 |
| Densest placed region | about 55% (check: 58%) | 60%, mean 53%: open after three attempts | floorplan check on r10 |
| Scan | 16 balanced chains | 16 chains of 1,706 to 1,707 flops, shift simulation passes | own check in so5 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 19 of 20 | so5 |

Setup at SS and hold at FF are 0.3 ps and 0.2 ps below those of the earlier layout r08 (so2: +10.3 and +8.6 ps). The surviving control mutant is proved equal to the design at every port under the minimum core reset (`make proof-mutant-106`, `tests/mutants/README.rst`). The sizing parameter `SORT_WINDOW` is 16. The block's own size estimate at 16 and 32 keys, synthesized and placed, is in the plan (`make size-estimate`, `runs/r11_size_estimate.rst`).

Open, each in `signoff/pending`: the M4 spacing markers of the tile buffer macro's abstract (`tool:`), the densest placement region (60% against about 55%, best figure of three recorded attempts, limited by the frozen outline, whose mean is 53%), and the flow's own congestion reading at global route (4 places, one track over each), which detailed routing closes. The hand-off views (timing models at SS, TT and FF and the abstract, `views/`) are compared by the sign-off run and checked against the flat block and the DEF (`make views-checks`). The hand-over reports of so5 are in `doc/reports`, and the integration notes in `doc/integration.rst`.

## After release 1.0

Layout r12 takes 10,000 of the cells that the layout added out at their causes (`runs/r12_area_recovery.rst`): scan flops sized in place of buffer trees, slew drivers sized before electrical repair, the kit's hold buffers at an 8 ps margin, fewer clock gate copies and power recovery. Its whole sign-off run so7 (`runs/so7_signoff.rst`, fresh clone of 12449d3) reads 96,250 placed cells, 17,676 um2 and 67.5 mW of standard-cell power against goals of 92,000, 16,200 um2 and 64 mW, with setup +11.0 ps at SS and hold +6.7 ps at FF. It ended in SIGNOFF FAIL on static drop (2.76% on VSS against 2.5%), and the project's transition check reads 62.7 ps on the clock network at SS. r12 is therefore not released. The committed flow and views build r12, and release 1.0 rebuilds from its tag `release-1.0` (commit 1d7bb06).

## Building and testing

The design needs the installed tools only: the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a link to a folder under `/var/cache` first; finished flow stages are kept there and redone only when the content of their inputs changes. CI (`.ci/run`) links `build` to a folder of its own, `/var/cache/forestay_rbp/ci-build`, which no working checkout uses. From an empty folder it rebuilds the automotive set-up, synthesis and every layout stage, which took 30 min 22 s in all (clone of commit 79fb4f7). Later landings reuse the stages whose inputs have not changed. `make signoff` from a clean checkout stays the proof that every result rebuilds from the committed files.

| Command | What it does |
|---|---|
| `make ci` | The test command: the RTL checks of the sign-off command (lock, design, bench, mutants, coverage), the flow at full size through fill, equivalence of the last netlist with the RTL, the early sign-off on the placed DEF, and the floorplan check, each also seen to fail on its bad case where the project wrote the check |
| `make` | Every result from the committed files: synthesis to GDS and the hand-off views |
| `make signoff` | The whole sign-off run, then the project's own checks, the view checks and the equivalence check |
| `make checks` | The project's own checks: scan shift, four-state reset, cells, outline, SLVT share, clock trunk layers, transition, clock skew, and the stand-in for the macro M4 spacing markers (after a whole sign-off run) |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the design review, the integration notes, the release notes and the hand-over reports (`reports/`) |
| `rtl/`, `models/` | The RTL, one module a file, and the simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | The testbench, its reference model, unit tests and the checks' bad cases |
| `constraints/` | The SDC of modes func and shift |
| `scripts/`, `flow/` | The automotive set-up script and the layout stages, one Tcl script a stage |
| `checks/` | The project's own sign-off scripts |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The run table, a record of each run that decided something, and the sign-off figures |
