r09: frozen outline, buffer row channels, clock leaf spans, pin vias
===================================================================

Run r09 took the RTL of commit 3a0110c (unchanged) from the floorplan to the GDS with four changes against r08, each made for a miss that so2 or a reading of the landed tree had shown. The whole sign-off run so3 took its layout (``runs/so3_signoff.rst``).

Clock transition readings
-------------------------

The project's transition check had reported a worst clock pin of 42.8 ps at SS on r08, and so2 read 63.5 ps at TT on ``u_ingest.row_records[129]``. We printed the driver, wire and slew of the worst pins in both set-ups on the same routed DEF. The check extracted the wires itself and then asked the timer for slews straight away, and the timer still had no parasitics: every pin read its driver's slew, as if the nets had no wire. Written to a SPEF and read back, the same extraction gives exactly sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Clock pin (r08)
     - Driver, sinks, farthest sink
     - Wire R, C
     - Check before, SS
     - Check now, SS
     - Sign-off SS / TT
   * - ``u_ingest.row_records[129]``
     - ``clkbuf_leaf_111`` BUFx12f, 12, 43.8 um
     - 3.2 kohm, 9.5 fF
     - 10.6 ps
     - 67.3 ps
     - 67.3 / 63.5 ps
   * - ``u_readout.degree_records[101]``
     - same leaf
     - same net
     - 10.6 ps
     - 66.7 ps
     - 66.7 / 62.8 ps
   * - ``u_sorter.u_store.g_slot[8].g_row[1].records_q[365]``
     - ``clkbuf_0__029369__copy8`` BUFx24, 32, 34.6 um
     - 5.3 kohm, 11.8 fF
     - 18.7 ps
     - 61.7 ps
     - 61.7 / 57.8 ps
   * - ``u_readout.row_records[83]``
     - ``clkbuf_leaf_112`` BUFx12f, 24, 25.5 um
     - 4.1 kohm, 9.1 fF
     - 15.2 ps
     - 56.3 ps
     - 56.3 / 51.1 ps

The check (and the clock skew check, which shares its timing set-up) now reads the parasitics back from a SPEF (commit 5660e5a). On r08 it fails with 11 clock pins over 50 ps, worst 67.3 ps.

The cause in the layout was the span of the tree's sink clusters: the leaf of the first two pins spread 12 registers over 53 um, and a clock gate copy drove its 32 registers from one buffer up to 35 um away. No register had moved after the tree, since the sinks are locked from the tree to the end of routing.

What changed
------------

- **Outline.** The die and core are written into the floorplan settings (die 275.832 x 172.260 um, core from (1.080, 0.540) to (274.752, 171.720)), and the stage fails if they come out otherwise or if the netlist fills less than 55% or more than 60% of the core. The die is 1.601:1: two rows came off the north and south margins of the first outline (173.340 um high, 1.591:1). The core and its 58% starting utilization are unchanged.
- **Buffer row.** The pin channel between the two macros of a tile buffer pair is 16 um wide (10 um in r08), taken from the free width east of the row, which now ends at 215.8 um of 274.8. The row stands 2.16 um above the core's south edge, and the rows beneath it are cut, so wires from one pin channel to the next pass under the macros in a 2.7 um channel that holds no cell.
- **Clock leaves.** The tree builder holds its sink clusters to 30 um across (``-sink_clustering_max_diameter``), also behind the clock gate copies.
- **Pin vias.** The router keeps its vias on cell pins inside the pins' M1 (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``). The V0.M1.AUX.3 marker of so2 sat on the horizontal arm of AO22x1's A1 pin (``remap137125``, flipped), where the router had dropped a via on the arm with its own M1 running above and below it. The V0 under it then met M1 wider than itself in both directions.
- **Flow reports.** After detailed routing the report reads parasitics handed to the timer (``extract_parasitics -for_timing``), and every stage reports the worst register clock slew; detailed routing fails on a pin over 50 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r09-A
     - clusters of 20 um, 60 um between tree buffers
     - The tree grew a level (depth 10 to 12), skew 42 ps. Setup -58.6 ps after the tree, -31.1 ps at global route, on sorter merge paths between branches. Stopped at global route, not kept.
   * - r09-B
     - r08's tree settings on the new floorplan
     - Stopped while the tree was built, once r09-C had shown the tree of 30 um clusters.
   * - r09-C
     - clusters of 30 um, 80 um between tree buffers, tree stage only, 6 threads
     - Setup -2.7 ps after the tree, on the port-to-port path of ``s_axis_tlast``. The same figures as r09 at 8 threads.
   * - r09
     - all four changes, to the GDS at 8 threads
     - After the tree -2.7 ps (the same port-to-port path); at global route -3.0 ps with 1 congested place; after detailed route -0.3 ps setup and +8.7 ps hold in the flow's terms, worst register clock slew 47.2 ps at SS, no router violation, 107,215 cells.

The floorplan was judged at global route against r08:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - congested places at global route
     - 35, in the strip under the buffer row
     - 1, at the north-east corner of ``u_ram_b3``
   * - densest 30 um placed region (floorplan check)
     - 68%, in the pin channel of pair 2 at the south edge
     - 60%, in the band above the buffer row
   * - mean placed density over all regions
     - 53%
     - 53%
   * - setup WNS at global route, flow
     - -8.1 ps
     - -3.0 ps
   * - global route wire length
     - 973,943 um
     - 972,770 um

r09 was kept. The densest regions are now the band just above the buffer row, every one of its eight regions between 58% and 60%, against the check's 58%. The mean over the core is 53%, so what is left is the spread of one band around the mean.

What failed or was not checked
------------------------------

- so3 read a static drop of 2.79% on VDD and 2.55% on VSS against 2.5%, in the widened pin channels (``runs/so3_signoff.rst``).
- Setup at SS in so3 is +2.5 ps, 7.8 ps less than in so2.
- The project's own checks on this layout (``make checks``): the transition check fails with 8 clock-network pins over 50 ps at SS, worst 88.2 ps at the clock pin of a formatter clock gate copy, which an 80 um net on M2 to M5 reached from its leaf buffer; the clock trunk layer check fails on one of 1,107 trunk nets, a 1.6 um net from a window-store clock gate copy to the buffer beside it that the router laid on M2 and M3. Scan shift, four-state reset, cells, outline, SLVT share (13.1%) and clock skew pass.
- The V0.M1.AUX.3 fix is judged by the deck alone: so3 found no marker of that rule and no new marker of any rule in the windows it drew, and we did not count the vias on horizontal pin arms before and after.
