Release 1.1
===========

Release 1.1 of Forestay-RBP is the hard macro of layout run r14, with its hand-off views, hand-over reports and integration notes. The RTL is that of commit 3a0110c, unchanged since release 1.0, and the layout flow that of commit ac86e85. Release 1.0 (layout r10) still rebuilds from its commit, 1d7bb06, and release 1.1 from commit 8b4a5ed, as the README gives.

Release 1.1 takes out of the layout cells and power that it added without need, inside the frozen outline and without touching the function. Against release 1.0 it holds 8,576 fewer placed cells, 494 um2 less cell area and 2.8 mW less standard-cell power at the workload, with the same die and the same RTL, and every target of release 1.0 still met. The three goals of this release (placed cells, cell area and standard-cell power) are not met, and stay open after three recorded kinds of attempt each.

The block is **not signed off**. The whole sign-off run so9 ends in SIGNOFF OPEN with 27 checks passed. The ``tool:`` item of release 1.0 stays open, and so do the three goals.

Sign-off run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Verdict
     - Record
   * - so9
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ac86e85 with an empty build folder: kit, synthesis, layout, GDS and views, the whole sign-off with ``-j 4``, the project's own checks, the view checks and equivalence. 1 h 52 min, exit 0
     - SIGNOFF OPEN, 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record
     - ``runs/so9_signoff.rst``
   * - so8
     - The same on layout r13, in a fresh clone of 55aa553. 1 h 38 min
     - SIGNOFF OPEN, 27 passed, open: drc (the ``tool:`` item) and goals; setup +4.2 ps at SS, short of this release's +8.0 ps. Not released
     - ``runs/so8_signoff.rst``

The clone rebuilt layout r14 with the same final DEF as the working build, byte for byte (sha256 35d1f22895a7...). The release run (``signoff run --release``) was not made for 1.1: it fails while an item is open, as so6 showed for release 1.0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.0 (so5)
     - Release 1.1 (so9)
   * - Setup at SS, mode func
     - slack at least 0; this release keeps +8.0 ps
     - +10.0 ps
     - +19.4 ps
   * - Hold at FF, both modes
     - slack at least 0; this release keeps +6.0 ps
     - +8.4 ps
     - +7.2 ps
   * - hclk and mode shift
     - slack at least 0
     - met at every corner
     - met at every corner
   * - Throughput, back-to-back full tiles
     - 256 cycles a tile
     - 256
     - 256
   * - Latency, last input beat to first output beat
     - 48 cycles
     - 24 (workload), 46 worst over mixed tiles
     - 24 (workload), 46 worst over mixed tiles
   * - Data transition at SS (own check)
     - 90 ps
     - 63.3 ps
     - 66.4 ps
   * - Clock transition
     - 50 ps
     - 42.5 ps at the registers at TT, 46.6 ps on every clock-network pin at SS (own check)
     - 28.5 ps at the registers at TT, 49.1 ps on every clock-network pin at SS (own check)
   * - Clock trunk nets on M6 and M7 (own check)
     - every trunk net
     - 1,114 of 1,114
     - 908 of 908
   * - SLVT share (own check)
     - at most 32% of instances
     - 13.0%
     - 14.7%
   * - Static IR drop
     - 2.5% per rail
     - 2.23% (VSS, 15.6 mV)
     - 1.91% (13.4 mV)
   * - DRC
     - no marker
     - 102 M4.S.2 in the macro abstract (``tool:``)
     - 118 M4.S.2 in the macro abstract (``tool:``)
   * - Routing, LVS, equivalence
     - no violation, equivalent
     - pass
     - pass
   * - Scan (own check)
     - 16 balanced chains
     - 16 chains of 1,706 to 1,707 flops
     - 16 chains of 1,706 to 1,707 flops
   * - Coverage, mutants
     - 90% lines and branches; 26 of 30, 14 of 20
     - 100%, 100%; 30 of 30, 19 of 20
     - 100%, 100%; 30 of 30, 19 of 20
   * - Placed cells
     - goal at most 92,000
     - 106,257
     - 97,681 (goal open)
   * - Cell area
     - goal at most 16,200 um2
     - 17,966.6 um2
     - 17,472.4 um2 (goal open)
   * - Standard-cell power at TT: clock, sequential, combinational
     - goal at most 64 mW
     - 67.6 mW: 17.8, 28.6, 21.2
     - 64.77 mW: 15.62, 29.16, 20.00 (goal open)
   * - Power at the workload, macros included
     - 
     - 280.2 mW
     - 277.3 mW
   * - Densest 30 um placement region (floorplan check)
     - 58% in the check, about 55% in the plan
     - 60%
     - 59% (open)
   * - Wire length
     - 
     - 781,582 um
     - 762,858 um

What changed
------------

In the layout flow only. The RTL, the constraints, the floorplan outline, the macro places and the pins are those of release 1.0, except that the three hand-placed pins now end on the die edge.

- Commit c7f2551 (run r12, ``runs/r12_area_recovery.rst``): scan flops may be sized in the layout; the drivers of nets over the slew limit go up one drive before electrical repair; hold repair uses the kit's hold buffers at an 8 ps margin; one clock gate copy for every 64 registers in place of 32; power recovery after the repairs.
- Commit 55aa553 (run r13, ``runs/r13_drop_clock_power.rst``): the core grid's M5 pairs stand at a fifth of the degree pairs' period, one in the middle of every degree pin channel, which took the static drop from 2.76% to under 2%; every clock net with a pin over 45 ps at SS on the global routes gets a stronger tree buffer or a copy of it, ahead of the repairs, which took the clock network at SS from 16 pins over 50 ps to none; SDFHx4 is barred, which took 2.5 mW of sequential power out.
- Commit ac86e85 (run r14, ``runs/r14_surplus_hold.rst``): hold buffers on paths within 10 ps of the setup margin at SS go at global route, where every path through them keeps the hold margin and 4 ps more at FF. Layout r13 had read setup +4.2 ps at SS in so8 through two such buffers.
- Commits 12449d3, 55aa553 and ac86e85: the views of each new layout.

Layout r12 (sign-off run so7, ``runs/so7_signoff.rst``) was not released: it failed on static drop and on the clock network at SS. Layout r13 mended both, but so8 read setup +4.2 ps at SS, short of the +8.0 ps that this release keeps, and r14 mended that.

Open
----

Each item is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Reason
   * - drc ``rule/M4.S.2``
     - 118 markers (so9)
     - ``tool:``, unchanged since release 1.0. The deck measures 24 nm between a signal pin of fakeram_256x128 and the same macro's own M4 rail, both in the kit's abstract of a black-box macro. ``make check-macro-pin-spacing`` stands in for it.
   * - Placed cells, goal at most 92,000
     - 97,681 (so9); 97,699 in r13 (so8), 96,250 in r12 (so7), 106,257 in release 1.0
     - Three kinds of attempt in r12: sizing in place of buffers, less hold padding, and structure (port buffers, scan enable tree, clock gate copies). Barring SDFHx4 in r13 cost some 1,450 cells. What is left is electrical repair of long and wide nets, about 10,000 buffers, and some 5,900 hold buffers at the 8 ps margin.
   * - Cell area, goal at most 16,200 um2
     - 17,472.4 um2 (so9)
     - The same attempts. The 27,312 scan flops alone take about 10,000 um2. The goal would need the window store's read structure or depth to change, an architecture change that was not made.
   * - Standard-cell power, goal at most 64 mW
     - 64.77 mW (so9: clock 15.62, sequential 29.16, combinational 20.00)
     - Three attempts: fewer buffers (r12), SDFHx4 barred (r13) and a clock tree in LVT (r13-F, -41.9 ps of setup at global route, not kept). The clock pins and internal power of the 27,312 scan flops take about 29 mW.
   * - Densest placement region
     - 59% against 58% in the check and about 55% in the plan (r13; r14 has the same placement)
     - Four attempts are recorded. The frozen outline limits it, since the band between the two macro rows holds the window store and the sorter.
   * - Flow figures before routing: setup after placement and after the tree, congestion at global route
     - -24.0 ps, -39.8 ps and 2 places (r14)
     - Figures of the flow alone: repair at global route and after detailed route closes setup (+4.0 ps in the flow's terms), and detailed routing ends with no violation.

Views
-----

The views are rebuilt by ``make`` from the committed files, in ``build/flow/views``. The abstract and the three timing models of r14 are also kept in the repository, under ``views/release-1.1`` since release 1.2, and ``make signoff-1.1`` compares them. The sign-off's ``rebuilt`` check compares them with the views that it has just built. Each timing model is written in a session of its own, with only its corner loaded.

The view checks passed on r14 in so9: ``make check-model-timing`` read every model within -5.22 ps (pessimistic) and +0.75 ps (optimistic) of the flat block, in 63 comparisons over the three corners, against -8 and +2 ps, and ``make check-lef-pins`` found the abstract's size, pins, straps and blockages equal to the DEF, with no pin past the die. The ``rebuilt`` check of so9 passed.

The integration notes give the pin map, budgets, insertion delays, resets, test mode, supply and placement of the four copies, for r14. The hand-over reports of so9 are in ``doc/reports``.

Commits
-------

- 3a0110c: RTL, unchanged since release 1.0.
- 1d7bb06: release 1.0.
- c7f2551: layout flow of run r12.
- 55aa553: layout flow of run r13 and its views; the commit that so8 was run on.
- ac86e85: layout flow of run r14 and its views; the commit that so9 was run on.
- 8b4a5ed: release 1.1, with these notes and the README of release 1.1.
- The commits after ac86e85 hold documents and run records only: these notes, the records of so8 and so9, the hand-over reports, the integration notes and the README of release 1.1.
