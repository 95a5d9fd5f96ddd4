r11: size estimate at 16 and 32 keys
====================================

The plan still gave 82,000 placed cells, a figure set before any layout. We measured the block's own size at both legal values of ``SORT_WINDOW`` with ``make size-estimate THREADS=4`` (commit 4d051f0, RTL of release 1.0). For each size, synthesis ran with the top-level parameter set on its command line and the RTL unchanged, and the flow's own stages then ran from the floorplan to place in a folder of their own (``build/estimate/16`` and ``build/estimate/32``).

At 16 keys the frozen outline was used. At 32 keys the outline followed the plan's floorplan rule: a core of the cell area plus the macro area over 58% utilization, 1.6:1, rounded up to whole sites and rows, inside the frozen margins of 1.080 um east and west and 0.540 um north and south. The macro rows were placed as in the frozen floorplan and fit with room to spare at the east end. Placed cells are counted as the flow's report counts them, without macros, taps, end caps, fillers and decaps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Keys
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - Core area (um2)
     - Utilization
     - Setup WNS at place (ps)
   * - 16
     - 69,749
     - 94,796
     - 16,484.0
     - 46,847.2
     - 67.2%
     - +24.1
   * - 32
     - 101,954
     - 136,791
     - 23,989.4
     - 56,776.6
     - 68.6%
     - -7.3

Utilization is the placed cell area plus the 14,981.1 um2 of macros over the core area. The outlines were:

.. list-table::
   :header-rows: 1

   * - Keys
     - Outline
     - Die (um)
     - Die area (um2)
     - Starting utilization
     - Run time
   * - 16
     - frozen
     - 275.832 x 172.260
     - 47,514.8
     - 58.0%
     - 50 s
   * - 32
     - plan's rule
     - 303.426 x 189.540
     - 57,511.4
     - 57.9%
     - 68 s

Both runs took 1 min 58 s together at 4 threads, and the place stage reported a peak of 2.1 GB. Synthesis took 8 s and 10 s, and the place stage 35 s and 48 s.

What it means
-------------

- At 16 keys the estimate is the release layout up to place. The netlist is byte-identical to the release build's, and the place stage wrote the same DEF (sha256 958728bed6cf).
- Placement adds about a third to the synthesized count at both sizes (36% at 16 keys, 34% at 32 keys). At 16 keys the clock tree, hold repair and routing of r10 then added another 12%, to 106,257 cells.
- At 32 keys the block synthesizes to 46% more cells and places to 44% more. Its die would be 20% above the locked limit of 47,813 um2. Had the later stages added the same 12% as at 16 keys, it would end near 153,000 cells, under the 164,000 ceiling but close to it.
- At 32 keys the place stage read -7.3 ps of setup (TNS -23.7 ps) and failed its own setup gate. The estimate takes that layout as placed, since placement, repair and the reports had all run. Closing setup would add some cells, which this run does not count.
- Applied to the frozen figures at 16 keys, the rule gives a core of 273.780 x 171.180 um, two sites wider than the frozen core. The 32-key outline is therefore drawn on the same basis as the frozen one.
- The current RTL gives 101,954 and 69,749 synthesized cells, against the 96,979 and 70,952 of the first RTL in runs r01 and r02.

With the flow of r13
--------------------

``make size-estimate THREADS=4`` was run again with the layout flow of commit 55aa553 (run r13), on the same synthesized netlists:

.. list-table::
   :header-rows: 1

   * - Keys
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - Setup WNS at place (ps)
   * - 16
     - 69,749
     - 87,784
     - 16,288.7
     - -24.0
   * - 32
     - 101,954
     - 126,081
     - 23,779.5
     - +6.0

At 16 keys this is layout r13 up to place, whose routed layout holds 97,699 cells. At 32 keys the block places 10,710 fewer cells than with the flow of release 1.0 and meets setup at place, on the same rule outline (303.426 x 189.540 um). The 16-key run took 54 s and the 32-key run 86 s. The clock tree, routing and sign-off at 32 keys were not run.

Checks
------

``make size-estimate`` fails when a stage fails or the table cannot be filled. At a size with an outline of its own, a place stage whose only failure is its setup gate still counts, and the table marks it. At the frozen size every failure stops the estimate. ``make size-estimate-bad`` passed: the estimate failed on ``SORT_WINDOW=sixteen``, which synthesis refuses, and the table failed on a place log without its cell count. The first call of the target stopped at the 32-key setup gate before the table. After the setup gate was accepted at the 32-key size, we ran it again from an empty folder, and every figure came out the same.

Not run
-------

- The clock tree, routing, fill and sign-off at 32 keys, so the 32-key count after routing is not measured.
- Setup closure, congestion, static drop and power at 32 keys.
- A second seed or thread count.
