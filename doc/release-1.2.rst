Release 1.2
===========

Release 1.2 of Forestay-RBP is layout r14 of release 1.1 with the block's first functional ECO. The input index 0x1FFF_FFFF (IN_INDEX, bits 57:29 all ones) is reserved from this release on, and a valid record that carries it is dropped by a fourth record check, like a record that fails one of the other three (Forestay-RBP interface, Record checks). It leaves the block as 64 zero bits, DROP_COUNT counts it once, and it adds to no offset count, degree count, work W or plan field. Throughput and latency are those of release 1.1.

The frozen design stays as it is. ``rtl/``, ``model/`` and ``tb/`` are those of release 1.1, and ``make`` still rebuilds r14 byte for byte (final DEF sha256 35d1f22895a7). The change is a set of patches in ``eco/``, which make applies to copies under ``build/eco/src``, and a scripted ECO stage on r14's routed database (``make eco``). The patched RTL is synthesized with the release's own synthesis call, and that netlist is the ECO's reference for equivalence.

The block is **not signed off**. The whole sign-off run so10 of the ECO's configuration ends in SIGNOFF OPEN with 27 checks passed, ``[frozen]`` and the ECO's two goals among them. The ``tool:`` item of releases 1.0 and 1.1 stays open, and so do the three goals carried over from release 1.1. Every other target is met on the ECO'd layout, with the margins that release 1.1 keeps.

The ECO
-------

The term joins each slot's ``head_keep`` where synthesis's VALID-and-slot gate reaches the rest of the check, after that gate's repeaters, so the histogram, degree counters, row register and drop count all see it on the same edge. Run eco1-H of ``runs/eco1_layout.rst`` is the layout of this release, after seven earlier runs that each decided something.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-H
   * - Cells added
     - 209 (goal at most 400): 128 in the eight 29-bit reductions, 68 in the ten joins and their inverter chains, 13 hold buffers on scan inputs
   * - Cells swapped in place
     - 232 IN_INDEX flops from RVT to SLVT, same footprint and pins
   * - Nets routed
     - 451 changed nets, 677 in all with the held nets that the router's faults freed (goal at most 2,000)
   * - Start cells moved or removed
     - none
   * - Clock nets wired as in r14 (own check)
     - 3,071 of 3,071
   * - Worst setup slack behind the check, SS, flow's extraction
     - +8.1 ps (``step_kept[2]``), +34.9 ps before

Sign-off run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Verdict
     - Record
   * - so10
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of f5da438 with an empty build folder: kit, synthesis and layout of r14, the patched RTL's synthesis, the ECO stage, GDS and views, the whole sign-off of ``signoff/forestay_rbp_eco1.toml`` with ``-j 4``, then the project's checks, view checks, equivalence and clock wiring check on the ECO'd layout
     - SIGNOFF OPEN, 27 passed; open: drc, goals; not applicable: lock, antenna, levels, faults, record
     - ``runs/so10_signoff.rst``

The clone rebuilt r14 with release 1.1's final DEF (sha256 35d1f22895a7) and the ECO'd layout with the working build's (sha256 e68891a54706). Release 1.1's own configuration stays runnable with ``make signoff-1.1``, and its run so9 stands for release 1.1.

Before and after
----------------

Release 1.1 from so9, release 1.2 from so10 and the project's checks on each layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.1 (so9)
     - Release 1.2 (so10)
   * - Setup at SS, mode func
     - slack at least 0; kept at +8.0 ps
     - +19.4 ps
     - +15.8 ps
   * - Hold at FF, both modes
     - slack at least 0; kept at +6.0 ps
     - +7.2 ps
     - +7.2 ps
   * - hclk and mode shift
     - slack at least 0
     - met at every corner
     - met at every corner
   * - Record checks
     - four from release 1.2
     - three
     - four, ``test=reserved`` passes
   * - Throughput and latency
     - 256 cycles a tile, 48 cycles
     - 256, 24 (46 worst)
     - 256, 24 (45 worst over the reserved-index tiles)
   * - Data transition at SS (own check)
     - 90 ps
     - 66.4 ps
     - 83.5 ps
   * - Clock transition
     - 50 ps
     - 28.5 ps at TT, 49.1 ps at SS (own check)
     - the same
   * - Clock nets wired as in r14 (own check)
     - every clock net
     - 
     - 3,071 of 3,071
   * - SLVT share (own check)
     - at most 32%
     - 14.7%
     - 15.1%
   * - Static IR drop
     - 2.5% per rail
     - 1.91% (13.4 mV)
     - 1.91% (13.4 mV)
   * - DRC
     - no marker
     - 118 M4.S.2 in the macro abstract (``tool:``)
     - the same 118
   * - Routing, LVS, equivalence
     - no violation, equivalent
     - pass
     - pass, equivalent to the patched RTL
   * - Scan (own check)
     - 16 balanced chains
     - 16 chains of 1,706 to 1,707 flops
     - the same chains, shift simulation passes on the ECO'd netlist
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100%, 100%; 30 of 30, 19 of 20
     - 100%, 100%; 30 of 30, 19 of 20
   * - Cells added, nets rerouted
     - at most 400, 2,000
     - 
     - 209, 628
   * - Placed cells
     - goal at most 92,000
     - 97,681 (open)
     - 97,890 (open)
   * - Cell area
     - goal at most 16,200 um2
     - 17,472.4 um2 (open)
     - 17,502.7 um2 (open)
   * - Standard-cell power at TT
     - goal at most 64 mW
     - 64.77 mW (open)
     - 65.02 mW (open)
   * - Power at the workload, macros included
     - 
     - 277.3 mW
     - 277.6 mW
   * - Reset bound of ``core_rst_n`` at SS (``make reset-bound``)
     - slack at least 0
     - 105.3 ps
     - 105.3 ps

Open
----

Each item is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - drc ``rule/M4.S.2``
     - 118 markers (so10)
     - ``tool:``, unchanged since release 1.0. ``make check-macro-pin-spacing`` stands in for it.
   * - Placed cells, cell area and standard-cell power
     - 97,890, 17,502.7 um2 and 65.02 mW (so10)
     - Carried over from release 1.1 with its three recorded kinds of attempt each. An ECO with a frozen placement and clock tree makes no new attempt, and the reserved-index term adds 209 cells and 0.25 mW.
   * - Densest placement region
     - 59% (r14)
     - Unchanged, limited by the frozen outline.
   * - Flow figures of r14 before routing
     - -24.0 ps, -39.8 ps and 3 places
     - Unchanged, figures of the flow alone.

Weaknesses found along the way are listed in the run records: the mutant draws at other seeds leave survivors in logic of release 1.1 (``runs/eco1_bench.rst``), and the proof against the release 1.1 RTL ends inconclusive with 1,641 points that differ rather than with a trace at a port.

Views and integration
---------------------

The abstract and the three timing models of the ECO'd layout are in ``views/release-1.2`` (and, until the next release's views replace them, in ``views/``), and those of r14 in ``views/release-1.1``. Pins, outline, supply straps, clock tree and scan chains are those of release 1.1, so the top's floorplan and clock balance stand. The timing models differ from those of release 1.1 only where the ECO changed a path. The integration notes and the hand-over reports in ``doc/reports`` describe the ECO'd layout.

Commits
-------

- 3a0110c: RTL of releases 1.0 and 1.1, still the RTL in ``rtl/``.
- 1d7bb06: release 1.0.
- 8b4a5ed: release 1.1.
- 8ee766d: the ECO stage of run eco1-H, its patches, sign-off configuration and views.
- f5da438: the proof against the release 1.1 RTL through a target that must fail; the commit that so10 was run on.
- 2f33f15: ``make eco-checks`` reads the marker list of the ECO's own sign-off run for the macro spacing stand-in.
- 86fed42 and later: the record of so10, the hand-over reports and these notes, with report scripts that pick the ECO'd DEF where a run reads two final DEFs. The layout and its scripts are those of f5da438.
- 2d65d3c: **release 1.2**. Its ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder runs every step: 1 h 49 min, final DEFs 35d1f22895a7 (r14) and e68891a54706 (eco1-H), SIGNOFF OPEN with 28 passed, open only on the ``tool:`` item and the three carried goals, and the own checks, view checks, both equivalence runs, clock wiring and reset bound passed (design review, V6). f5da438 does not stand for the release, since its ``make signoff`` exited 2 on the macro spacing stand-in.

Picture
-------

``doc/layout_eco.png`` is drawn from run eco1-H's DEFs (209 added cells, 232 flops swapped), by ``make picture-eco ECO_PNG=doc/layout_eco.png`` on the start DEF 35d1f22895a7 and the ECO'd DEF e68891a54706. The picture committed with so10's record had been drawn from run eco1-G (203 added cells), while its caption named eco1-H.
