so13 to so16: both grades on layout b13
=======================================

Layout b13 is layout b11 with the ECO of ``runs/b12_port_eco.rst`` (flow of commit e266e5b, RTL of commit fd95265). Its final DEF has sha256 1b6aa6953ed4.

so13 and so14: ``make signoff`` from a clean checkout
----------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit e266e5b under ``/var/cache``, with ``build`` linked to an empty folder. It ran every step and took 2 h 44 min 10 s, from 05:56 to 08:40:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - The automotive set-up, synthesis and every layout stage through fill, GDS and views
     - 30 min 56 s
     - Final DEF 1b6aa6953ed4 and views equal byte for byte to those of the working build
   * - so13, ``signoff/forestay_rbp_1450.toml``, ``-j 4``
     - 54 min 41 s
     - SIGNOFF FAIL, 25 passed; failed: rebuilt; open: drc, goals; not applicable: lock, frozen, antenna, levels, faults, record
   * - so14, ``signoff/forestay_rbp.toml``, ``-j 4``
     - 52 min 30 s
     - SIGNOFF FAIL, 25 passed; failed: rebuilt; open: drc, goals; not applicable: lock, frozen, antenna, levels, faults, record
   * - ``make checks``, ``views-checks``, ``equiv``, ``reset-bound``
     - 25 min 45 s
     - Every check passed but the drop-in check, which failed as ``signoff/pending`` lists it (1,291 signal pin shapes moved)

CI ran beside so13 and so14 on the same machine (design review, V9). The make target exited 2, because both sign-off runs failed:

- ``rebuilt`` compares the committed views with those just built. At e266e5b the committed views were still b11's; b13's, equal to the ones this run built, were committed next (5d19f0f).
- ``lock`` found no locked files beside the clone, which lay outside the project's folder, and was not applicable.

Every other figure of so13 and so14 equals that of so15 and so16 below.

The project's checks on b13 in this run: 16 scan chains of 1,713 to 1,714 flops shift through, the four-state reset simulation passes on the RTL and the synthesized netlist, 97,623 placed cells, outline 1.6013:1, SLVT 18.7%, all 922 clock trunk nets on M6 and M7, data transition 66.7 ps and clock transition 49.8 ps at SS, ``core_clk`` skew 42.0 ps at SS, the timing models within their bounds of the flat block at every corner, the abstract's pins as in the DEF, equivalence of the final netlist with the RTL, and the 86 M4.S.2 markers all pin-rail pairs inside ``fakeram_256x128``. The reset bound reads +87.5 ps at 689.6 ps and +138.6 ps at 740.7 ps, both at ``s_axis_tready``, and +115.1 and +166.2 ps at the worst register.

so15 and so16: the release's record
-----------------------------------

We ran the whole sign-off of each configuration on the same final DEF in the working build, one after the other, each with ``-j 8`` and ``--record``, after the views of b13 were committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - so15, 1450 MHz
     - so16, 1.35 GHz
   * - Verdict
     - SIGNOFF OPEN, 27 passed; open: drc, goals
     - SIGNOFF OPEN, 27 passed; open: drc, goals
   * - Time
     - 35 min 47 s
     - 34 min 18 s
   * - Setup at SS, mode func
     - +5.3 ps, ``s_axis_tlast`` to ``s_axis_tready``
     - +56.4 ps, the same path
   * - Next setup path at SS
     - +9.9 ps, ``u_ingest.row_first`` to the input buffer's entries
     - the same layout
   * - Hold at FF
     - +6.3 ps
     - +6.3 ps
   * - Clock arrival of core_clk at the registers, SS, TT, FF
     - 263.3, 199.4, 167.5 ps
     - 263.3, 199.4, 167.5 ps
   * - Clock slew at the registers, TT
     - 33.5 ps
     - 33.5 ps
   * - Static IR drop, VDD and VSS
     - 1.97% and 2.13% (14.9 mV)
     - 1.84% and 1.98% (13.9 mV)
   * - Power at the workload, TT
     - 297.3 mW, 228.3 mW of it in the macros' views
     - 277.0 mW, 212.6 mW of it in the macros' views
   * - Standard-cell power
     - 68.99 mW (clock 15.88, sequential 30.66, combinational 22.45)
     - 64.39 mW (clock 14.82, sequential 28.60, combinational 20.97)
   * - Placed cells, cell area
     - 97,623, 17,529.5 um2
     - 97,623, 17,529.5 um2
   * - DRC
     - 86 M4.S.2 inside the macro abstract (``tool:``)
     - the same
   * - Bench
     - 12 of 12 runs, 256 cycles a tile, latency 24
     - the same
   * - Coverage, mutants
     - 100% lines and branches; 100% and 95% (19 of 20)
     - the same

Both ended in SIGNOFF OPEN, with frozen, antenna, levels, faults and record not applicable, and with lock and rebuilt passing. For most of so16, a rerun of the flow's stages from the floorplan to detailed routing at ``THREADS=4`` shared the machine: ``make eco-bad THREADS=4`` found the stamps of the 8-thread runs and ran the stages again into the working build. Its routed database equalled the 8-thread one byte for byte, and so16 read the final DEF, which it did not touch.

Lines of so15::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        45 of 45 items passed, 662 s
    OPEN  drc          3 of 4 items passed, 1645 s
            fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (33.79, 75.37) in forestay_rbp, (33.81, 75.37) in forestay_rbp, (33.79, 76.52) in ...
    OPEN  goals        6 of 9 items passed, 0 s
            fail placed_cells: 97623 (at most 92000) [open: listed]
            fail cell_area_um2: 17530 (at most 16200) [open: listed]
            fail standard_cell_power_mw: 68.993 (at most 68.7) [open: listed]
    SIGNOFF OPEN forestay_rbp_1450 (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record
