r10: M5 straps in the pin channels, clock nets above the registers, setup margin
=================================================================================

Run r10 took the floorplan of r09 (RTL of commit 3a0110c) to the GDS with three changes, each for a miss of so3 or of the project's own checks on r09.

Causes
------

- **Static drop.** so3 read 2.79% on VDD in the tile buffer pin channels. Each 16 um channel had one M5 strap of each net, and the rails ran up to 11 um to it: along the row of the worst pin the rail voltage rose from 680.5 mV beside the macro to 690.8 mV under the strap.
- **Clock nets above the registers.** The transition check on r09 failed with 8 clock-network pins over 50 ps at SS, worst 88.2 ps at the clock pin of a formatter clock gate copy. The net to it ran 80 um on M2 to M5 from a leaf buffer, because only nets that drive buffers alone took the trunk layers, and a net that drives a clock gate did not. The trunk layer check failed on one 1.6 um trunk net, which the router laid on M2 and M3.
- **Setup margin.** so3 read +2.5 ps at SS where the flow's repair had stopped at -0.3 ps in its own terms.

What changed
------------

- M5 straps at 5.4 um, half the pitch of M6 to M9, so that no rail runs more than about 2.7 um to a strap.
- Every clock net that drives only buffers, inverters and clock gates routes on M6 and M7 at double width and spacing. Nets that reach a register or a macro stay on M2 to M5.
- Setup repair after the tree, at global route and after detailed route aims at 10 ps of slack.

Runs
----

The trials ran from the placed r09 layout (A, B, C) or from its floorplan (D, E) in folders of their own, at 3 or 4 threads. The flow gives the same figures at any thread count (r09-C and r09).

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r09
     - Result
   * - r10-A
     - 50 um between tree buffers
     - Setup -77.0 ps after the tree. Stopped, not kept.
   * - r10-B
     - clock nets above the registers on M6 and M7
     - After detailed route -3.9 ps setup (flow), no trunk net off M6 and M7. One pin over 50 ps at SS in the transition check, 50.1 ps at the input of an SRAM clock buffer.
   * - r10-C
     - B, M5 at 5.4 um, 10 ps setup margin, and the driver of each SRAM clock buffer's feed one size larger
     - Setup -38.0 ps after the tree and -9.3 ps after detailed route, on paths between a deepened branch and its neighbour. Not kept.
   * - r10-D
     - B and M5 at 5.4 um
     - After detailed route +4.5 ps setup, +8.4 ps hold, one register clock pin at 50.1 ps at SS (flow), 8 congested places at global route.
   * - r10-E
     - D and the 10 ps setup margin
     - After the tree +2.1 ps, at global route +1.1 ps with 4 congested places, after detailed route +3.6 ps setup and +8.7 ps hold, worst register clock pin 48.0 ps at SS (flow). Transition check 46.6 ps on clock-network pins and 63.3 ps on data pins at SS, trunk layer check met.

r10 is r10-E run in the flow's own folder at 8 threads, to the GDS and the views. The whole sign-off run so4 took its layout (``runs/so4_signoff.rst``).

In r10-C the worst path after the tree launched 57 ps later than it captured, from a branch with three buffer levels below a leaf buffer. r10-D differs from it only in the larger feed drivers and the setup margin, and r10-E only in the feed drivers, so the drivers are the change that made the tree come out so. We did not trace which of them did it. The SRAM clock buffers stay as they were.
