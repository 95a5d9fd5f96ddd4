so7: whole sign-off of layout r12
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 12449d3 with an empty build folder. The flow rebuilt layout r12 with the same final DEF as the working build (sha256 9b9df02be341...), and the sign-off run took about 55 minutes after it.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2068 s
           fail drop/VSS: 2.7627 % (at most 2.5), 19.3 mV at clkbuf_macro_9 (54.486, 170.1)
   OPEN  drc          3 of 4 items passed, 3144 s
           fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   OPEN  goals        3 of 6 items passed, 0 s
           fail placed_cells: 96250 (at most 92000) [open: ...]
           fail cell_area_um2: 17676 (at most 16200) [open: ...]
           fail standard_cell_power_mw: 67.501 (at most 64) [open: ...]
   SIGNOFF FAIL forestay_rbp (not signed off): 26 passed; failed: ir; open: drc, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - so5 (r10)
     - so7 (r12)
   * - Placed cells
     - 106,257
     - 96,250
   * - Cell area
     - 17,966.6 um2
     - 17,676.0 um2
   * - Standard-cell power at TT (clock, sequential, combinational)
     - 67.6 mW (17.8, 28.6, 21.2)
     - 67.5 mW (16.1, 31.7, 19.8)
   * - Setup at SS, hold at FF, mode func
     - +10.0 ps, +8.4 ps
     - +11.0 ps, +6.7 ps
   * - Clock slew at the registers, TT
     - 42.5 ps
     - 47.6 ps
   * - Static drop, worst rail
     - 2.23% (VSS)
     - 2.76% (VSS), over the 2.5% limit
   * - Clock-network pins over 50 ps at SS (own transition check)
     - 0, worst 46.6 ps
     - 16, worst 62.7 ps
   * - Wire length
     - 781,582 um
     - 770,498 um

The bench, coverage, mutants (30 of 30, 19 of 20), equivalence, timing at every corner and mode, LVS, routing and electrical checks pass. The project's transition check fails on the clock network at SS, as the table shows, and passes on data pins (67.0 ps). Its other checks pass, as do the view checks (model timing within its 2 ps optimistic and 8 ps pessimistic tolerance, and every abstract pin check, with no pin past the die) and the equivalence of the final netlist with the RTL. ``make signoff`` took 1 h 40 min and exited 2, on the failed sign-off run and the failed transition check.

Layout r12 is therefore not a release. Two of its changes cost what release 1.0 had met. The static drop on VSS rose from 15.6 mV to 19.3 mV at the SRAM clock buffer beside a degree macro on the north edge, and the clock network at SS is slower where leaves hang on upsized flops and where routes detour in the pin channels. Sequential power rose by 3.1 mW with the larger scan flops, and this ate what the fewer buffers saved in clock and logic power. Neither cause was traced further in this run, and no fix has been tried yet.

Not run: the release run, the hand-over reports and the size estimate with the new flow. The record that ``--record`` wrote in the clone was not committed, since the run failed.
