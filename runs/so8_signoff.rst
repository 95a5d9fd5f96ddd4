so8: whole sign-off of layout r13
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 55aa553 with an empty build folder. The flow rebuilt layout r13 with the same final DEF as the working build (sha256 d3b0c2cc4e9c...), and the sign-off run, the project's own checks, the view checks and equivalence followed on that layout. ``make signoff`` took 1 h 38 min (5,878 s) and exited 0.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2995 s
           fail rule/M4.S.2: 118 of 'Min. horizontal spacing between M4 : 40nm' at (33.79, 71.92) ... [open: tool: ...]
   OPEN  goals        3 of 6 items passed, 0 s
           fail placed_cells: 97699 (at most 92000) [open: ...]
           fail cell_area_um2: 17473 (at most 16200) [open: ...]
           fail standard_cell_power_mw: 64.768 (at most 64) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN forestay_rbp (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, design, bench (14 of 14), coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and rebuilt. The ``tool:`` item was run again in this run, with signoff 1.6d, and still finds only the M4.S.2 markers inside the tile buffer macro's abstract, 118 of them in the 101 windows that it drew; ``make check-macro-pin-spacing`` passed on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - so5 (r10, release 1.0)
     - so7 (r12)
     - so8 (r13)
   * - Placed cells
     - 106,257
     - 96,250
     - 97,699
   * - Cell area
     - 17,966.6 um2
     - 17,676.0 um2
     - 17,473.5 um2
   * - Standard-cell power at TT (clock, sequential, combinational)
     - 67.6 mW (17.8, 28.6, 21.2)
     - 67.5 mW (16.1, 31.7, 19.8)
     - 64.77 mW (15.62, 29.16, 19.99)
   * - Power at the workload, macros included
     - 280.2 mW
     - 280.0 mW
     - 277.3 mW
   * - Setup at SS, mode func
     - +10.0 ps
     - +11.0 ps
     - +4.2 ps
   * - Hold at FF, both modes
     - +8.4 ps
     - +6.7 ps
     - +7.2 ps
   * - Clock slew at the registers, TT
     - 42.5 ps
     - 47.6 ps
     - 28.9 ps
   * - Static drop, worst rail
     - 2.23% (VSS)
     - 2.76% (VSS)
     - 1.91% (VSS, 13.4 mV); VDD 1.83%
   * - Clock-network pins over 50 ps at SS (own transition check)
     - 0, worst 46.6 ps
     - 16, worst 62.7 ps
     - 0, worst 49.2 ps
   * - Data pins, worst at SS (own transition check)
     - 63.3 ps
     - 67.0 ps
     - 64.9 ps
   * - SLVT share (own check)
     - 13.0%
     - 
     - 14.7%
   * - Clock trunk nets on M6 and M7 (own check)
     - 1,114
     - 
     - 908, none off those layers
   * - Wire length
     - 781,582 um
     - 770,498 um
     - 762,889 um
   * - Bench, coverage, mutants
     - 256 cycles a tile, latency 24; 100%; 30 of 30, 19 of 20
     - the same
     - the same

Blank cells were not read for that run here.

Setup at SS
-----------

The worst setup path at SS, +4.2 ps, runs from the input port ``m_axis_tready`` to the formatter register ``u_sorter.u_formatter.data_q[225]``. Its 370 ps input budget counts from the reference register, whose clock arrives at 291.5 ps, while the formatter register's clock arrives at 231 ps, 60 ps earlier. On the way are two HB1xp67 hold buffers, ``hold148963`` and ``hold142255``, which take 65 ps at SS. The next paths, from the same port to other formatter registers, have +10.1 ps. A timing run of the same layout with sign-off's FF parasitics (the flow's timer and constraints) reads 48.4 ps of hold slack at that register's D pin. So the hold buffers on this path are more than hold needs, and came from hold repair in an earlier stage, before the clocks changed.

This misses the target of at least +8.0 ps of setup at SS that release 1.1 set itself (release 1.0: +10.0 ps), so r13 is not released. Layout r12 had +11.0 ps (so7), so the changes of r13 (the grid, the clock step at global route and the bar on SDFHx4) cost 6.8 ps of setup at SS on this path, which were not taken apart one by one. Hold at FF, +7.2 ps, meets its target of +6.0 ps. Run r14 (``runs/r14_surplus_hold.rst``) takes such hold buffers out.

Checks of the project
---------------------

Every check of ``make checks``, ``make views-checks`` and ``make equiv`` passed on the same layout:

- scan shift: 16 chains of 1,706 to 1,707 flops, 27,309 flops and 10 lockup latches, shift simulation passes; four-state reset on the RTL and the synthesized netlist;
- cells 97,699 (1.19 times the estimate of 82,000, ceiling 164,000); outline 1.601:1, 58.0% at the floorplan, 69.8% at the end;
- SLVT share 14.7% (R 76.6%, L 8.7%); 908 clock trunk nets, none unrouted or off M6 and M7;
- transition at SS: data 64.9 ps, clock network 49.2 ps at a leaf buffer's input on a trunk net, no pin over its limit;
- clock skew: core_clk 46.7, 41.2 and 40.8 ps at SS, TT and FF, insertion 275.3 to 322.0 ps at SS;
- macro pin spacing: all 118 M4.S.2 markers lie between a signal pin and its own M4 rail inside fakeram_256x128, none is the layout's own;
- model timing: within -5.22 ps (pessimistic) and +0.71 ps (optimistic) of the flat block at every corner, against -8 and +2 ps; the abstract's pins, straps and blockages agree with the DEF, with no metal uncovered;
- equivalence of the final netlist with the RTL: equivalent, 247 clock gate copies folded, 17 s.

The record that ``--record`` wrote in the clone is committed as ``runs/signoff.csv``.
