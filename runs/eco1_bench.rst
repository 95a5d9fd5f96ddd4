ECO 1: bench and reference model for the reserved input index
=============================================================

Release 1.2 reserves IN_INDEX 0x1FFF_FFFF. A valid record with that index is dropped by a fourth record check, leaves the block as 64 zero bits, is ranked with the null records of its window, and adds to no offset count, degree count, work plan or LAST_PLAN (Forestay-RBP interface, Record checks). DROP_COUNT counts it once, also when another check fails for it. A null record is never checked. We wrote the reference model and bench changes from the interface alone, as ``eco/model.patch`` and ``eco/tb.patch``, without reading the RTL patch.

Model and bench
---------------

The reference model drops a record whose IN_INDEX equals ``RESERVED_INDEX``. The drop count, the offset counts and the degree counts already follow the kept flag, so no other line of the model changed.

The bench has a new test, ``reserved``, run twice:

.. list-table::
   :header-rows: 1

   * - Run
     - Tiles
     - Beats
   * - ``+test=reserved``
     - 52
     - 4,702
   * - ``+test=reserved +seed=2``
     - 52
     - 4,082

Every output beat is compared with the model, as in the other tests. The test also captures the output of single tiles run through an empty block and reads DROP_COUNT before and after each tile and LAST_PLAN after it over AHB. The stimulus counts by construction the records it means to be dropped, so the DROP_COUNT steps are checked against the stimulus and not only against the model. The configuration clears OFFSET_MASK bits 9 and 21 and sets TILE_SIZE to 64, so that tiles of many records have several work tiles.

The parts of the test and what each checks directly:

- One valid reserved record in slot 3 of a one-beat tile, OFFSET 5 with its mask bit set. The output beat is zero, the tuser fields are n = 1, q = 0, W = 0 with no cuts, LAST_PLAN reads 0x0000_0001, and DROP_COUNT steps by 1.
- A one-beat tile for each slot with a reserved record there and kept records in the other seven slots, and a tile with reserved records in all eight slots. The reserved slot leaves as zeros, the kept slots leave unchanged, and LAST_PLAN gives W = 7 (W = 0 for eight).
- Reserved records that fail another check too (OFFSET above 26, a masked offset, a wrong bank, a masked offset with a wrong bank), one a tile, then mixed with kept, dropped and null records in one beat at three rotations. Each counts once in DROP_COUNT.
- Null records carrying the reserved index in slots 0, 2, 5 and 7 among kept records, and a tile of five beats of null records only. DROP_COUNT does not move.
- IN_INDEX with exactly one bit cleared, at each of the 29 positions and in every slot (29 beats). All 232 records are kept (W = 232) and DROP_COUNT does not move.
- Two reserved records on the voxel of a kept record in each slot. Counted as degree, they would move that record behind the second one of its window, so we check the window order directly.
- Mixed tiles of 1, 2, 9, 37 and 256 beats, and an overlong tile of 256 beats without ``s_axis_tlast``. The first, a middle and the last beat carry a reserved record in every slot, and the other beats mix kept records, reserved records, records dropped by the other three checks, records failing both, null records and null records with the reserved index. A quarter of the other indices differ from the reserved one in a single bit. Each tile is run again with every record that only the reserved index drops made null. Both runs must give the same output beats, tuser and LAST_PLAN, and DROP_COUNT must step by the stimulus count each time.
- A one-beat and a two-beat mixed tile right behind an overlong mixed tile, without a drain in between.
- Six full mixed tiles back to back with ``m_axis_tready`` high. The tiles start 256 cycles apart and ``s_axis_tready`` never falls. The latency bound of 48 cycles is checked by the monitor on every tile, as in the other tests.
- Eight mixed tiles of random length, an overlong tile and a one-beat tile under 30-cycle east stalls and 10% source gaps.

After the direct parts and at the end, every counter and LAST_PLAN are compared with the model, and DROP_COUNT with the stimulus count.

Run against the release 1.1 RTL
--------------------------------

We applied the two bench patches alone, so that the RTL stays at release 1.1, and ran the bench:

.. code-block:: text

   make eco-src THREADS=8 ECO_PATCHES="eco/model.patch eco/tb.patch"
   signoff run signoff/forestay_rbp_eco1.toml --only bench --out build/signoff/eco_bench_rtl11

The Liberty of the kit was built first with ``make kit THREADS=8``, because the command reads it. Run eco_bench_rtl11 failed as it must, on the two new runs alone:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 120 s
           fail run/test=reserved: BENCH FAIL t=157.399 ns test=reserved: tile 0 beat 0 of 1 differs from the model ...
           fail run/test=reserved,seed=2: BENCH FAIL t=157.399 ns test=reserved: tile 0 beat 0 of 1 differs from the model ...

The first lines of ``run.test=reserved.log`` show the 1.1 RTL keeping the lone record in slot 3 and counting it in the plan:

.. code-block:: text

   BENCH FAIL t=157.399 ns test=reserved: tile 0 beat 0 of 1 differs from the model (1 configurations tried, first enable=1 tile_size=64 offset_mask=7dffdff)
       tuser expected tile_first=1 window_first=1 n=1 q=0 W=0 cuts=00000000000000000000000000000000000
       tuser seen     tile_first=1 window_first=1 n=1 q=1 W=1 cuts=00000000000000000000000000000000000
       slot 3 expected 0000000000000000 seen 97ffffffe0000033, window input (row record degree): 0 97ffffffe0000033 0
   BENCH FAIL t=217.067 ns test=reserved: one reserved record: DROP_COUNT went from 0 to 0, expected 1 drops
   BENCH FAIL t=217.067 ns test=reserved: one reserved record: tile_first=1 window_first=1 n=1 q=1 W=1 cuts=... last 1, expected n=1 q=0 W=0 and no cuts
   BENCH FAIL t=217.067 ns test=reserved: one reserved record: LAST_PLAN reads 00040041, expected 00000001

Both runs stop at the bench's limit of 10 errors, in the slot-by-slot part (slots 0 and 1), and the seed=2 run fails on the same lines. The ten existing runs pass on the 1.1 RTL with the new model. We also built the same bench against the 1.1 RTL outside the sign-off command and ran ``+test=reserved +error_limit=1000``. It failed as well on the eight reserved records, on the three one-beat tiles that mix every kind of record, on the degree order and on every twin comparison. The null-record, one-bit-cleared and one-a-tile double-check parts passed there, as they should on either release, since the 1.1 RTL drops a record that fails another check and counts it once.

Run against the patched RTL
---------------------------

.. code-block:: text

   make eco-src THREADS=8
   signoff run signoff/forestay_rbp_eco1.toml --only bench,coverage --out build/signoff/eco_bench
   signoff run signoff/forestay_rbp_eco1.toml --only mutants --out build/signoff/eco_mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (so9)
     - ECO 1 (eco_bench, eco_mutants)
   * - Bench runs passed
     - 10 of 10
     - 12 of 12
   * - Simulation time of all runs
     -
     - 2.8 s (limit 40 s)
   * - Cycles a tile, latency
     - 256, 24
     - 256, 24
   * - Line and branch coverage
     - 100%, 100%
     - 100% (662 of 662), 100% (305 of 305)
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The bench passes on every run, and the new runs report a worst latency of 45 cycles over mixed tiles. The mutant check passes with 13 mutants set aside by rule and one proved equivalent. Its only survivor is mutant 106, the reset condition of ``recent_a`` in the degree logic stuck at 0, which is the survivor of release 1.1 that ``make proof-mutant-106`` proves equal (Forestay-RBP design review, R5).

The draw of eco_mutants holds no mutant in the reserved-index term of the record checks. We therefore ran two more draws, ``--seed 2`` and ``--seed 3``, into eco_mutants_seed2 and eco_mutants_seed3:

.. code-block:: text

   signoff run signoff/forestay_rbp_eco1.toml --only mutants --seed 2 --out build/signoff/eco_mutants_seed2
   signoff run signoff/forestay_rbp_eco1.toml --only mutants --seed 3 --out build/signoff/eco_mutants_seed3

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
   * - eco_mutants_seed2
     - 28 of 30 (pass)
     - 18 of 20 (pass)
     - 10 (sorter row index), 21 (status counter carry), 100 (status crossing copy), 103 (tile buffer read enable)
   * - eco_mutants_seed3
     - 25 of 30 (fail, at least 85%)
     - 20 of 20 (pass)
     - 7 (tile buffer enable), 8 (sorter row index), 16 (degree counter reset value), 23 (reset synchronizer stage), 26 (ingest queue count reset)

Seed 3 drew one mutant in the new term, bit 26 of IN_INDEX in slot 1 inverted in the reduction (``~&record[57:29]``), and run ``test=reserved,seed=2`` caught it. Every survivor of the two extra draws lies in logic that release 1.1 already had, and none is in the record checks. We did not add tests for them in this change. The bars of the sign-off draw are met, but seed 3 shows that the release 1.1 benches fall below 85% on another draw.

Not checked
-----------

- Only one mutant of the reserved-index term was drawn, in eco_mutants_seed3. The one-bit-cleared tile holds a record for every bit in every slot, which is the stimulus that a stuck or inverted input of the term needs.
- The existing tests draw random indices and meet the reserved index with a chance of about 2\ :sup:`-29` a record, so the reserved index is exercised by the ``reserved`` runs alone, with no resets and no configuration changes during a tile.
- The new test has no make target of its own that must fail on a bad input. The failing run eco_bench_rtl11 on the release 1.1 RTL stands in for it.
- Gate-level simulation of the patched netlist was not run.
