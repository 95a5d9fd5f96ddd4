r01 and r02: trial synthesis and the choice of SORT_WINDOW
===========================================================

The first synthesis of the complete RTL ran at the slow corner of the automotive set-up (SS libraries with transitions capped at 90 ps, 740.7 ps, 25 ps uncertainty, macros' Liberty last). Both runs used the same commit, with only the ``SORT_WINDOW`` default changed.

.. list-table::
   :header-rows: 1

   * - Run
     - SORT_WINDOW
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated WNS (ps)
   * - r01
     - 32
     - 96,979
     - 35,850
     - 31,087
     - -241
   * - r02
     - 16
     - 70,952
     - 27,455
     - 26,937
     - -144

The slack figures are the synthesis tool's own estimate with ideal clocks, before any repair, and are not sign-off figures.

At 32 keys the sorter alone synthesized to 60,780 cells, because its window store needs 36 rows (18,432 flops) rather than the 28 rows of the first estimate. The credit loop from the readout's credit test to a window's last beat entering the output register is 2R + levels + 3 cycles, so eight windows are in flight at one window every R cycles, plus one in reserve. A placement of the 32-key netlist (flow commit 185a1d6) held 128,800 cells after repair, 57% above the planned 82,000.

Placement and repair added about a third to the synthesized count at 32 keys. Applied to r02, 16 keys give about 94,000 placed cells, the nearest to 82,000 of the two legal sizes. ``SORT_WINDOW`` is therefore 16 (R = 2 rows a window, 10 network levels), which the architects accept. The function is unchanged: windows of 16 records still order every beat over eight distinct banks.

Not checked here: timing after placement at 16 keys, which the next placement run gives.
