so1: first whole sign-off run, and RTL freeze
=============================================

The first whole run of the sign-off command took the routed layout of run r04-E (RTL and scripts of commit 3a0110c) through every check in modes func and shift at SS, TT and FF, with ``-j 4``, in 60 minutes. Its figures are in ``runs/signoff.csv`` (written with ``--record``). It ended in SIGNOFF FAIL with 23 checks passed and five failed:

.. code-block:: text

   FAIL  ir           drop/VDD: 15.694 % (at most 2.5), 110 mV at u_degree_counters.u_count_a6.u_macro
   FAIL  drc          rule/M4.S.2: 108 of 'Min. horizontal spacing between M4 : 40nm' at (87.57, 84.11) ...
   FAIL  slack        removal/shift/SS: -0.077223 ns, core_rst_n to u_reset_sync.sync_stage[0]
                      hold/shift/FF: -0.067263 ns, u_status_crossing.request to u_request_sync.sync_stage[0]
                      output_hold/shift/FF: -0.03767 ns, u_register_file.ahb_hrdata[15] to ahb_hrdata[15]
   FAIL  clocks       slew/func/TT: 94.111 ps (at most 60), 62 of 27324 pins over
   FAIL  electrical   slew/func/SS: 6 pins over; worst ...g_slot[4].g_row[1].records_q[41]/CLK 0.09642 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +0.03 / +59.2 / +71.4 ps
   * - hold slack, func, SS / TT / FF
     - +31.6 / +18.7 / +10.0 ps
   * - hold slack, shift, worst
     - -77.2 ps (removal at SS)
   * - placed cells (no fill, decap or tap)
     - 108,539
   * - synthesized cells
     - 69,749
   * - utilization
     - 70.7%
   * - power, workload at 740.7 ps, typical corner
     - 279.1 mW
   * - static IR drop
     - 15.7% (110 mV)
   * - wire length
     - 779,746 um, none on M8 or M9

Causes, as far as the reports show them:

- Mode func meets setup and hold at every corner. The flow's own figure of -19.4 ps on ``s_axis_tlast`` to ``s_axis_tready`` (r04-E) probably comes from its loading both corners in one session under the slow corner's derates, which the sign-off run does not do.
- Mode shift times the core_clk and hclk trees as one scan clock, so the crossings, which have no hold check in mode func, need hold there. The flow repairs hold in mode func only. ``core_rst_n`` has the 3.0 ns shift budget against a 10 ns clock, which leaves the reset synchronizer's removal check 77 ps short.
- The IR drop peaks at a degree macro. The grid reaches the macros' M4 pins only through M5 straps and is fed over 13 M9 pin shapes a net. The next grid needs a denser macro grid and more M9 pins.
- The M4 spacing markers sit in the 0.216 um gap that r04-C opened between buffer macro pairs to clear the router's own M4 spacing.
- The clock slew misses sit on one clock-gate copy's leaf in the window store.

Every miss stands in ``signoff/pending``. Not run: the flow's transition and skew checks on this exact layout were run on r04-E's database before the run (``make checks``), not repeated after.

RTL freeze
----------

The RTL is frozen at commit 3a0110c. From here on every RTL change needs a reason from a report, a review or a failing test, and is recorded here. The outline that 58% starting utilization gives at this netlist is:

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 275.832
     - 173.340
     - 47,813
   * - core
     - 273.672
     - 171.180
     - 46,847

Coverage at freeze is 100% of lines and 100% of branches, and the mutant check catches 30 of 30 and 19 of 20 in control logic (run so1).
