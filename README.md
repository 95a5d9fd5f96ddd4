# Forestay-RBP

Forestay-RBP is the sparse-convolution rulebook partitioner of a lidar 3D-detection accelerator, which carries four of them. It takes the pair stream of the neighbor-search unit on its west edge (AXI4-Stream, 512 bits, eight 64-bit pair records a beat), holds one tile of up to 2,048 pairs in a ping-pong buffer while the next one arrives, counts the work of each kernel offset and the degree of each output voxel, plans equal-work tiles, and sends the pairs east to the gather-GEMM-scatter engine, reordered in windows of 16 records so that every output beat addresses eight different scatter-add banks. A 32-bit AHB-Lite register file holds its configuration and counters.

It is one flat ASAP7 block of about 95,000 placed cells before the clock tree (106,400 after routing) and 24 SRAM macros, timed for 1.35 GHz on a derived automotive set-up (AEC-Q100 Grade 1, aging derates, tightened transitions).

![Routed layout](doc/layout.png)

The routed layout, drawn by `scripts/picture.py` from the final DEF (`make picture`): buffer macros along the south edge, degree macros along the north edge, the M8 and M9 grid over the cells.

## Status

The block is **not signed off**. The latest whole sign-off run, so2 (`signoff run` on the layout of run r08), ended in SIGNOFF FAIL with 25 checks passed; its one failing pending row has since been removed, so every remaining miss stands in `signoff/pending` with its figure. One of them, the M4 spacing inside the kit's abstract of the tile buffer macro, is a `tool:` item: the sign-off command's deck flags 24 nm between a signal pin and a supply rail of that black-box macro, which no layout can change, and `make check-macro-pin-spacing` stands in for it. The runs that made each figure are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, aging derates, mode func | 740.7 ps, setup and hold slack at least 0 | setup +10.3 ps (SS), hold +8.6 ps (FF): met | so2 |
| hclk | 2.5 ns | met, inside the func figures | so2 |
| Mode shift, scan_clk 10 ns | slack at least 0 | met at every corner (hold +8.6 ps at FF, removal met) | so2 |
| Throughput, back-to-back full tiles | 256 cycles a tile | 256 | so2 bench, `+test=workload` |
| Latency, last input beat to first output beat | 48 cycles | 24 (workload), 46 worst over mixed tiles | so2 bench, `+test=tiles` |
| Max transition, data | 90 ps | met at every corner | so2 |
| Clock transition | 50 ps (own check, SS), 60 ps (kit, TT) | 42.8 ps (own check); 63.5 ps on 2 of 27,322 pins at TT: open | own check, so2 |
| Clock trunk nets on M6 and M7 | all, pin access aside | all 837 trunk nets | own check, run r08 |
| SLVT share | at most 32% of instances | 11.1% | own check, run r08 |
| Static IR drop | 2.5% per rail | 2.11% (14.8 mV): met | so2 |
| DRC | no marker | 124 M4.S.2 in the macro abstract (`tool:`), 1 V0.M1.AUX.3: open | so2 |
| Placed cells | about 82,000 (ceiling 164,000) | 106,368 after routing (69,749 synthesized) | so2 |
| Outline | 1.6:1 at 58% starting utilization | core 273.67 x 171.18 um (1.60:1), 58% at floorplan, 70.4% routed | floorplan, own check |
| Scan | 16 balanced chains | 16 chains of 1,706 to 1,707 flops, shift simulation passes | own check, run r08 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 19 of 20 | so2 |

The RTL is frozen at commit 3a0110c, and the outline is the one that 58% starting utilization gives at that netlist: die 275.83 x 173.34 um, core 273.67 x 171.18 um (46,847 um2). The placed WNS at SS before the clock tree is +24.6 ps (run r08). The sizing parameter `SORT_WINDOW` is 16, which came nearest to the planned 82,000 placed cells (`runs/r01_trial_synthesis.rst`).

Closed: the RTL and its specification, the self-checking testbench with its reference model, equivalence of the routed netlist with the RTL, clock-domain crossings, structure, placement, grid, static IR drop, routing with no router violation, LVS, power, data transitions, and setup and hold of modes func and shift at every corner. Open, each in `signoff/pending`: the M4 spacing markers of the tile buffer macro's abstract (`tool:`), one V0.M1.AUX.3 marker in one cell, two clock pins at 63.5 ps at TT, the densest placement region (75% against about 55%, in a macro pin channel), and the flow's own readings before detailed routing (-1.4 ps after the tree, -8.1 ps and 35 congested places at global route), which detailed routing and repair close.

## Building and testing

The design needs the installed tools only: the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a link to a folder under `/var/cache` first; finished flow stages are kept there and redone only when the content of their inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the RTL checks of the sign-off command (lock, design, bench, mutants, coverage), the flow at full size through fill, equivalence of the last netlist with the RTL, the early sign-off on the placed DEF, and the floorplan check, each also seen to fail on its bad case where the project wrote the check |
| `make` | Every result from the committed files: synthesis to GDS and the hand-off views |
| `make signoff` | The whole sign-off run, then the project's own checks and the equivalence check |
| `make checks` | The project's own checks: scan shift, four-state reset, cells, outline, SLVT share, clock trunk layers, transition, clock skew, and the stand-in for the macro M4 spacing markers (after a whole sign-off run) |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the design review and the integration notes |
| `rtl/`, `models/` | The RTL, one module a file, and the simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | The testbench, its reference model, unit tests and the checks' bad cases |
| `constraints/` | The SDC of modes func and shift |
| `scripts/`, `flow/` | The automotive set-up script and the layout stages, one Tcl script a stage |
| `checks/` | The project's own sign-off scripts |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The run table, a record of each run that decided something, and the sign-off figures |
