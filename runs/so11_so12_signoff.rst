so11 and so12: both grades on layout b11
========================================

We ran the whole sign-off of each configuration on the final DEF of layout b11 (sha256 f2995459d8da, flow of commit a7ec3a2, RTL of commit fd95265), one after the other, in the working build, each with ``-j 8`` and ``--record``: so11 with ``signoff/forestay_rbp_1450.toml`` (``core_clk`` at 689.6 ps) and so12 with ``signoff/forestay_rbp.toml`` (740.7 ps). Neither was run from a clean checkout.

so11, 1450 MHz
--------------

so11 took 37 min 48 s and ended in SIGNOFF FAIL with 27 checks passed, failed on drc and goals, with frozen, antenna, levels, faults and record not applicable. Two of its failures are the project's own faults, mended after the run:

- ``signoff/pending`` was rewritten for the new base while so11 ran, and the run had read the list of release 1.2, which named the ``tool:`` item of the old configurations only. So the 86 M4.S.2 markers, all of them between a signal pin and its own M4 rail inside the tile buffer macro's abstract (``make check-macro-pin-spacing`` on so11's marker list), counted as a failure.
- The configurations gave the power budget a second formula under the name of the goal's figure, which is an error (``standard_cell_power_mw is already a figure``). The budget's goal now reads the figure of the goal above it.

The goals on placed cells, cell area and power failed as ``signoff/pending`` now lists them. A follow-up run of the failing groups with the mended list and configurations, ``signoff run signoff/forestay_rbp_1450.toml --only placement,power,bench,drc,goals -j 4`` on the same layout, ended in SIGNOFF PARTIAL with drc and goals open on the listed items alone (the 86 M4.S.2 markers, and the goals on 97,623 cells, 17,530 um2 and 68.993 mW) and the budgets of the grade met. The whole run of the 1450 MHz configuration with the mended list was not repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - so11
   * - Setup at SS, mode func
     - +3.3 ps, ``s_axis_tlast`` to ``s_axis_tready`` (input buffer 18.8 ps, gate 14.1 ps, output buffer 20.9 ps)
   * - Next setup path at SS
     - +9.9 ps, ``u_ingest.row_first`` to the input buffer's entries
   * - Hold at FF
     - +6.3 ps
   * - Mode shift
     - setup +3.63 ns at SS, hold +6.3 ps at FF
   * - Clock arrival of core_clk at the registers, SS, TT, FF
     - 263.3, 199.4, 167.5 ps
   * - Clock slew at the registers, TT
     - 33.5 ps
   * - Static IR drop
     - 2.13% (14.9 mV)
   * - Power at the workload, TT
     - 297.3 mW, 228.3 mW of it in the macros' views
   * - Standard-cell power
     - 68.99 mW (clock 15.88, sequential 30.66, combinational 22.45)
   * - Placed cells, cell area
     - 97,623, 17,529.6 um2
   * - Bench
     - 12 of 12 runs, 256 cycles a tile, latency 24
   * - Coverage, mutants
     - 100% lines and branches; 100% and 95% (19 of 20)

Lines of the run::

    PASS  slack        45 of 45 items passed, 675 s
    FAIL  drc          3 of 4 items passed, 1824 s
            fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (33.79, 75.37) in forestay_rbp ...
    FAIL  goals        5 of 9 items passed, 0 s
            fail placed_cells: 97623 (at most 92000)
            fail cell_area_um2: 17530 (at most 16200)
            fail standard_cell_power_mw: 68.993 (at most 68.7)
            error standard_cell_power_mw: standard_cell_power_mw is already a figure; give the formula another name
    SIGNOFF FAIL forestay_rbp_1450 (not signed off): 27 passed; failed: drc, goals; not applicable: frozen, antenna, levels, faults, record

so12, 1.35 GHz
--------------

so12 took 41 min 59 s and ended in SIGNOFF OPEN (27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record). It read the mended pending list and configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - so12
   * - Setup at SS, mode func
     - +54.4 ps, s_axis_tlast to s_axis_tready
   * - Hold at FF
     - +6.3 ps
   * - Static IR drop
     - 1.98% (13.9 mV)
   * - Power at the workload, TT
     - 277.0 mW, 212.6 mW of it in the macros' views
   * - Standard-cell power
     - 64.39 mW (clock 14.82, sequential 28.60, combinational 20.97)
   * - Bench
     - 256 cycles a tile, latency 24
   * - DRC
     - 86 M4.S.2 markers

Last line of the run::

    SIGNOFF OPEN forestay_rbp (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record

Project checks on b11
---------------------

``make checks``, ``make views-checks``, ``make reset-bound`` and ``make equiv`` ran on b11 beside so11. Every check passed but two: the macro spacing stand-in, which first ran before so11 had written its marker list and passed when run again on it (86 markers, every one a pin-rail pair of the macro's abstract), and the drop-in check, which fails on 1,291 moved signal pin shapes and is listed in ``signoff/pending``. The reset bound read +86.5 ps at 689.6 ps and +137.6 ps at 740.7 ps, both on the path to ``s_axis_tready``. Equivalence of the final netlist with the RTL passed.
