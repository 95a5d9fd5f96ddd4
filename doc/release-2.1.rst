Release 2.1
===========

Release 2.1 of Forestay-RBP mends the configuration crossing of release 2.0 and is built on a new layout, run b14, from synthesis. The function, the speed grades, the outline, the ports and the register map are those of release 2.0. The layout is closed at a ``core_clk`` period of 689.6 ps (1450 MHz) and signed off at 689.6 ps and at 740.7 ps (1.35 GHz).

The block is **not signed off**. The whole sign-off runs so17 of the 1450 MHz configuration and so18 of the 1.35 GHz configuration, on the same final DEF of layout b14 (sha256 926d82e38289), end in SIGNOFF OPEN (27 passed in each; open: drc, goals; not applicable: frozen, antenna, levels, faults, record). The layout run and its checks are recorded in ``runs/b14_crossing.rst``, and the sign-off runs in ``runs/so17_so18_signoff.rst``.

What changed
------------

RTL (a change after the freeze of release 2.0, with a failing test as its reason):

- After a core reset alone the core could capture the configuration held from before the reset, so that a register write made during the reset reached the core only after the first tile had been taken with the old OFFSET_MASK or ENABLE. A write launched just before the register side saw the reset could also clear CFG_PENDING with no capture. In ``rbp_config_crossing`` the register side now returns its request to 0 as soon as it sees the core stop, the core clears its acknowledge one cycle after its running level falls, and CFG_PENDING and CORE_READY follow an acknowledge only while the core is seen running. After a core reset the core therefore takes only a transfer launched after the reset, which carries the registers as they then stand (Forestay-RBP plan, Clocks and resets).

Tests and checks:

- The unit test ``config-crossing`` runs the register file, the reset synchronizer and the crossing through core resets after one and two transfers with a write during the reset, a write ending in each hclk cycle around the reset's start, and merged writes, with STATUS read in every cycle. It fails on the crossing of release 2.0 and has two bad cases.
- The extra bench ``tests/resets/core_reset_config_tb.sv`` presents a tile at the end of a core reset during which OFFSET_MASK or ENABLE was written. Both configurations run it in their bench, mutation and coverage checks.
- The floorplan check reports each item as a named figure. Only the region density may stay open while ``signoff/pending`` lists it, and a missing input or any other item fails. Its bad case must fail on each figure that it spoils.
- The clock layer check counts the nets into clock gates as trunk nets, as the flow routes them.

Interface: the figures that depend on ``SORT_WINDOW`` are given for both settings, and the ranking of dropped records, the cases of a low ``s_axis_tready``, unlisted register bits, the moments at which LAST_PLAN, DROP_COUNT and OVERLONG_COUNT change, and the time to a delivered configuration after a write or a reset are stated.

Flow: the ECO stage on the port path finds the ingest's buffer on ``s_axis_tlast`` by query, because the repair after the tree may replace the buffer that placement adds. In b14 the port buffer was already a BUFx3, so the stage gained 0.7 ps in the flow's terms.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 1450 MHz (so17)
     - 1.35 GHz (so18)
   * - Setup at SS, mode func
     - slack at least 0; release 2.0 kept +5.0 ps at 689.6 ps
     - +4.97 ps
     - +56.1 ps
   * - Hold at FF
     - slack at least 0; release 2.0 kept +6.0 ps
     - +7.2 ps
     - +7.2 ps
   * - Throughput and latency
     - 256 cycles a tile, 48 cycles
     - 256, 24
     - 256, 24
   * - Static IR drop
     - 2.5% per rail
     - 2.15% (15.0 mV)
     - 2.00% (14.0 mV)
   * - Placed cells
     - goal 92,000, budget 105,000
     - 96,920
     - 96,920
   * - Cell area
     - goal 16,200 um2, budget 18,700 um2
     - 17,645 um2
     - 17,645 um2
   * - Standard-cell power at TT at the grade's clock
     - goal 68.7 and 64.0 mW, budget 72.0 and 67.0 mW
     - 71.09 mW
     - 66.36 mW
   * - DRC
     - no marker
     - 86 M4.S.2 in the macro abstract (``tool:``)
     - 86 M4.S.2 in the macro abstract (``tool:``)
   * - Mutants, control mutants
     - 85%, 70%
     - 96.7% (29 of 30), 95% (19 of 20)
     - 96.7%, 95%
   * - Reset bound of ``core_rst_n`` (own check)
     - slack at least 0
     - +73.0 ps at 689.6 ps
     - +124.1 ps at 740.7 ps
   * - Data and clock transition at SS (own check)
     - 90 ps, 50 ps
     - 76.5 ps, 49.6 ps
     - the same layout
   * - SLVT share (own check)
     - at most 32%
     - 23.2%
     - the same layout
   * - Clock trunk nets on M6 and M7 (own check)
     - all, pin access aside
     - all 953
     - the same layout

The own checks ran on b14 in the working build, beside so17 and after it (``runs/so17_so18_signoff.rst``). Equivalence of the final netlist with the RTL and the four-state reset simulation pass.

The views of release 2.1 (abstract, timing models at SS, TT and FF) are in ``views/``, and those of release 2.0 in ``views/release-2.0``. The abstract's pins are placed anew for the new netlist, so they differ from release 2.0's as well as from release 1.2's (see Open items).

Open items
----------

Each is listed in ``signoff/pending`` or below, with its figure and cause.

- The ``tool:`` item of the M4.S.2 markers inside the tile buffer macro's abstract, for both configurations (86 markers in so17 and so18). ``make check-macro-pin-spacing`` stands in and passes.
- The goals carried from release 1.1 on placed cells and cell area, and on power at each grade's clock. The budgets of the grade pass. Standard-cell power rose by 2.1 mW at 1450 MHz over release 2.0, most of it combinational, with 23.2% of the instances in SLVT against 18.7% in b13.
- The drop-in: the pin placer places the signal pins for each netlist, so 1,292 of 1,321 signal pin shapes differ from release 1.2's and 1,291 from release 2.0's. A layout that holds release 2.0's pins was not run.
- The SS timing model reads the hold of the west inputs 10.13 ps and the setup of the AHB inputs 8.08 ps more pessimistic than the flat block, beyond the 8 ps that ``make check-model-timing`` allows. The TT and FF models pass, and no group reads optimistic. The cause was not analysed.
- The densest placed region, 61% against 58% in the floorplan check, and 70% in the final layout.
- The flow's own figures of the port-to-port path after the tree and after routing, which the flow reads without common-path credit.
- Setup at SS at 689.6 ps is +4.97 ps, 0.03 ps short of the +5.0 ps that release 2.0 kept, on the one port-to-port path. The next endpoint has +9.2 ps. The flow had already sized the port buffer to a BUFx3, so the ECO stage gained only 0.7 ps, and a further edit was not run.
- A mutant of the crossing survives the benches: the acknowledge set at the first edge of a core reset, which the register side sees only together with the core's stop. No zero-delay simulation can show it, and no proof was run (``tests/mutants/README.rst``).
- Verilator only warns on the elaboration checks of the stage counts, so the sign-off bench would not stop on a mismatch. Synthesis and the simulator of the unit tests do stop.
- ``make signoff`` was not run from a clean checkout for this release, and CI was not timed again.
