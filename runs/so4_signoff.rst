so4: fourth whole sign-off run
==============================

The fourth whole run of the sign-off command took the routed layout of run r10 (RTL of commit 3a0110c, flow of commit 7e45401, ``runs/r10_grid_clock_layers_margin.rst``) through every check with ``-j 4`` and ``--record``, under the locked limits as they now stand. It ended in SIGNOFF OPEN with 28 checks passed and one open, the ``tool:`` item:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN forestay_rbp (not signed off): 28 passed; open: drc

All 102 M4.S.2 markers lie between a signal pin of the tile buffer macro's abstract and that macro's own M4 rail (``make check-macro-pin-spacing`` on this run's markers). A second layout built from a clean checkout of commit f67f831 with an empty build folder came out with a final DEF byte for byte equal to this one; its sign-off run was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - so4 (r10)
     - so3 (r09)
     - so2 (r08)
   * - setup slack, func, SS / TT / FF
     - +10.0 / +75.7 / +83.9 ps
     - +2.5 / +76.8 / +84.8 ps
     - +10.3 / +75.8 / +83.9 ps
   * - hold slack, func, SS / TT / FF
     - +29.3 / +17.9 / +8.4 ps
     - +29.6 / +17.0 / +8.7 ps
     - +30.9 / +18.2 / +8.6 ps
   * - clock slew at the registers, TT
     - 42.5 ps, none over 50 ps
     - 41.7 ps
     - 63.5 ps
   * - static IR drop, VDD / VSS
     - 2.16% / 2.23% (15.6 mV)
     - 2.79% / 2.55%
     - 2.11%
   * - drc markers judged
     - 102 (all M4.S.2, ``tool:``)
     - 102
     - 125
   * - placed cells
     - 106,257
     - 107,215
     - 106,368
   * - wire length
     - 781,582 um
     - 768,895 um
     - 768,031 um
   * - power at the workload, TT
     - 280.2 mW
     - 280.4 mW
     - 279.1 mW

Setup at SS is 0.3 ps and hold at FF 0.2 ps short of so2's margins (+10.3 and +8.6 ps). The worst setup paths are the ``m_axis_tready`` input into the formatter's data registers, as in so3.

The project's own checks on the same layout all pass: scan shift (16 chains of 1,706 to 1,707 flops), four-state reset, 106,257 placed cells, die 1.601:1, SLVT 13.0%, 1,114 trunk nets on M6 and M7, transition 63.3 ps on data and 46.6 ps on clock-network pins at SS, clock skew at every corner (core_clk 42.7 ps at SS), the M4 stand-in, the timing models against the flat block (at most 0.7 ps optimistic and 5.0 ps pessimistic) and the abstract against the DEF.
