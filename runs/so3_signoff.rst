so3: third whole sign-off run
=============================

The third whole run of the sign-off command took the routed layout of run r09 (RTL of commit 3a0110c, flow of commit 6d0d48c, ``runs/r09_outline_channels_clock_leaves.rst``) through every check with ``-j 4`` and ``--record``, in 59 minutes, under the locked limits as they now stand (50 ps of clock slew at the registers' clock pins at TT, and a die of at most 47,813 um2). It ended in SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.7851 % (at most 2.5), 19.5 mV at clkbuf_9_4__f_core_clk (35.478, 41.31)
           fail drop/VSS: 2.5481 % (at most 2.5), 17.8 mV at load_slew166338 (98.01, 9.72)
   FAIL  clocks       13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row forestay_rbp:clocks:slew/*: remove the row
   FAIL  drc          3 of 5 items passed
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row forestay_rbp:drc:rule/V0.M1.AUX.3: remove the row
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (83.47, 56.94) ... [open: tool: ...]
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL forestay_rbp (not signed off): 26 passed; failed: ir, drc, clocks

Two of the three failures are pending rows that the run found met: no register clock pin is over 50 ps at TT (worst 41.7 ps), and the V0.M1.AUX.3 marker is gone with no new marker of any rule. Both rows have been removed. All 102 M4.S.2 markers lie between a signal pin of the tile buffer macro's abstract and that macro's own M4 rail (``make check-macro-pin-spacing`` on this run's markers).

The static drop is new. It peaks in the pin channels between the tile buffer macros, now 16 um wide, where the rails ran up to 11 um to the one M5 strap of the channel: along the row of the worst pin the rail voltage rises from 680.5 mV beside the macro to 690.8 mV under the strap. Run r10 puts M5 at half the pitch of the straps above it.

.. list-table::
   :header-rows: 1

   * - Figure
     - so3 (r09)
     - so2 (r08)
   * - setup slack, func, SS / TT / FF
     - +2.5 / +76.8 / +84.8 ps
     - +10.3 / +75.8 / +83.9 ps
   * - hold slack, func, SS / TT / FF
     - +29.6 / +17.0 / +8.7 ps
     - +30.9 / +18.2 / +8.6 ps
   * - slack, mode shift
     - met (hold +8.7 ps at FF)
     - met (hold +8.6 ps at FF)
   * - clock slew at the registers, TT
     - 41.7 ps, none over 50 ps
     - 63.5 ps, 7 pins over 50 ps
   * - static IR drop, VDD / VSS
     - 2.79% / 2.55%
     - 2.11% (worst rail)
   * - drc markers judged
     - 102 (all M4.S.2)
     - 125 (124 M4.S.2, 1 V0.M1.AUX.3)
   * - die
     - 275.832 x 172.260 um, 47,515 um2
     - 275.832 x 173.340 um, 47,813 um2
   * - placed cells (no fill, decap or tap)
     - 107,215
     - 106,368
   * - power at the workload, TT
     - 280.4 mW
     - 279.1 mW

Setup at SS lost 7.8 ps against so2. The worst paths run from the ``m_axis_tready`` input into the formatter's data registers (+2.5 ps) and from ``s_axis_tlast`` to the ingest's ready flop (+5.3 ps). The flow's repair had stopped at -0.3 ps in its own terms, so run r10 repairs with a setup margin of 10 ps.
