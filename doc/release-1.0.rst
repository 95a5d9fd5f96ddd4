Release 1.0
===========

Release 1.0 of Forestay-RBP is the hard macro of layout run r10, with its hand-off views, hand-over reports and integration notes. The RTL is that of commit 3a0110c and the layout flow that of commit 7e45401. Neither has changed since. The sign-off runs below were made on a fresh clone of commit e8cd8af, and the commits after it change only documents, run records and the wording of the reason in one pending row.

The block is **not signed off**. The whole sign-off ends in SIGNOFF OPEN, with one item open whose reason starts with ``tool:``, so the release run fails, as it must while that item stands. Every other check of the sign-off passes, except four that have nothing to judge here (frozen, antenna, levels and faults), and the project's own checks pass. One target of the plan, the densest placement region, is missed and stays open after three attempts.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Verdict
     - Record
   * - so5
     - ``make signoff THREADS=8`` in a fresh clone of e8cd8af with an empty build folder: kit, synthesis, layout, GDS and views, the whole sign-off with ``-j 4``, the project's own checks, the view checks and equivalence. 1 h 34 min
     - SIGNOFF OPEN, 29 passed, open: drc (the ``tool:`` item). Own, view and equivalence checks pass
     - ``runs/so5_signoff.rst``
   * - so6
     - ``signoff run signoff/forestay_rbp.toml --release -j 4`` in the same clone, on the layout that so5 built
     - SIGNOFF FAIL, exit code 1, 29 passed, failed: drc (the same ``tool:`` item). 50 min
     - ``runs/so6_release.rst``

The layout that so5 rebuilt has the same final DEF as r10, byte for byte (sha256 0233654e3494...), and its sign-off figures equal those of so4 (``runs/so4_signoff.rst``), which the record check confirmed within its tolerance.

At a release the pending list opens nothing, so the ``tool:`` item that so5 left open fails so6:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2881 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (33.79, 76.52) ... [open: tool: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL forestay_rbp (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, levels, faults

Every other check passed in so6, with the same figures as so5. Release 1.0 therefore goes out with the release run failed on this one item, and it can pass only once the sign-off command judges the macro's own abstract differently or the kit's abstract changes.

Closed
------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Run
   * - core_clk, mode func, SS with aging derates
     - 740.7 ps, slack at least 0
     - setup +10.0 ps at SS, hold +8.4 ps at FF
     - so5
   * - hclk, mode func
     - 2.5 ns
     - met, inside the func figures
     - so5
   * - Mode shift, scan_clk 10 ns
     - slack at least 0
     - setup +3,669 ps, hold +8.4 ps at FF
     - so5
   * - Throughput
     - 256 cycles a tile
     - 256
     - so5 bench, ``test=workload``
   * - Latency, last input beat to first output beat
     - 48 cycles
     - 24 (workload), 46 worst over mixed tiles
     - so5 bench, ``test=tiles``
   * - Data transition
     - 90 ps
     - 63.3 ps at SS
     - own check in so5
   * - Clock transition
     - 50 ps
     - 42.5 ps at the registers at TT, 46.6 ps on every clock-network pin at SS
     - so5, own check in so5
   * - Clock trunk on M6 and M7
     - every trunk net, pin access aside
     - 1,114 of 1,114
     - own check in so5
   * - SLVT share
     - at most 32% of instances
     - 13.0%
     - own check in so5
   * - Static IR drop
     - 2.5% per rail
     - 2.16% VDD, 2.23% VSS (15.6 mV)
     - so5
   * - Outline
     - 1.6:1, 58% at the floorplan, die at most 47,813 um2
     - 275.832 x 172.260 um, 1.601:1, 58.0%, 47,515 um2
     - so5, own check in so5
   * - Placed cells
     - about 82,000, at most 164,000
     - 106,257 (69,749 synthesized)
     - so5
   * - Scan
     - 16 balanced chains
     - 16 chains of 1,706 to 1,707 flops, shift simulation passes on the routed netlist
     - own check in so5
   * - Coverage, mutants
     - 90% lines and branches, 26 of 30, 14 of 20 control
     - 100% and 100%, 30 of 30, 19 of 20 control
     - so5
   * - Equivalence, final netlist against the RTL
     - equivalent
     - equivalent
     - so5 and ``make equiv`` in so5
   * - Routing and LVS
     - no violation
     - 0 router violations, LVS passes
     - so5

The power at the workload is 280.2 mW at TT, of which 212.6 mW is in the macros' Liberty views (so5). The surviving control mutant is proved equal to the design at every port under the minimum core reset (``make proof-mutant-106``, ``tests/mutants/README.rst``). The design review's findings and their tests and runs are in the design review.

Open
----

Each item is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Reason
   * - drc ``rule/M4.S.2``
     - 102 markers (so5)
     - ``tool:``. The deck measures 24 nm between a signal pin of fakeram_256x128 and the same macro's own M4 rail, both in the kit's abstract of a black-box macro, which no placement or routing can change. ``make check-macro-pin-spacing`` stands in for it. It places all 102 markers in such pin-rail pairs and finds none of the layout's own (so5), and it fails on a marker in the standard-cell rows.
   * - Densest placement region
     - 60% against 58% in the check and about 55% in the plan, mean 53% (r10)
     - Three attempts are recorded: density targets (r04-B, r04-E), a fence for the formatter (r07) and a new floorplan with wider pin channels (r09). The frozen outline limits it, since the band between the two macro rows holds the window store and the sorter.
   * - Congestion at global route, the flow's own figure
     - 4 places, one track over each (r10)
     - Detailed routing ends with no violation. The sign-off routing check passes.

Views
-----

The views are rebuilt by ``make`` from the committed files, in ``build/flow/views``. The abstract and the three timing models are also kept under ``views/``. The sign-off's ``rebuilt`` check compares them with the views that it has just built, and passed in so5.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Checked by
   * - abstract
     - ``forestay_rbp.lef`` (``views/``)
     - ``make check-lef-pins``: size, every pin, the supply straps and the blockages against the final DEF, with no metal uncovered. Passed in so5
   * - timing models at SS, TT and FF
     - ``forestay_rbp.SS.lib``, ``.TT.lib``, ``.FF.lib`` (``views/``)
     - ``make check-model-timing``: each model in a one-instance wrapper against the flat routed block, per port group and for the east and west clock-to-output. Passed in so5, at most 0.70 ps optimistic and 5.01 ps pessimistic, against a tolerance of 2 and 8 ps
   * - netlist with scan
     - ``forestay_rbp.v``
     - equivalence with the RTL (so5)
   * - parasitics, one a corner
     - ``forestay_rbp.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - written by the flow from the final layout, not checked apart
   * - constraints of each mode
     - ``forestay_rbp.func.sdc``, ``forestay_rbp.shift.sdc``
     - written by the timer from ``constraints/func.sdc`` and ``constraints/shift.sdc``, which the sign-off reads (so5). The written copies are not compared with them
   * - layout
     - ``forestay_rbp.def``, ``forestay_rbp.gds``
     - the whole sign-off (so5)
   * - scan chains
     - ``forestay_rbp.scan_chains.txt``
     - the scan shift simulation on the routed netlist (so5)

Each of the two view checks fails on its bad case, an edited setup arc and a moved pin (``make views-checks-bad`` on r10, after so5). The integration notes give the pin map, budgets, insertion delays, resets, test mode, supply and placement of the four copies. The hand-over reports of so5 are in ``doc/reports``.
