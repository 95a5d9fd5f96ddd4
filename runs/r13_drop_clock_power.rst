r13: static drop, clock-network slew and flop power after layout r12
=====================================================================

Sign-off run so7 of layout r12 failed on static drop (2.76% on VSS against 2.5%), and the project's transition check read 16 clock-network pins over 50 ps at SS, worst 62.7 ps, where release 1.0 had read 2.23% and 46.6 ps. Both were misses that r12 had brought in. Run r13 traces them and mends them in the flow, and tries a second way to the power goal. The RTL is that of commit 3a0110c, unchanged.

Layout r12 was rebuilt from commit 8c82f0f with an empty build folder at 8 threads, with the same final DEF (sha256 9b9df02be341...). Its drop and power were read with ``signoff run ... --only power,ir`` (own output folder), and its clock network with ``make check-transition``.

Causes
------

**Static drop.** The worst drop was at ``clkbuf_macro_9`` (54.486, 170.1), at the top of the 7 um pin channel between the two degree macros of bank 1 on the north edge. The rows on either side of it read about 10 mV, and the one VSS rail at y = 170.1 read 12.7 mV at the channel's west side and 19.3 mV at its east side, so 10 mV of the drop lay along that one rail. The two SRAM clock buffers of the bank (BUFx16f, 46 uW each at the workload) stood on that rail, 3.7 um east of the only M5 pair in the channel, and the channel's cells above y = 165 drew 219 uW in all. The M5 straps stood at a pitch of 5.4 um, while the degree pairs repeat every 23.76 um, so the pair fell at a different place in each channel: at one side in this one, and in the middle in others. r10 had the same grid, and its worst point was another SRAM clock buffer at 15.6 mV. What r12 changed there is where the cells landed, not the grid.

**Clock-network slew at SS.** The 16 pins over 50 ps were on three nets:

- a trunk net whose BUFx12f drove seven leaf buffers and six SRAM clock buffers over 105 um: 13 pins, up to 62.7 ps. The SRAM clock buffers are hung on the tree after it is built, on the input net of the nearest leaf, so the tree builder never sized for them; in r12 six of them found leaves on the same trunk net;
- the net of a BUFx24 behind a clock gate copy, whose eight leaves reached 66 um down a pin channel of the buffer row: 2 pins, 52.5 ps. With one gate copy for every 64 registers (r12) each copy serves a wider area;
- a leaf of 22 registers, one of which stood 21 um from the others, which routed a long way round in a pin channel: 1 pin, 51.5 ps.

The step of r12 that sized leaf buffers at global route looked only at register clock pins, and only sized BUFx12f to BUFx16f. Every buffer of the tree ladder (BUFx12f, BUFx16f, BUFx24) loads its input with the same 2.34 fF at TT, so a stronger driver adds nothing to its parent's load.

**Flop power.** In the power check of r12, the 3,210 SDFHx4 flops drew 7.25 mW, 2.26 uW each, against 0.93 uW for SDFHx1 and 1.41 uW for SDFHx2. Within one unit SDFHx4 drew 1.2 to 1.7 uW more than SDFHx1 (degree counters: 3.08 against 1.90 uW), while SDFHx2 drew about as much as SDFHx1 (1.93 uW). SDFHx4 loads its clock pin with 0.63 fF against 0.47 fF for SDFHx1, SDFHx2 and SDFHx3, and its internal power is higher.

Changes
-------

- ``flow/pdn.tcl``: the core grid's M5 pitch is a fifth of the degree pairs' period (4.752 um), with the offset worked out from the placed macros, so that one M5 pair stands in the middle of every degree channel. The stage fails if the pairs do not repeat evenly.
- ``flow/global_route.tcl``, clock nets on long routes: before the repairs at global route, every clock net with a pin over 45 ps at SS on the global routes has its tree buffer sized one step up the ladder. A net that is still over after legalizing and routing again has its loads split in two groups by place, and the group with the farthest load gets a copy of the buffer at its centre, fed from the same net. A buffer that a clock gate drives is not copied, and nets that a clock gate drives are reported and left. The 5 ps under the limit are kept for the detours of detailed routing.
- ``flow/settings.tcl``: SDFHx4 is barred in the layout, so a flop that needs more drive becomes SDFHx2 or SDFHx3.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r13-A
     - r12 from the tree, with every clock net over 45 ps sized up or copied at global route, after the repairs, copies beside the farther half of the loads
     - Global route: 10 nets over 45 ps, of which 3 driven by clock gates; the trunk net went from 59.6 ps to under 45 ps, but the leaf with the far register was still at 51.4 ps after three rounds. Not taken further
   * - r13-B
     - A, with the M5 pitch of 4.752 um
     - After detailed route 97,357 cells, 17,596 um2, setup +2.6 ps and hold +3.3 ps in the flow's terms. Static drop 1.85% (VDD) and 1.77% (VSS), 12.9 mV (power and ir checks of sign-off). Transition check: clock 47.3 ps, data 73.0 ps, no pin over. Standard-cell power 66.97 mW (clock 15.78, sequential 31.69, combinational 19.50). The clock step came after hold repair, so the hold margin was lost. Kept: the grid
   * - r13-C
     - B, with the clock step ahead of the repairs
     - Global route: hold +8.1 ps, but a copy of the BUFx24 behind a clock gate, placed among its far leaves, loaded the gate's output with a long wire: 99.0 ps. Stopped at global route
   * - r13-D
     - C, with loads split in two groups by place and no copy of a buffer that a clock gate drives
     - Global route: every register clock pin under 50 ps (43.5 ps), hold +8.1 ps, but setup -0.4 ps at ``s_axis_tready``, which the stage does not allow. Not taken further
   * - r13-E
     - D, with SDFHx4 barred, at 6 threads
     - After the tree -39.8 ps (r12 -3.0 ps). Global route +3.1 ps, hold +8.0 ps, 0 register clock pins over 50 ps. After detailed route 97,699 cells, 17,473.5 um2, setup +4.0 ps and hold +7.5 ps in the flow's terms, no router violation. Transition check: clock 49.2 ps, data 64.9 ps, no pin over
   * - r13-F
     - r13 with the clock tree, the clock gates and the SRAM clock buffers in LVT in place of SLVT, at 6 threads: at TT an LVT BUFx12f spends about 17% less internal energy a transition than the SLVT one (Liberty), and the BUFx12f, most of them clock leaves, drew 13.5 mW in the power check of r13
     - After the tree -64.8 ps, at global route -41.9 ps (TNS -3.1 ns, 142 ends, worst at the formatter's ``data_q``) with 99,156 cells: the slower tree costs more setup than repair takes back. Stopped at global route, so its power was not measured. Not kept
   * - r13
     - E at 8 threads from an unchanged build of the committed flow
     - The same final DEF as E, byte for byte (sha256 d3b0c2cc4e9c...). Placement -24.0 ps (87,784 cells), after the tree -39.8 ps, global route +3.1 ps with 2 congested places, detailed route +4.0 ps and +7.5 ps, no router violation, 0 register clock pins over 50 ps (worst 36.4 ps at an SRAM clock pin). Kept

Figures of r13 before its sign-off run, from the checks on r13-E, whose final DEF is the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (so7 and the checks on its rebuild)
     - r13
   * - Static drop, worst rail (power and ir checks of sign-off)
     - 2.76% VSS (19.3 mV), 2.38% VDD
     - 1.91% VSS (13.4 mV), 1.83% VDD
   * - Clock-network pins over 50 ps at SS (transition check)
     - 16, worst 62.7 ps
     - 0, worst 49.2 ps at a leaf buffer's input on a trunk net
   * - Data pins, worst at SS (transition check)
     - 67.0 ps
     - 64.9 ps
   * - Standard-cell power at TT: clock, sequential, combinational
     - 67.50 mW: 16.1, 31.7, 19.8
     - 64.77 mW: 15.62, 29.16, 20.00
   * - Placed cells, cell area (flow)
     - 96,250, 17,676.0 um2
     - 97,699, 17,473.5 um2
   * - Densest 30 um placement region (floorplan check)
     - 60%
     - 59%, five regions over 58%

The static drop went down by more than the M5 pairs alone would give in the one channel, since the pitch of 4.752 um adds an eighth more M5 straps over the whole core. The clock-network margin at SS is small: 49.2 ps against 50 ps, on a trunk net that read under 45 ps on the global routes. Barring SDFHx4 took 2.5 mW of sequential power out, and the buffers that stand in for its drive added 0.5 mW of logic power and some 1,450 cells.
