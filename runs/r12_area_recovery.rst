r12: cells added by the layout, their causes and what was taken out
=====================================================================

Release 1.0 (layout r10) routes 106,257 placed cells from a netlist of 69,749, so the layout adds 36,500. Run r12 accounts for them by cause and takes out what could be taken out inside the frozen outline, with the RTL of commit 3a0110c unchanged. The targets were 92,000 placed cells, 16,200 um2 of cells and 64 mW of standard-cell power at TT.

Where the cells came from
-------------------------

We read r10's placed and routed databases and traced every added cell (the repair's names tell the step: ``load_slew`` for electrical repair, ``rebuffer`` for setup repair, ``hold`` for hold repair) back to the cell that drives its tree and forward to the pins that it feeds.

- **Scan flops could not be sized.** The layout kept the synthesis rule that bars every ``SDF*`` cell, so the scan flops that replace the synthesized flops stayed at the drive that synthesis gave them, most of them SDFHx1. A flop that drove far or wide got a buffer tree instead of a stronger output. At placement 3,148 electrical repair buffers and 4,642 setup buffers sat in trees behind an SDFHx1, and setup repair began at -719 ps on the formatter's ``data_q``.
- **Drivers at their smallest drive.** Synthesis leaves gates at x1 and leaves buffering to the layout. After placement 4,105 drivers were over the 90 ps limit at their own output, 1,802 of them INVx1. A typical one drives eight pins within 20 um, which INVx2 meets. The electrical repair split such nets with buffers (2.07 buffers a repaired net) rather than size their drivers.
- **Long and wide nets.** The window store write bits are an example: each of 512 inverters drives the D pins of 26 records spread over about 90 um, and 1,766 nets ran over 80 um after placement. These need buffers whatever their driver.
- **The scan enable tree.** Each scan flop's SE pin loads 1 fF at SS, and 2,222 electrical repair buffers drive the 27,312 SE pins.
- **Hold margin.** After the tree 4,008 endpoints were under the 10 ps hold margin, and 2,607 of the 6,254 hold buffers of r10 feed SI pins. Most of these endpoints met hold and were padded only up to the margin.
- **Clock gate copies.** Each window store and skid gate had one copy for every 32 registers, 532 copies in all, and behind each copy the tree built a root buffer and about three leaves.

Runs
----

The trials ran in worktrees of their own from the floorplan, at 3, 4 or 8 threads; placement gave the same figures at 4 and 8 threads. Cells are placed standard cells without taps and fillers, as the flow's reports count them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r12-A
     - Scan flops SDFHx1 to x4 may be sized in the layout; hold repair may use the kit's hold buffers HB1 to HB4; power recovery after the repairs; the three hand-placed pins end on the die edge
     - Placement 88,693 cells (r10 94,796), setup repair 6,144 buffers (r10 13,828). After the tree 98,284 cells and -20.6 ps; at global route 100,572 cells, +3.2 ps. Kept
   * - r12-B
     - A, with the scan chains put in order leaf by leaf after the tree
     - After the tree 3,895 endpoints under the hold margin (A 4,190), but setup repair added 9,463 buffers (A 5,871) to take the SI pins off the late nets again: 99,280 cells. Not kept
   * - r12-C
     - A without the output port buffers
     - Placement -25.3 ps, global route -36.2 ps on ``m_axis_tready`` to the output register's enable. Without input buffers too, -44.7 ps at placement. Not kept
   * - r12-D
     - A, with a scan enable tree of BUFx12f leaves of up to 32 pins within 50 um
     - 1,038 leaves, every one of them over the limit, and 88,940 cells at placement. Not kept
   * - r12-E
     - A, with the buffers and sizes of timing-driven placement kept
     - 98,853 cells at placement. Not kept
   * - r12-F
     - A, with the electrical repair planning every net anew
     - 88,792 cells at placement, no change. Not kept
   * - r12-G
     - A, with logic started in LVT
     - Placement 87,549 cells but -20.3 ps; with H, I and J -35.1 ps at global route. Not kept
   * - r12-H
     - A, with the drivers of nets over the slew limit sized up one drive in their family, three rounds, before the electrical repair
     - Placement 87,074 cells (A 88,693), electrical repair 3,236 nets (A 6,125)
   * - r12-I
     - A, with the scan chains ordered by place alone, not by clock gate
     - Placement 87,905 cells, but 11,191 hold buffers after the tree with H and J. Not kept
   * - r12-J
     - A, with a hold margin of 8 ps and one clock gate copy for every 64 registers
     - After the tree 96,764 cells (248 copies), at global route 98,312 cells, +1.6 ps, 11 congested places
   * - r12-K
     - J and H
     - Placement -18.4 ps, after the tree -3.0 ps, at global route 95,999 cells and +2.0 ps. After detailed route 96,269 cells, +2.9 ps setup and +7.5 ps hold, but one register clock pin at 53.3 ps at SS, on a leaf whose flops had become SDFHx4
   * - r12-L
     - K, with hold repaired at global route alone
     - 5,872 hold buffers at global route, 96,006 cells. No gain. Not kept
   * - r12
     - K, with no flop sized to SDFHx4 behind the tree
     - Placement -18.4 ps (86,093 cells), after the tree -3.0 ps, at global route +2.0 ps with 3 leaf buffers raised. After detailed route 96,250 cells, 17,676.0 um2, +2.8 ps setup and +7.3 ps hold in the flow's terms, no router violation, and one register clock pin at 51.0 ps at SS (53.3 ps in K). Kept

A synthesis that reads the technology and cell LEF was also tried. It gave 69,485 cells against 69,773 by synthesis's own count and was not taken further.

Before and after
----------------

Net cells added by each class, from the stage logs of r10 and of r12 (both at 8 threads).

.. list-table::
   :header-rows: 1

   * - Stage and class
     - r10
     - r12
   * - Placement, port buffers
     - +1,311
     - +1,311
   * - Placement, electrical repair
     - +13,558 (6,239 slew violations)
     - +11,064 (2,779 slew violations after 10,254 drivers were sized up)
   * - Placement, setup repair
     - +10,129 (13,828 in, 3,699 out)
     - +3,964 (6,118 in, 2,154 out)
   * - Tree, clock gate copies and SRAM clock buffers
     - about +3,400 (532 copies)
     - about +2,770 (246 copies)
   * - Tree, hold repair
     - +4,253
     - +3,670
   * - Tree, setup repair
     - +2,171
     - +1,100
   * - Global and detailed route, mostly hold
     - about +2,000
     - +2,620 (2,538 hold cells)
   * - Placed cells after detailed route
     - 106,257
     - 96,250
   * - Cell area after detailed route
     - 17,966.6 um2
     - 17,676.0 um2

What limits it
--------------

The layout still adds about 26,500 cells to the netlist, and 96,250 placed cells miss the 92,000 of the target. Most of what is left is in two classes. Electrical repair still buffers long and wide nets that no driver size mends, such as the 512 write bits of the window store, each of which reaches 26 records spread over about 90 um, and the 27,312 scan enable pins. Hold repair pads some 6,200 endpoints, most of which meet hold and are padded only up to the 8 ps margin. A smaller margin would save cells at the price of the hold target (at least +6.0 ps at FF in sign-off), and the two attempts to shorten the scan hops (B and I) cost more than they saved.

Cell area went down by 1.6% only. The scan flops alone take about 10,000 um2 of the 17,676, sizing up drivers and flops takes back part of what fewer buffers save, and the target of 16,200 um2 would need the store's read structure or its depth to change, which is an architecture change and was not made here.

The flow's own figures before the tree (-18.4 ps at placement, -3.0 ps after the tree) and the one clock pin at 51.0 ps at SS stand in ``signoff/pending`` as flow items. Sign-off times the clock pins of the registers at TT.
