so5: sign-off from a clean checkout
===================================

We ran ``make signoff THREADS=8`` in a fresh clone of commit e8cd8af, beside the locked limits, with an empty build folder. The one command rebuilt the automotive kit, synthesis, every layout stage, the GDS and the hand-off views. It then ran the whole sign-off with ``-j 4``, the project's own checks, the view checks and the equivalence check. It took 1 h 34 min of wall clock, at a peak of 12.8 GB, and ended with exit code 0.

The layout came out as run r10. The final DEF has the same sha256 as r10's (0233654e3494...), so the sign-off compares the same layout as so4 (``runs/so4_signoff.rst``).

.. code-block:: text

   kit: done in 16 s            cts: done in 348 s
   synth: done in 7 s           global_route: done in 288 s
   place: done in 24 s          detail_route: done in 264 s
   gds: done in 54 s            views_SS/TT/FF/abstract: 22 to 27 s each

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  slack        45 of 45 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1550 s
   PASS  clocks       13 of 13 items passed, 2716 s
   OPEN  drc          3 of 4 items passed, 3046 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 3146 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN forestay_rbp (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, levels, faults

The ``tool:`` item was tried again on this run and gave the same 102 markers as so3 and so4. The stand-in ``make check-macro-pin-spacing`` places all 102 between a signal pin of the tile buffer macro's abstract and the same macro's own M4 rail, and finds none of the layout's own.

The record check held 17 figures of so5 to ``runs/signoff.csv`` (so4) within its tolerance of 2%, or 2% of the period for a slack, and all passed. Of the 91 figures in report.json, only the RTL simulation time differs from so4 (2.06 s against 2.43 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - so5
     - so4
   * - setup slack, func, SS / TT / FF
     - +10.0 / +75.7 / +83.9 ps
     - the same
   * - hold slack, func, SS / TT / FF
     - +29.3 / +17.9 / +8.4 ps
     - the same
   * - clock slew at the registers, TT
     - 42.5 ps
     - the same
   * - static IR drop, VDD / VSS
     - 2.16% / 2.23% (15.6 mV)
     - the same
   * - drc markers judged
     - 102 (all M4.S.2, ``tool:``)
     - the same
   * - placed cells, wire length
     - 106,257, 781,582 um
     - the same
   * - power at the workload, TT
     - 280.2 mW
     - the same
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - the same

Every check of the project's own in the same command passed: scan shift (16 chains of 1,706 to 1,707 flops, 10 lockup latches), four-state reset on the RTL and the netlist, 106,257 placed cells, die 1.6013:1 at 58.0% at the floorplan, SLVT 13.0%, 1,114 trunk nets on M6 and M7, transition 63.3 ps on data and 46.6 ps on clock-network pins at SS, core_clk skew 42.7 / 34.2 / 30.9 ps at SS / TT / FF, and the M4 stand-in. The timing models came within 2 ps optimistic and 8 ps pessimistic of the flat block at every corner (worst 0.70 ps optimistic, 5.01 ps pessimistic). The abstract matched the DEF with no pin, strap or blockage off. The equivalence check proved the final netlist equal to the RTL in 12 s.

The hand-over reports in ``doc/reports`` are written from this run.
