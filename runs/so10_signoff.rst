so10: whole sign-off of the ECO'd layout, release 1.2
=====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit f5da438 with an empty build folder. The flow rebuilt layout r14 with the same final DEF as release 1.1 (sha256 35d1f22895a7...), synthesized the patched RTL, ran the ECO stage of run eco1-H on r14 with the same final DEF as the working build (sha256 e68891a54706...), and wrote the GDS and views of both. The whole sign-off run of ``signoff/forestay_rbp_eco1.toml`` followed, then the project's own checks, view checks, equivalence and clock wiring check on the ECO'd layout. ``make signoff`` took 2 h 41 min (9,671 s) and exited 2, on one check only: ``check-macro-pin-spacing`` in ``make eco-checks`` read the marker list of release 1.1's run folder, which this run did not write. Commit 2f33f15 points it at the ECO's own run, and the check run in the same clone with that marker list then passed (below). Every other step passed.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3723 s
           fail rule/M4.S.2: 118 of 'Min. horizontal spacing between M4 : 40nm' at (33.79, 73.07) in forestay_rbp, (33.81, 73.07) in forestay_rbp, (33.79
   OPEN  goals        5 of 8 items passed, 0 s
           fail placed_cells: 97890 (at most 92000) [open: ...]
           fail cell_area_um2: 17503 (at most 16200) [open: ...]
           fail standard_cell_power_mw: 65.022 (at most 64) [open: ...]
   SIGNOFF OPEN forestay_rbp_eco1 (not signed off): 27 passed; open: drc, goals; not applicable: lock, antenna, levels, faults, record

The ``[frozen]`` check passed 6 of 6 items against r14's final DEF as make builds it, and the two goals of the ECO passed: 209 cells added (at most 400) and 628 nets rerouted (at most 2,000), with 232 cells resized in place and none moved or removed. The lock check was not applicable in this clone, which does not sit beside the locked copy of the limits. It passed in the working tree (``signoff run signoff/forestay_rbp_eco1.toml --only lock,design,rebuilt``, run eco_cfg) and ``cmp`` finds ``signoff/forestay_rbp.limits.toml`` equal to the locked copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - so9 (r14, release 1.1)
     - so10 (eco1-H, release 1.2)
   * - Setup at SS, mode func
     - +19.4 ps
     - +15.8 ps
   * - Hold at FF, both modes
     - +7.2 ps
     - +7.2 ps
   * - Setup in mode shift, SS
     - met
     - +3,654.7 ps
   * - Placed cells
     - 97,681
     - 97,890
   * - Cell area
     - 17,472.4 um2
     - 17,502.7 um2
   * - Standard-cell power at TT (clock, sequential, combinational)
     - 64.77 mW (15.62, 29.16, 20.00)
     - 65.02 mW (15.63, 29.33, 20.06)
   * - Power at the workload, macros included
     - 277.3 mW
     - 277.6 mW
   * - Clock slew at the registers, TT
     - 28.5 ps
     - 28.5 ps
   * - Static drop, worst rail
     - 1.91% (13.4 mV)
     - 1.91% (13.4 mV)
   * - Clock-network and data pins at SS (own transition check)
     - 49.1 ps, 66.4 ps
     - 49.1 ps, 83.5 ps
   * - SLVT share, clock trunk nets (own checks)
     - 14.7%, 908
     - 15.1%, 908
   * - DRC markers, all M4.S.2 inside the macro abstract (``tool:``)
     - 118
     - 118
   * - Wire length
     - 762,858 um
     - 766,314 um
   * - Bench, coverage, mutants
     - 256 cycles a tile, latency 24 (46 worst over mixed tiles); 100%, 100%; 30 of 30, 19 of 20
     - 256, 24 (45 worst over the reserved-index tiles); 100%, 100%; 30 of 30, 19 of 20

The mean clock arrival at the registers is that of so9 at every corner (263.0, 198.9 and 167.0 ps for ``core_clk`` at SS, TT and FF), since the ECO left every clock wire as it was. The data transition at SS rose from 66.4 to 83.5 ps, on a QN net of the queue head that the ECO tapped, under the 90 ps limit. The ``tool:`` item was run again with signoff 1.6d and found the same 118 markers inside the tile buffer macro's abstract and no other.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the clone of so10
   * - ``make eco-checks``: scan shift, X-propagation (RTL and netlist), cells, outline, SLVT share, clock trunk layers, transition, clock skew
     - pass: 16 chains shift on the ECO'd netlist, 15.1% SLVT, 908 trunk nets on M6 and M7, data 83.5 ps and clock network 49.1 ps at SS
   * - ``check-macro-pin-spacing``
     - failed in the run on a missing marker list (release 1.1's folder); run again with ``SIGNOFF_DRC=build/signoff/forestay_rbp_eco1/drc/violations.txt``: pass, all 118 markers are pin-rail pairs inside fakeram_256x128
   * - ``make eco-views-checks``
     - pass: model timing at SS, TT and FF, abstract pins
   * - ``make eco-equiv``
     - EQUIVALENT to the patched RTL (23 s)
   * - ``make eco-equiv-release-1.1``
     - fails as it must: INCONCLUSIVE after 649 s, with 1,641 points that differ, the first at the write enable, chip enable and address of ``u_tile_buffer.u_ram_a0``
   * - ``make check-clock-wiring``
     - pass: 3,071 clock nets, 0 differ, 232 listed flops swapped to SLVT in place
   * - ``make eco-reset-bound``
     - 105.3 ps at ``u_config_crossing.u_request_sync.sync_stage[0]``, 165.1 ps to ``s_axis_tready``

The hand-over reports in ``doc/reports`` were written from so10 in the same clone by ``make eco-handover-reports RUN=so10``, with the report scripts as committed after f5da438, which pick the ECO'd DEF where a run reads two final DEFs. ``--record`` wrote the rows of so10 in ``runs/signoff.csv``. With those scripts, ``make handover-reports-bad`` on so10 fails on the missing figure and writes no report, and ``make picture-ir-bad`` fails on its cut row, as they must.

Not run or not checked
----------------------

- The release run (``signoff run --release``) was not made, since it fails while an item is open.
- Gate-level simulation ran as the sign-off command's gatesim check (24 of 24) only.
