# Forestay-RBP

Forestay-RBP is the sparse-convolution rulebook partitioner of a lidar 3D-detection accelerator, which carries four of them. It takes the pair stream of the neighbor-search unit on its west edge (AXI4-Stream, 512 bits, eight 64-bit pair records a beat), holds one tile of up to 2,048 pairs in a ping-pong buffer while the next one arrives, counts the work of each kernel offset and the degree of each output voxel, plans equal-work tiles, and sends the pairs east to the gather-GEMM-scatter engine, reordered in windows of 16 records so that every output beat addresses eight different scatter-add banks. A 32-bit AHB-Lite register file holds its configuration and counters.

It is one flat ASAP7 block of about 87,800 placed cells before the clock tree (97,700 after routing) and 24 SRAM macros, timed for 1.35 GHz on a derived automotive set-up (AEC-Q100 Grade 1, aging derates, tightened transitions).

![Routed layout](doc/layout.png)

The routed layout of run r14, drawn by `scripts/picture.py` from the final DEF (`make picture`): buffer macros along the south edge, degree macros along the north edge, the M8 and M9 grid over the cells.

![Placement by unit](doc/placement_units.png)

The same layout's cells coloured by unit, with the macros named (`make picture-units`). Cells that synthesis named without their module take the unit that their nets reach first.

![Congestion at global route](doc/congestion_global_route.png)

Routing demand at global route in run r14 (`make picture-congestion`): 3 gcells over.

## Status

This is **release 1.1** (`doc/release-1.1.rst`): the layout of run r14, with the RTL of commit 3a0110c (unchanged since release 1.0), the flow of commit ac86e85, and the views, hand-over reports and integration notes of that layout. The figures below come from sign-off run so9, `make signoff` in a fresh clone of commit ac86e85 with an empty build folder, which rebuilt r14 with the same final DEF as the working build. Release 1.0 (layout r10, `doc/release-1.0.rst`) rebuilds from its tag `release-1.0`, commit 1d7bb06.

The block is **not signed off**. so9 ended in SIGNOFF OPEN with 27 checks passed. The open sign-off items are the `tool:` item of release 1.0, in which the sign-off command's deck flags 24 nm between a signal pin and a supply rail inside the kit's abstract of the tile buffer macro, which no layout can change (`make check-macro-pin-spacing` stands in for it), and the three goals of this release: placed cells, cell area and standard-cell power. The project's own checks, the view checks and the equivalence check pass on the same layout. The runs that made each figure are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, aging derates, mode func | 740.7 ps, setup and hold slack at least 0; this release keeps setup at SS at least +8.0 ps and hold at FF at least +6.0 ps | setup +19.4 ps (SS), hold +7.2 ps (FF) | so9 |
| hclk | 2.5 ns | met, inside the func figures | so9 |
| Mode shift, scan_clk 10 ns | slack at least 0 | met at every corner | so9 |
| Throughput, back-to-back full tiles | 256 cycles a tile | 256 | so9 bench, `+test=workload` |
| Latency, last input beat to first output beat | 48 cycles | 24 (workload), 46 worst over mixed tiles | so9 bench, `+test=tiles` |
| Max transition, data | 90 ps | met at every corner; 66.4 ps at SS (own check) | so9, own check in so9 |
| Clock transition | 50 ps | 28.5 ps at the registers at TT; 49.1 ps on every clock-network pin at SS (own check) | so9, own check in so9 |
| Clock trunk nets on M6 and M7 | all, pin access aside | all 908 | own check in so9 |
| SLVT share | at most 32% of instances | 14.7% | own check in so9 |
| Static IR drop | 2.5% per rail | 1.91% (13.4 mV) | so9 |
| DRC | no marker | 118 M4.S.2 in the macro abstract (`tool:`), no other | so9 |
| Placed cells | goal at most 92,000, ceiling 164,000; the block's own estimate is in the plan (Size) | 97,681 after routing (69,749 synthesized): goal open | so9 |
| Cell area | goal at most 16,200 um2 | 17,472.4 um2: goal open | so9 |
| Standard-cell power at the workload, TT | goal at most 64 mW | 64.77 mW (clock 15.62, sequential 29.16, combinational 20.00): goal open | so9 |
| Outline | 1.6:1 at 58% starting utilization, die at most 47,813 um2 | die 275.832 x 172.260 um (1.601:1, 47,515 um2), 58% at floorplan | so9, own check in so9 |
| Densest placed region | about 55% (check: 58%) | 59%, mean 52%: open after four attempts | floorplan check on r13 and r14 |
| Scan | 16 balanced chains | 16 chains of 1,706 to 1,707 flops, shift simulation passes | own check in so9 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 19 of 20 | so9 |

Against release 1.0 (so5), release 1.1 holds 8,576 fewer placed cells, 494 um2 less cell area and 2.8 mW less standard-cell power, with a static drop of 1.91% in place of 2.23% and setup and hold at SS and FF of +19.4 and +7.2 ps in place of +10.0 and +8.4 ps (`doc/release-1.1.rst`). The surviving control mutant is proved equal to the design at every port under the minimum core reset (`make proof-mutant-106`, `tests/mutants/README.rst`). The sizing parameter `SORT_WINDOW` is 16. The block's own size estimate at 16 and 32 keys, synthesized and placed, is in the plan (`make size-estimate`, `runs/r11_size_estimate.rst`).

Open, each in `signoff/pending`: the M4 spacing markers of the tile buffer macro's abstract (`tool:`); the three goals, each with three recorded kinds of attempt and its best figure; the densest placement region (59% against about 55%, limited by the frozen outline, whose mean is 52%); and the flow's own figures before routing (setup after placement and after the tree, 3 congested places at global route), which the later stages close. The hand-off views (timing models at SS, TT and FF and the abstract, `views/`) are compared by the sign-off run and checked against the flat block and the DEF (`make views-checks`). The hand-over reports of so9 are in `doc/reports`, and the integration notes in `doc/integration.rst`.

## Since release 1.0

Layout r12 took 10,000 of the cells that the layout added out at their causes (`runs/r12_area_recovery.rst`), but its sign-off run so7 failed on static drop, and the clock network read up to 62.7 ps at SS. Layout r13 (`runs/r13_drop_clock_power.rst`) mended both, with M5 pairs in the middle of every degree pin channel and clock nets over 45 ps on the global routes sized up or split, and barred SDFHx4 for power. Its sign-off run so8 (`runs/so8_signoff.rst`) passed every check but the `tool:` item and the goals, but read setup +4.2 ps at SS, through hold buffers that the clocks no longer needed. Layout r14 (`runs/r14_surplus_hold.rst`) takes such hold buffers out at global route, where hold keeps its margin, and is release 1.1.

## Building and testing

The design needs the installed tools only: the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a link to a folder under `/var/cache` first; finished flow stages are kept there and redone only when the content of their inputs changes. CI (`.ci/run`) links `build` to a folder of its own, `/var/cache/forestay_rbp/ci-build`, which no working checkout uses. From an empty folder it rebuilds the automotive set-up, synthesis and every layout stage, which took 32 min 11 s in all (`.ci/run` with an empty HOME, clone of commit fec0703, 7 steps passed). Later landings reuse the stages whose inputs have not changed. `make signoff` from a clean checkout stays the proof that every result rebuilds from the committed files.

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
