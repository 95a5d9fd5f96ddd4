ECO 1: the reserved-index term in layout r14
============================================

Release 1.2 drops a valid record whose IN_INDEX is all ones (Forestay-RBP interface, Record checks). The change is a patch to a copy of the ingest RTL (``eco/rtl.patch``): ``head_keep`` of each slot takes one more term, the reduction AND of bits 57:29 inverted. The layout change is the scripted stage ``make eco-route`` on the routed and filled database of r14 (``flow/eco_edit.tcl``, ``flow/eco_route.tcl``). It reads the flow's own SS extraction of r14 from the views stage. The stage adds gates and resizes cells in place, and no start cell moves. Every net that the edit does not touch keeps its wiring while the changed nets are routed. The runs below were made in the working build, each on the same start database (final DEF sha256 35d1f22895a7).

Where the term joins
--------------------

Synthesis forms each slot's check in two steps. One gate takes VALID and the three slot bits (an AND4 for slots 0, 2 and 4, an OR4 of the inverted bits for the others). Its output then crosses the core through buffers and inverters to the gates that join it with the offset-mask lookup, next to the histogram adders and the row register, 170 to 250 um east of the queue head. The IN_INDEX flops of the queue head sit in the west column (x from 3 to 46 um).

The first attempt joined the term at the VALID input of that first gate, which is where the RTL puts it. At SS the queue head's QN pins switch at about 420 to 440 ps after the clock edge at the source, and the gate's other inputs arrive within 30 ps of them, so that input has no room for a 29-bit reduction. From eco1-C on, the term joins at each net where the gate's output reaches the rest of the check, after its repeaters. That is the same logic function, because every sink of the gate's output gets the term. On r14 those nets arrive at 509 to 587 ps and have 85 to 225 ps of slack at their sinks.

The IN_INDEX flops are mostly SDFHx1 and SDFHx2 in RVT and drive the record path, so their QN comes 119 to 139 ps after the clock. The OFFSET flops that feed the lookup are SLVT, with QN after 50 ps. From eco1-D on, the stage moves the 232 IN_INDEX flops to SLVT in place (same footprint, pins and clock pin). That changes no net, no place and no clock tree cell.

Runs
----

The figures before routing come from the edit's own timing, with the flow's SS extraction of r14 and each new net given the capacitance of its bounding box (no resistance). The routed figures come from the flow's extraction of the ECO'd layout. All figures are setup slack at SS in mode func, against the +8.0 ps margin of release 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco1-A
     - The term at the VALID input of the VALID-and-slot gate: OR5 and OR4 of the QN pins, two OR3, then OA21 or OAI21. The new cells at the middle of their pins
     - Routed: setup -251.2 ps at ``step_kept[2]`` (slot 4), row register -233.4 ps, histogram rows -199.0 ps, ``row_drop`` -88.0 ps. The OR3 drove 21.8 fF with a 338 ps slew. Not kept
   * - eco1-B
     - A, with NOR3, NAND, NOR2 and AND2 or OR2 in SLVT, a buffer half way on nets over 50 um
     - Placed: -140.1 ps at ``step_kept[2]`` (slot 1). The QN of ``queue_data[0][95]`` comes at 436.3 ps (RVT, 6.2 fF, 138.9 ps from the clock pin), and the gate's input needs the term by 460 ps. Not kept
   * - eco1-C
     - The term at the nets after the gate's repeaters (10 nets in 8 slots), one buffer half way
     - Placed: -51.3 ps at ``step_kept[2]`` (slot 0, 246 um from the flops), row register -24.1 ps, histogram rows -11.9 ps. Not kept
   * - eco1-D
     - C, with a chain of INVx4 every 50 um in place of the buffer, NAND2x2 and NOR2x2 in the middle of the tree, and the SDFHx1 IN_INDEX flops in SLVT
     - Placed: -28.2 ps at ``step_kept[2]``, now through ``queue_data[0][30]``, an SDFHx2 still in RVT. Not routed
   * - eco1-E
     - D, with the SDFHx2 IN_INDEX flops in SLVT as well (232 flops)
     - Placed: +10.0 ps. Routed: 188 cells added, no router violation, setup -23.8 ps at ``step_kept[2]`` (slot 0, five inverters of 21 to 29 ps each, 34 ps under the placed figure), row register -9.4 ps, histogram rows +3.7 ps. Hold +3.9 ps at FF on three scan paths from an SLVT flop into the next flop's SI. Not kept
   * - eco1-F
     - E, with the four NAND outputs joined by one OR4x2 for the free index, the join gate a NAND2 or NOR2 of the free or reserved index and the inverted net, and a hold buffer (HB1xp67) on each scan input that an SLVT flop drives with under 8 ps of hold at FF (7 inputs)
     - Placed: +30.1 ps. Routed: 187 cells added, 429 nets routed and 449 held nets freed by the router's faults in the first round, no router violation. Setup -0.5 ps at ``step_kept[2]`` (slot 2, the OR4x2 took 72.5 ps into 12.7 fF), row register +17.8 ps, histogram rows +38.1 ps. Hold +7.5 ps. Not kept
   * - eco1-G
     - F, with the free index from two NOR2x2 and a NAND2x2 again in place of the OR4x2, and INVx6 in place of INVx4 in the chains
     - Placed: +34.9 ps (the start layout's own path). Routed: 203 cells added, 445 nets routed, 899 in all with the held nets that the router's faults freed, no router violation. Setup +9.5 ps at ``step_kept[2]``, hold +7.5 ps. Sign-off's slack check on this layout (``signoff run --only frozen,slack``, run eco1-G-pre) read +15.3 ps at SS and +7.2 ps at FF, and ``[frozen]`` passed. The project's transition check then read 92.4 ps at SS on ``_017674_``, the QN net of ``queue_data[0][121]``, at the far end of its new tap (16 um from the flop), against 90 ps. Not kept
   * - eco1-H
     - G, with the flops of each first gate grouped around the flop farthest out and the gate at the middle of their box, so that no tap runs far. The stage fails on any pin over its transition limit at SS
     - Routed: 209 cells added (128 in the reductions, 68 in the ten joins and their chains, 13 hold buffers), 232 flops swapped to SLVT, 451 nets routed, 677 in all with 226 held nets freed, no router violation, no pin over its transition limit. Setup +8.1 ps at ``step_kept[2]``, hold +7.5 ps. Kept

Endpoints behind the check
--------------------------

Worst setup slack at SS in mode func, from the flow's extraction of r14 (before) and of eco1-H (after), for every endpoint behind ``head_keep`` (``flow/eco_endpoints.tcl``, reports ``check_endpoints_before.txt`` and ``check_endpoints_after.txt``) of run eco1-H. The drop count's increment is registered in the ingest unit as ``drop_add``.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Before (r14)
     - After (eco1-H)
   * - Row register ``u_ingest.row_records``
     - 512
     - +70.2 ps
     - +27.2 ps
   * - Dropped flags ``u_ingest.row_drop``
     - 8
     - +186.3 ps
     - +154.7 ps
   * - Histogram rows ``u_offset_histogram.row_hit``
     - 216
     - +124.6 ps
     - +47.1 ps
   * - Histogram step counts ``u_offset_histogram.step_kept``
     - 4
     - +34.9 ps
     - +8.1 ps
   * - Degree counters ``u_degree_counters``
     - 2,632
     - +212.8 ps
     - +212.8 ps
   * - Drop count increment ``u_ingest.drop_add``
     - 4
     - +376.7 ps
     - +376.8 ps

The worst path of eco1-H starts at ``queue_data[0][54]``, an IN_INDEX flop of slot 0 (QN after 74.9 ps in SLVT), and runs through NOR3, NAND2, NOR2 and NAND2 (136.5 ps), four INVx6 over 246 um (101.3 ps), the NAND2 join (16.2 ps) and the lookup's AO21 into the histogram adders. The flow's own worst setup path stays the port-to-port path from ``s_axis_tlast`` to ``s_axis_tready`` at +3.9 ps, as in r14, which sign-off times with common-path credit.

What the stage keeps
--------------------

- Placement: every start cell keeps its place and orientation. The new cells are legalized with every start cell locked.
- Clock tree and scan chains: no clock cell and no flop is added. ``make check-clock-wiring`` finds every one of the 3,071 clock nets wired as in r14. The 232 flops swapped to SLVT sit on 56 of them and are listed by the edit (``resized_cells.txt``).
- Wiring: 100,337 nets are held while the 445 changed nets are routed. Where the router leaves a fault on a changed net, the signal nets within 1 um of it are freed and routed again (226 in eco1-H), never a clock net.
- Hold: the SLVT flops shift into the next flop of their chain sooner. In eco1-H, 13 scan inputs fell under 8 ps of hold at FF in the edit's timing and got an HB1xp67 each (``hold_buffers.txt``).

Not checked
-----------

- The figures above are the flow's. The sign-off figures of the ECO'd layout are in its sign-off run record.
- The placed figures give new nets their capacitance without resistance. Between placed and routed, eco1-E lost 34 ps and eco1-F 31 ps on the worst path.
