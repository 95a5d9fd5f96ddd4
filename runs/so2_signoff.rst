so2: second whole sign-off run
==============================

The second whole run of the sign-off command took the routed layout of run r08 (RTL of commit 3a0110c, unchanged since the freeze; flow of commit 67f3ba5) through every check in modes func and shift at SS, TT and FF, with ``-j 4``, in 57 minutes. Its figures are in ``runs/signoff.csv`` (written with ``--record``). It ended in SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row forestay_rbp:electrical:slew/*: remove the row
   PASS  slack        45 of 45 items passed
   OPEN  clocks       11 of 13 items passed
           fail slew/func/TT: 63.455 ps (at most 60), u_ingest.row_records[129]$_DFFE_PP_/CLK; 2 of 27322 pins over
   FAIL  drc          3 of 5 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (240.92, 151.33)
           fail rule/M4.S.2: 124 of 'Min. horizontal spacing between M4 : 40nm' at (87.57, 84.11) ... [open: tool: ...]
   SIGNOFF FAIL forestay_rbp (not signed off): 25 passed; failed: drc, electrical; open: clocks

The electrical item that failed is the pending row of so1, which the run found met; the row is gone. With the pending list as it now stands, every remaining miss is listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - so2
     - so1
   * - setup slack, func, SS / TT / FF
     - +10.3 / +75.8 / +83.9 ps
     - +0.03 / +59.2 / +71.4 ps
   * - hold slack, func, SS / TT / FF
     - +30.9 / +18.2 / +8.6 ps
     - +31.6 / +18.7 / +10.0 ps
   * - slack, shift, worst
     - met (hold +8.6 ps at FF)
     - hold -67 ps, removal -77 ps
   * - static IR drop
     - 2.11% (14.8 mV)
     - 15.7% (110 mV)
   * - clock slew at TT
     - 63.5 ps, 2 pins over 60 ps
     - 94.1 ps, 62 pins over
   * - data slew
     - met at every corner
     - 96.4 ps on 6 clock pins
   * - drc markers judged
     - 125 (124 M4.S.2, 1 V0.M1.AUX.3)
     - 108 (M4.S.2)
   * - placed cells (no fill, decap or tap)
     - 106,368
     - 108,539
   * - power, workload, typical corner
     - 279.1 mW
     - 279.1 mW
   * - wire length
     - 768,031 um
     - 779,746 um

Open items:

- **M4.S.2** (``tool:``): every marker lies between a signal pin of ``fakeram_256x128`` and that macro's own M4 rail in the kit's abstract. ``make check-macro-pin-spacing`` read this run's 124 markers and explained all of them.
- **V0.M1.AUX.3**: one marker inside cell ``remap137125`` (AO22x1, SLVT, flipped), where a horizontal M1 shape meets one of the cell's V0 cuts. It was read from the sign-off window only and not yet traced to the router's pin access or the cell.
- **Clock slew**: two register clock pins at 63.5 ps at TT against the kit's 60 ps, on one ingest leaf.

Not run on this layout: no ECO. The project's own checks were run on the same layout (``make checks`` targets, log in ``build/checks``): scan shift through all 16 chains, four-state reset on the RTL and the synthesized netlist (once its RTL run had a model of the kit OAI21, commit of this record), 106,368 placed cells, outline, SLVT 11.1%, 837 trunk nets on M6 and M7, transition (data 64.2 ps, clock 42.8 ps at SS on the project's own extraction), clock skew at every corner, and the M4 stand-in; all passed.
