# Forestay-RBP

Forestay-RBP is the sparse-convolution rulebook partitioner of a lidar 3D-detection accelerator, which carries four of them. It takes the pair stream of the neighbor-search unit on its west edge (AXI4-Stream, 512 bits, eight 64-bit pair records a beat), holds one tile of up to 2,048 pairs in a ping-pong buffer while the next one arrives, counts the work of each kernel offset and the degree of each output voxel, plans equal-work tiles, and sends the pairs east to the gather-GEMM-scatter engine, reordered in windows of 16 records so that every output beat addresses eight different scatter-add banks. A 32-bit AHB-Lite register file holds its configuration and counters.

It is one flat ASAP7 block of about 95,000 placed cells before the clock tree (108,500 after routing) and 24 SRAM macros, closed at 1.35 GHz on a derived automotive set-up (AEC-Q100 Grade 1, aging derates, tightened transitions).

![Routed layout](doc/layout.png)

The routed layout, drawn by `scripts/picture.py` from the final DEF (`make picture`): buffer macros along the south edge, degree macros along the north edge, the M8 and M9 grid over the cells.

## Status

The block is **not signed off**. The whole sign-off run so1 (`signoff run`, commit in the table below) ended in SIGNOFF FAIL. Every miss stands in `signoff/pending` with its figure, and the runs that made each figure are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, aging derates, mode func | 740.7 ps, setup and hold slack at least 0 | setup +0.03 ps (SS), hold +10.0 ps (FF): met | so1 |
| hclk | 2.5 ns | met, inside the func figures | so1 |
| Mode shift, scan_clk 10 ns | slack at least 0 | hold -67 ps, removal -77 ps, output hold -38 ps: open | so1 |
| Throughput, back-to-back full tiles | 256 cycles a tile | 256 | so1 bench, `+test=workload` |
| Latency, last input beat to first output beat | 48 cycles | 24 (workload), 46 worst over mixed tiles | so1 bench, `+test=tiles` |
| Max transition, data and clock | 90 ps and 50 ps | 96.4 ps on 6 clock pins (data met): open | so1 |
| Clock trunk nets on M6 and M7 | all, pin access aside | all 783 trunk nets | own check, run r04-E |
| SLVT share | at most 32% of instances | 9.7% | own check, run r04-E |
| Static IR drop | 2.5% per rail | 15.7% VDD, 14.3% VSS: open | so1 |
| Placed cells | about 82,000 (ceiling 164,000) | 108,539 after routing (69,749 synthesized) | so1 |
| Outline | 1.6:1 at 58% starting utilization | core 273.67 x 171.18 um (1.60:1), 58% at floorplan, 70.7% routed | floorplan, own check |
| Scan | 16 balanced chains | 16 chains of 1,716 to 1,717 flops, shift simulation passes | own check |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 19 of 20 | so1 |

The RTL is frozen at commit 3a0110c, and the outline is the one that 58% starting utilization gives at that netlist: die 275.83 x 173.34 um, core 273.67 x 171.18 um (46,847 um2). The placed WNS at SS before the clock tree was +20.0 ps on commit c837f39 (run r04-B), and -129.5 ps on one port-to-port path on commit 3a0110c (run r04-E), which the tree stage repairs. The sizing parameter `SORT_WINDOW` is 16, which came nearest to the planned 82,000 placed cells (`runs/r01_trial_synthesis.rst`).

Closed: the RTL and its specification, the self-checking testbench with its reference model, equivalence of the routed netlist with the RTL, clock-domain crossings, structure, placement, grid, routing with no router violation, LVS, power, and the setup and hold of mode func at every corner. Open, each in `signoff/pending`: the static IR drop, 108 M4 spacing markers at the buffer macro pairs, hold in mode shift, clock slew on one window-store leaf, the densest placement region (65% against about 55%), and the flow's own -19.4 ps on `s_axis_tlast` to `s_axis_tready`, which the sign-off run does not see.

## Building and testing

The design needs the installed tools only: the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a link to a folder under `/var/cache` first; finished flow stages are kept there and redone only when the content of their inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the RTL checks of the sign-off command (lock, design, bench, mutants, coverage), the flow at full size through fill, equivalence of the last netlist with the RTL, the early sign-off on the placed DEF, and the floorplan check, each also seen to fail on its bad case where the project wrote the check |
| `make` | Every result from the committed files: synthesis to GDS and the hand-off views |
| `make signoff` | The whole sign-off run, then the project's own checks and the equivalence check |
| `make checks` | The project's own checks: scan shift, four-state reset, cells, outline, SLVT share, clock trunk layers, transition, clock skew |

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
