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

The bench passes on every run, and the new runs report a worst latency of 45 cycles over mixed tiles. The mutant check passes with one mutant (13) set aside by rule and one proved equivalent. Its only survivor is mutant 106, the reset condition of ``recent_a`` in the degree logic stuck at 0, which is the survivor of release 1.1 that ``make proof-mutant-106`` proves equal (Forestay-RBP design review, R5).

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

Seed 3 drew one mutant in the new term, bit 26 of IN_INDEX in slot 1 inverted in the reduction (``~&record[57:29]``), and run ``test=reserved,seed=2`` caught it. Every survivor of the two extra draws lies in logic that release 1.1 already had, and none is in the record checks. The bars of the sign-off draw are met, but seed 3 shows that the release 1.1 benches fall below 85% on another draw. The next section takes up each survivor.

Survivors of the extra draws
----------------------------

We read each survivor's edit in ``mutants/mutants.csv`` of its run and asked whether it can change a port at all. Where it can, we wrote or tightened a test from the interface. Where it cannot, we give the reason below, with a proof run where one was cheap. The RTL is unchanged. Mutants 10 and 8, and mutants 103 and 7, are the same function drawn twice.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Edit
     - Outcome
   * - seed 2: 10, seed 3: 8
     - Sorter row index, ``row_index_q + ONE`` stuck at 1, and ``row_index_q`` stuck at 0 inside it
     - Equivalent, proved by ``proof-row-index``
   * - seed 2: 21
     - TILE_COUNT carry, ``tail[3]`` stuck at 1 in ``near_wrap & tail[3]``
     - Killed by the new test ``tile_count``, which is not in the sign-off list. Survives the sign-off draw
   * - seed 2: 100
     - Status crossing, ``copy`` stuck at 1, so ``snapshot`` loads ``held_status`` in every hclk cycle
     - Seen at the ports only as a fresher snapshot, which the interface allows. No test from the interface can fail it
   * - seed 2: 103, seed 3: 7
     - Tile buffer, ``read_a`` and ``enable_a`` stuck at 1, so the half-A macros are enabled in every cycle
     - Equivalent, by the argument below
   * - seed 3: 16
     - Degree counters, reset value of ``row_update_a`` bit 0 inverted
     - Equivalent, by the argument below
   * - seed 3: 23
     - Reset synchronizer, ``sync_stage[0]`` stuck at 1, so the core leaves reset at the second edge
     - Killed by the tightened IN_STALL_COUNT check, first in run ``test=both_resets``
   * - seed 3: 26
     - Ingest, ``queue_count`` loses its reset
     - Equivalent under the minimum core reset of 16 cycles, by the argument below

Tests
~~~~~

- ``check_counters_quiet`` compared IN_STALL_COUNT with a range that let the three core_clk edges after ``core_rst_n`` rises count or not. The interface says that the reset is released through a three-stage synchronizer and that the counters are cleared by the core reset, so the count now has to equal the stall cycles from the third edge on. Every run reads it this way at least once at the end.
- ``test=core_reset`` has a new part in which a tile is pushed while ``core_rst_n`` is low. Its first beat waits through the release and until the core holds a configuration again. The part checks that the beat stalled in all three edges before the release and after it, and then reads the counters. With the core released at the second edge, IN_STALL_COUNT reads one more.
- A new test ``tile_count`` runs 65,540 one-beat tiles of null records and reads every counter once the output has drained. It is the only stimulus that moves TILE_COUNT past 65,528, where mutant 21 acts. It takes about 1.5 million core cycles, so it raises its own time limit and is not in ``eco/design.json``. The run list also holds the sign-off command's maximum of twelve runs.

Survivors that no test can fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutants 10 and 8. At 16 keys ``row_index_q`` is one bit, and both mutants make the next index 1 where the design makes it ``~row_index_q``. They differ only at a valid row that leaves its window open while the index is already 1, the third row of a window. ``make -f tests/mutants/mutants.mk proof-row-index`` keeps the readout alone with its tile ends, credits and data free and proves that it never sends such a row. The bad case, which claims that no window starts with a row that leaves it open, fails in cycle 22 as it must. Both took under a second. The readout and the sorter share one reset and are joined directly, so the guarantee holds at the sorter's input. ``tests/mutants/README.rst`` describes the proof.
- Mutants 103 and 7. A half-A macro that is enabled in a cycle with no read of half A only loads its output register with the word at ``read_address``. The readout uses ``read_records`` in the cycle after a read, and in that cycle both copies hold the word of the same read. Every register downstream that takes ``read_records`` in other cycles (``lookup_records``, ``degree_records``, ``row_records`` and the degree pipeline indices) is used only together with the valid bit that follows the read. This is the "unused reads" case that the sign-off check sets aside for RAMs, which its analysis did not settle here.
- Mutant 16. Bit 0 of ``row_update_a`` leaves each core reset at 1, so bank 0 of half A takes one update at the first edge after the release. Its word is written and marked valid at the fifth edge. The first row of every tile clears all word-valid flags of its half when it reaches the bank. After a reset the core captures a configuration at the fourth edge at the earliest, and the first row reaches the bank at the ninth, so the flag is cleared at the tenth edge, before any lookup of half A. No count of any tile includes it.
- Mutant 26. ``queue_count`` keeps counting through a core reset. From the first reset edge on ``ready`` and ``check_valid`` are 0, so nothing is accepted and the queue pops one entry a cycle until it is empty, after seven edges at most (the count is three bits). The interface asks for at least 16 core cycles of reset, to which the synchronizer adds three. The registers that the pops load are reloaded by the first pop after the reset, which is a tile's first beat. A reset shorter than eight edges could show it, and the interface does not allow one.

Mutant 100 does change ``ahb_hrdata``. A counter read can return the value captured in the core two or three hclk cycles sooner than the design would. That value is still one that the core held at one core_clk edge, and it is newer than the design's. The interface bounds only the age of a snapshot (16 hclk cycles) and leaves free which events near the read it includes, so a test that failed the mutant would fail a correct design as well. We kept it as a survivor and wrote no test.

Rerun
~~~~~

We applied the new ``eco/tb.patch`` with ``make eco-src`` and ran the bench, the coverage and the three draws again on the patched RTL, each on at most three cores:

.. code-block:: text

   signoff run signoff/forestay_rbp_eco1.toml -j 3 --only bench,coverage --out build/signoff/eco_tests_bench
   signoff run signoff/forestay_rbp_eco1.toml -j 3 --only mutants --out build/signoff/eco_tests_mutants
   signoff run signoff/forestay_rbp_eco1.toml -j 3 --only mutants --seed 2 --out build/signoff/eco_tests_mutants_seed2
   signoff run signoff/forestay_rbp_eco1.toml -j 3 --only mutants --seed 3 --out build/signoff/eco_tests_mutants_seed3

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (eco_bench, eco_mutants, eco_mutants_seed2, eco_mutants_seed3)
     - After (eco_tests_bench, eco_tests_mutants, eco_tests_mutants_seed2, eco_tests_mutants_seed3)
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Simulation time of all runs
     - 2.8 s
     - 3.7 s (limit 40 s)
   * - Line and branch coverage
     - 100% (662 of 662), 100% (305 of 305)
     - 100% (662 of 662), 100% (305 of 305)
   * - Mutants, default draw, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Mutants, ``--seed 2``, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Mutants, ``--seed 3``, all and control
     - 25 of 30 (fail), 20 of 20
     - 26 of 30 (pass), 20 of 20

Mutant 23 is now caught, and the draw of seed 3 meets both bars. From eco_tests_mutants_seed3:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 560 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
   23,all,caught,test=both_resets,"...rbp_reset_sync.v:12: u_reset_sync.sync_stage[0] stuck at 1 ..."
   BENCH FAIL t=1159.567 ns test=both_resets: IN_STALL_COUNT reads 244, expected 243, the stall cycles
       from the synchronizer's release on (246 with the three edges before it)

The survivors of seed 3 are now 7, 8, 16 and 26, and those of seed 2 are still 10, 21, 100 and 103, as the table above expects. The default draw is unchanged, with mutant 13 set aside by rule and mutant 106 the only survivor.

The run ``test=core_reset`` simulates 55 us instead of 54 us. The bench's simulation time rose from 2.8 s to 3.7 s, mostly in ``test=both_resets`` (1.40 s against 0.70 s for the same 61 us of simulated time), whose stimulus did not change. Other jobs shared the machine during eco_tests_bench, and a first run of the same bench with the same RTL, eco_tests_try1, took 3.2 s in all.

``tile_count`` is not part of the sign-off command's runs, so we ran the bench that eco_tests_bench built by hand, and a build of the same bench with mutant 21 written into a copy of ``rbp_status_counters.v``:

.. code-block:: text

   build/signoff/eco_tests_bench/bench/obj/bench +test=tile_count +period_ns=0.7407
       TILE_COUNT carry: 65540 tiles in 1507526 cycles
       BENCH PASS
       Verilator: $finish at 1ms; walltime 14.656 s

   (mutant 21) bench +test=tile_count +limit_ns=1500000 +period_ns=0.7407
       BENCH FAIL t=1116674.567 ns test=tile_count: TILE_COUNT reads 12058628, expected 65540

The mutant's TILE_COUNT reads 0x00B8_0004. Its upper half counts every cycle once the lower half reaches 0xFFF8. One test that long is about four times the rest of the bench, and each gate-level run would repeat it, so we kept it out of the run list.

Not checked
-----------

- Only one mutant of the reserved-index term was drawn, in eco_mutants_seed3. The one-bit-cleared tile holds a record for every bit in every slot, which is the stimulus that a stuck or inverted input of the term needs.
- The existing tests draw random indices and meet the reserved index with a chance of about 2\ :sup:`-29` a record, so the reserved index is exercised by the ``reserved`` runs alone, with no resets and no configuration changes during a tile.
- The new test has no make target of its own that must fail on a bad input. The failing run eco_bench_rtl11 on the release 1.1 RTL stands in for it.
- Gate-level simulation of the patched netlist was not run.
- Mutants 103 and 7, 16 and 26 are shown equivalent by argument only. No proof or side-by-side run was made for them, and the sign-off draws still count them as survivors.
- Mutant 21 is killed only by ``tile_count``, which no sign-off run holds. Mutant 100 stays a survivor. Both stay in the counts of eco_tests_mutants_seed2.
- The tightened IN_STALL_COUNT check and the new ``core_reset`` part were not run against the release 1.1 RTL. Nothing in them depends on the reserved index.
- Mutant 23 was killed in eco_tests_mutants_seed3 by run ``test=both_resets``, at the end-of-step counter reads. We did not check on its own that the new part of ``test=core_reset`` fails on it too.
