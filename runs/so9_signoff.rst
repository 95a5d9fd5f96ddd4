so9: whole sign-off of layout r14, release 1.1
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ac86e85 with an empty build folder. The flow rebuilt layout r14 with the same final DEF as the working build (sha256 35d1f22895a7...), and the sign-off run, the project's own checks, the view checks and equivalence followed on that layout. ``make signoff`` took 1 h 52 min (6,743 s) and exited 0.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3436 s
           fail rule/M4.S.2: 118 of 'Min. horizontal spacing between M4 : 40nm' at (33.79, 74.22) in forestay_rbp, (33.81, 74.22) in forestay_rbp, (33.79
   OPEN  goals        3 of 6 items passed, 0 s
           fail placed_cells: 97681 (at most 92000) [open: ...]
           fail cell_area_um2: 17472 (at most 16200) [open: ...]
           fail standard_cell_power_mw: 64.772 (at most 64) [open: ...]
   SIGNOFF OPEN forestay_rbp (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - so5 (r10, release 1.0)
     - so8 (r13)
     - so9 (r14, release 1.1)
   * - Setup at SS, mode func
     - +10.0 ps
     - +4.2 ps
     - +19.4 ps
   * - Hold at FF, both modes
     - +8.4 ps
     - +7.2 ps
     - +7.2 ps
   * - Placed cells
     - 106,257
     - 97,699
     - 97,681
   * - Cell area
     - 17,966.6 um2
     - 17,473.5 um2
     - 17,472.4 um2
   * - Standard-cell power at TT (clock, sequential, combinational)
     - 67.6 mW (17.8, 28.6, 21.2)
     - 64.77 mW (15.62, 29.16, 19.99)
     - 64.77 mW (15.62, 29.16, 20.00)
   * - Power at the workload, macros included
     - 280.2 mW
     - 277.3 mW
     - 277.3 mW
   * - Clock slew at the registers, TT
     - 42.5 ps
     - 28.9 ps
     - 28.5 ps
   * - Static drop, worst rail
     - 2.23% (VSS)
     - 1.91% (VSS)
     - 1.91% (13.4 mV)
   * - Clock-network and data pins at SS (own transition check)
     - 46.6 ps, 63.3 ps
     - 49.2 ps, 64.9 ps
     - 49.1 ps, 66.4 ps
   * - SLVT share, clock trunk nets (own checks)
     - 13.0%, 1,114
     - 14.7%, 908
     - 14.7%, 908
   * - DRC markers, all M4.S.2 inside the macro abstract (``tool:``)
     - 102
     - 118
     - 118
   * - Wire length
     - 781,582 um
     - 762,889 um
     - 762,858 um
   * - Bench, coverage, mutants
     - 256 cycles a tile, latency 24 (46 worst over mixed tiles); 100%; 30 of 30, 19 of 20
     - the same
     - 256, 24 (46 worst); 100% and 100%; 30 of 30, 19 of 20

The ``tool:`` item was run again in this run, with signoff 1.6d, and found only M4.S.2 markers inside the tile buffer macro's abstract. The project's checks (``make checks``: PASS), the view checks (model timing within -5.22 and +0.75 ps of the flat block in 63 comparisons, 0 over tolerance; abstract pins PASS) and equivalence of the final netlist with the RTL (EQUIVALENT) ran on the same layout. The record that ``--record`` wrote in the clone is committed as ``runs/signoff.csv``.

Setup at SS
-----------

The worst setup path at SS, +19.4 ps, runs from ``m_axis_tready`` to ``u_sorter.u_formatter.data_q[218]``, with 1 hold buffer on it. Layout r13 had read +4.2 ps in so8 on the same kind of path through two hold buffers that the register no longer needed; r14 takes such buffers out at global route where hold keeps its margin (``runs/r14_surplus_hold.rst``). Setup at SS now meets the +8.0 ps that this release keeps, and hold at FF, +7.2 ps, the +6.0 ps.
