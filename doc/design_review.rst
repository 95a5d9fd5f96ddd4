Design review
=============

The architecture plan was reviewed against the requirements alone before design work started, and again for a second set of cases. Each finding below was worked through as a concrete case. The table gives the failing case, its severity, the fix that is now in the specification, and the bench run or layout run that covers it. Bench runs are named by their plusargs (``test=tiles`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A 64-beat tile right after a full tile waits for the predecessor's 256 beats and leaves about 221 cycles after its last beat
     - serious
     - Ingest holds a tile's last beat while the previous readout has more than G rows left (G = 47 minus the latency table's total, 24 at 16 keys). Readout starts after the later of the last row write and the end of the previous readout
     - ``test=tiles`` (48-cycle assertion on every tile, short and one-beat tiles behind full ones). Timing of the ``s_axis_tlast`` to ``s_axis_tready`` path at both corners
   * - DR2
     - The planner finishes after the first beat is formed, the window store overflows and readout stalls (7.94 pairs a cycle)
     - serious
     - The plan is registered by cycle 16, seven cycles before the first beat. The window store is sized from the credit loop plus one window in reserve
     - Assertion in the formatter that the plan is valid when a tile's first beat takes it (every run). ``test=workload`` measures 256 cycles a tile
   * - DR3
     - One count byte repeated across lanes stores 1 in all eight counters of a new word, and back-to-back updates to two lanes of a word lose a count
     - serious
     - Lane data is the count byte ANDed with a one-hot lane select. The first write of a word writes every lane. Forwarding by word address
     - ``test=records`` (several voxels in one word, consecutive and far apart). Degree counter unit test
   * - DR4
     - Waiting for the last read and lookup before raising ``s_axis_tready`` costs 4 cycles a tile. Clearing valid flops at the new tile's first beat corrupts the old tile's last lookups
     - serious
     - ``s_axis_tready`` rises on the prediction. The free test is made at the first row write and first update. A four-entry input buffer. Valid flops clear at the first update
     - ``test=workload`` (256 cycles a tile). ``test=backpressure`` with stalls across the hand-over, compared with the model
   * - DR5
     - A transfer in the first cycle after a reset is lost (hresetn synchronizer, registered ``s_axis_tready``)
     - serious
     - ``hresetn`` is a synchronous reset with no synchronizer. ``s_axis_tready`` is gated by the asynchronously asserted core reset
     - ``test=core_reset`` and ``test=ahb_reset`` (a beat and an AHB access in the first cycle after each reset)
   * - DR6
     - After one domain's reset the core runs on defaults while AHB reads programmed values. A write during a tile gives the tile its successor's TILE_SIZE
     - serious
     - The register file resends the whole configuration after either reset. The core holds ``s_axis_tready`` low until it has one. Configuration captured at a tile's first beat. After a core reset the hclk side returns its request to 0, so the core takes only a transfer launched after the reset
     - ``test=core_reset``, ``test=ahb_reset`` (one and two prior writes), ``test=config`` (write in mid-tile). Unit test ``config-crossing`` (a core reset alone after one and two transfers with a write during it, and a write ending in each hclk cycle around the reset's start, with STATUS read in every cycle)
   * - DR7
     - SRAM derates fail the constraint check, and an early derate on checks cuts the SRAM hold check below 50 ps
     - serious
     - SRAM cell delays SS 0.90 and 1.17, TT 0.90 and 1.10, FF 0.86 and 1.10. Aging on setup checks only. Hold checks never below 50 ps
     - ``signoff run --early`` in CI (sdc check). Whole sign-off run, slack at FF on every SRAM input
   * - DR8
     - The eastern third reaches 64 to 74% after repair while the west is near 18%
     - serious
     - The window store runs along the middle band, split by slot. No region is planned above about 55% at placement
     - Placement run with its density map and picture in runs/. The floorplan check reports each region's density
   * - DR9
     - Null records take middle ranks, so beats address fewer than eight banks
     - moderate
     - Null records rank last in their slot
     - ``test=records`` (nulls in several banks) and the bench assertion on every beat
   * - DR10
     - W = 0 divides by zero, and a TILE_SIZE of 0 or 1 gives no plan or 2,048 work tiles
     - moderate
     - n = max(1, ceil(W/T)), no cuts when W = 0. TILE_SIZE is a power of two from 64 to 2,048, and other writes are refused
     - ``test=config`` (all-null and one-record tiles, every legal TILE_SIZE, illegal writes). Planner unit test
   * - DR11
     - Pin channels beside the macros get no taps from the stock insertion, and hold buffers crowd them
     - moderate
     - Taps in narrow channel rows by script. Only the read select and first hold buffer of each SRAM input in a channel
     - ``signoff run --early`` tap rule on the placed design. Floorplan check
   * - S1
     - Three 8-beat tiles with last beats 8 cycles apart meet a planner that is busy for 23 cycles a tile. Later tiles get an old plan, and the third leaves 56 cycles after its last beat
     - serious
     - Counts are copied into the planner at the tile's end. The last-beat hold also waits until the previous tile's first beat has taken its plan
     - ``test=tiles`` (three 8-beat tiles back to back, plan and latency checked). Formatter assertion
   * - S2
     - A reset of one domain clears held crossing data while the other domain captures it, so the core can take a mixed TILE_SIZE
     - serious
     - Held crossing data has no reset in either direction. Each reset's minimum length covers a capture already under way
     - ``test=both_resets`` (resets asserted in each cycle of a configuration and a snapshot transfer)
   * - S3
     - The 18-row hold spends the latency spare, so a stage added later breaks the bound for a short tile behind a full one while the workload still passes
     - serious
     - The hold threshold is 47 minus the latency table's total and is recomputed with every added stage. The true spare is stated
     - ``test=tiles`` (short tile right behind a full one)
   * - S4
     - An output register that only sees a registered ``m_axis_tready`` loses or repeats a beat when ready falls
     - serious
     - ``m_axis_tready`` drives the output register's load and the skid buffer's pop directly. Only the stall sent upstream is registered
     - ``test=backpressure`` (ready toggling every cycle). Timing of the ``m_axis_tready`` enable tree
   * - S5
     - When the east stalls, sorted keys that leave the network have no storage and are overwritten
     - serious
     - An order queue with one entry for each window in flight. Readout issues a window only against a credit that covers the window store and the queue
     - ``test=backpressure`` (30-cycle stalls with windows in the network)
   * - F1
     - The ``s_axis_tlast`` to ``s_axis_tready`` path has 740.7 - 300 - 300 - 25 = 115.7 ps for an input buffer, one gate and an output buffer at SS with aging
     - moderate
     - The gate sits beside the west pins with the hold flag registered next to it. The path is timed at both corners like any other
     - Sign-off timing of ``s_axis_tready`` in mode func

Review of the routed block
--------------------------

The landed tree at commit b813c7b (layout of run r08, sign-off run so2) was read once more against the requirements, without running the flow. Each finding was then shown by a run or a test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Finding
     - Severity
     - Fix
     - Shown by
   * - R1
     - The project's transition check read 42.8 ps as the worst clock pin at SS, sign-off 63.5 ps at TT on ``u_ingest.row_records[129]``
     - serious
     - The check reads its extracted parasitics back from a SPEF. The tree's sink clusters are held to 30 um across, and clock nets that drive only buffers and clock gates run on M6 and M7
     - Both set-ups printed side by side on r08 (``runs/r09_outline_channels_clock_leaves.rst``). The transition check on r08 and on each later layout. Clock slew in the whole sign-off run
   * - R2
     - One V0.M1.AUX.3 marker in ``remap137125`` (AO22x1, flipped)
     - moderate
     - Vias on cell pins stay inside the pins' M1, so none lands on a horizontal pin arm
     - DRC in the whole sign-off run
   * - R3
     - 75% in the tile buffer pin channels and 35 congested places in the strip under the buffer row (DR8)
     - serious
     - Pin channels of 16 um, and a 2.7 um routing channel without rows under the buffer row
     - Global route and the floorplan check against r08
   * - R4
     - The outline followed the synthesized netlist, and the die was 1.591:1
     - moderate
     - Die and core written into the floorplan settings; the stage fails if they change. Die 1.6:1 within the frozen area
     - The floorplan stage and the outline check
   * - R5
     - A control mutant in the ingest's hand-over flags survives, with only a note that the ports cannot show it
     - moderate
     - None in the design: it is shown equivalent at every port under the minimum core reset
     - Side-by-side bench runs and the proof ``make proof-mutant-106`` with its bad case (``tests/mutants/README.rst``)
   * - R6
     - The committed picture showed mostly the M8 and M9 grid
     - minor
     - A placement picture by unit and a congestion picture at global route
     - ``make picture-units`` and ``make picture-congestion``

Review of release 1.0
---------------------

Release 1.0 (commit 1d7bb06, layout r10) was read against the requirements after a clean-checkout rebuild, without any further flow run. These findings came with the work to take out the cells that the layout adds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan still gave 82,000 as the planned size, beside 106,257 placed cells at the smallest sort window
     - minor
     - The plan gives the block's own estimate at 16 and at 32 keys, synthesized and placed, and the README uses it. The locked ceiling stays
     - ``make size-estimate`` (run r11) and the release layout's count
   * - V2
     - CI linked ``build`` to the folder of a working checkout, so a landing's CI could take flow stages from a working run
     - moderate
     - CI keeps a build folder of its own under ``/var/cache``. The README says what CI rebuilds and what it reuses
     - ``.ci/run`` and a CI run from an empty folder
   * - V3
     - The hand-placed pins ``core_clk``, ``s_axis_tlast`` and ``s_axis_tready`` reached 0.096 um past the die in the DEF and the abstract
     - minor
     - Each shape is placed by its centre half its length inside the die, so it ends on the edge
     - ``make check-lef-pins`` on the release layout

Review of the ECO plan
----------------------

The plan for the functional ECO of release 1.2 (a fourth record check that drops a valid record with IN_INDEX 0x1FFF_FFFF, added as a patch to copies of the RTL, model and testbench and as a scripted stage on layout r14) was read against the requirements, the interface, the ingest RTL and the sign-off command's help on frozen layouts and equivalence, before any of it was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A one-beat tile with one valid reserved-index record in slot 3 (OFFSET 5, mask bit set). If the term gated only the row register, the histogram would already have counted the record through ``head_keep`` on the same edge, giving W = 1 where 0 is required. Gating every endpoint would cost over 700 gates
     - serious
     - The term joins ``head_keep`` of each slot, and no flop is added. The endpoints behind ``head_keep`` are timed at SS before and after the ECO against the +8.0 ps margin
     - ``test=reserved`` (the one-beat tile first), and the endpoint table of the ECO run record
   * - E2
     - A null record (VALID 0) carrying the reserved index. An RTL that left VALID out of the term would count it in DROP_COUNT, and the random null records of the bench carry that index once in 2\ :sup:`29`
     - moderate
     - The tests add null records with the reserved index, with DROP_COUNT unchanged
     - ``test=reserved`` (null records in slots 0, 2, 5 and 7, and a tile of null records only), mutants of the patched bench
   * - E3
     - The incremental route moves neighbouring nets and clock trunks, and ``[frozen]`` compares the clock tree's cells, places and sinks, not its wires, while r14 has little clock transition and hold in hand
     - serious
     - Every unchanged net keeps its wiring while the changed nets are routed, the clock nets above all. An own check compares every clock net's wiring with r14's
     - ``make check-clock-wiring`` on the ECO'd layout and its bad case, and the whole sign-off run of the ECO'd layout
   * - E4
     - The ECO stage would read sign-off's parasitics, which neither make nor CI produces
     - moderate
     - The stage reads the flow's own extraction of r14 from the views stage, cached by content like every stage
     - ``make eco-route`` in CI, from an empty folder and from one that holds r14's stages (README)
   * - E5
     - The ECO's configuration carried none of the three goals of release 1.1, so its run would show no goal open although the ECO adds cells and power
     - moderate
     - The three goals are carried over unchanged and listed in ``signoff/pending`` with the ECO's figures
     - The whole sign-off run of the ECO's configuration

Review of release 1.1
---------------------

Release 1.1 (commit 8b4a5ed, layout r14) was rebuilt from a clean checkout with an empty build folder. The flow gave the same final DEF as sign-off run so9 (sha256 35d1f22895a7) in 34 min, and the sign-off run passed every check that it reached before it was stopped on purpose.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V4
     - The README and the release notes rebuilt release 1.0 from a tag, and a clone carries no tag
     - moderate
     - Releases are named by commit, with the commands that rebuild each one
     - README (Releases)
   * - V5
     - The integration notes gave the ``core_rst_n`` bound of r14 by one method and that of r12 by another
     - moderate
     - ``make reset-bound`` times the bound one way on any layout and says how, and fails on a late arrival in its bad case
     - ``make reset-bound`` on r14 and on the ECO'd layout (integration notes)

Review of the speed grade plan
------------------------------

The plan for release 2.0 (a new base with the function of release 1.2, closed at a ``core_clk`` period of 689.6 ps and signed off at 740.7 and 689.6 ps on one layout) and release 1.2 itself were read against the requirements, the plan's latency table and credit loop, and the RTL of the formatter and the top, before the new base was built. The ids below belong to this section.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A register on the tile-buffer read data moves tile N's last degree lookup onto the cycle of tile N+2's first update, which wins the bank's one read port and clears the word-valid flops, so the last row's lookups read cleared words
     - serious
     - A stage between the tile-buffer read and the lookup must delay the updates by the same cycle, with one more forwarding stage and a longer recent-write window in the free test, or go after the lookup. The same holds before the row write. No such stage was added
     - ``make unit-pingpong``: ten back-to-back full tiles whose last rows and the next-but-one tile's first rows share degree words, against the reference model, with 256 cycles a tile and the latency checked, in four states and in two; its bad case fails at tile 2
   * - S2
     - Stages before and after the fill lengthen the credit loop beyond what the store and the 4-bit credit counter hold (265.8 cycles a tile, or a counter that wraps)
     - serious
     - Every stage from the credit test to the credit return counts in the loop. The store holds 2 x (ceil(loop / 2) + 1) rows, the queue matches, and the counter width, G and the stage counts derive from one set of constants in the top. Synthesis stops on a mismatch or G below 3
     - ``test=workload`` at 256 cycles a tile, the credit assertion in every bench run, and ``make unit-credit-loop`` (16 and 32 keys), with bad cases of a late, slow, doubled and stuck credit
   * - S3
     - One register on ``m_axis_tready`` halves the throughput, and the released skid structure lets the port reach 681 load enables (-31.6 ps at 689.6 ps)
     - serious
     - Three clock-gated output entries behind a multiplexer with a registered select. ``m_axis_tready`` reaches only the select copies, full flags and stall
     - ``test=backpressure`` against the model and ``test=workload``, ``make unit-formatter`` under random, long and single-cycle stalls, and the SS slack of every ``m_axis_tready`` endpoint in the flow and in sign-off (``runs/t1_trial_689.rst``)
   * - S4
     - A stage after the fill costs some 768 scan flops, 276 um2 and about 1.4 mW, so the budgets allow only a handful
     - moderate
     - Each fix is costed in flops, cells and power in the endpoint table before it is made, and stages go only where failing paths are
     - The endpoint table of ``runs/t1_trial_689.rst`` and the figures of each run there
   * - S5
     - The 1.35 GHz and 1450 MHz goals judged one layout differently, and the 1450 column had no area goal
     - moderate
     - Both configurations carry release 1.1's goals on cells and area and the grade's budgets. Power is judged at each configuration's clock: 64.0 and 67.0 mW at 1.35 GHz, 68.7 and 72.0 mW at 1450 MHz
     - Both whole sign-off runs on the same final DEF
   * - V6
     - f5da438, named as release 1.2, did not run every step of its ``make signoff`` from a clean checkout
     - moderate
     - A release commit is one whose ``make signoff`` runs every step from a clean checkout. Release 1.2 is 2d65d3c
     - The README's release table, which gives the clean-checkout run of 2d65d3c
   * - V7
     - The picture of release 1.2 was drawn from run eco1-G while its caption named eco1-H
     - minor
     - The picture is drawn again from eco1-H, and each picture names the run that drew it
     - ``doc/layout_eco.png`` (209 added cells, eco1-H) and the release notes of 1.2
   * - V8
     - The plan had ``m_axis_tready`` feed only a register, the RTL let it reach 681 enables, and no review row recorded the change
     - moderate
     - Covered by S3
     - As S3
   * - V9
     - CI took 58 min 40 s from an empty folder and 40 min 7 s warm, against an aim of 30 minutes
     - moderate
     - The ECO's edit and route, 21 min of the warm run, leave CI with the ECO. The warm run reuses every layout stage whose inputs did not change
     - CI times of release 2.0 in the README
   * - V10
     - ``u_ready_gate`` instantiated a kit cell in the top-level RTL
     - minor
     - The gate is behind the wrapper ``rbp_ready_gate``, as the SRAMs, clock gates and synchronizers are
     - ``rtl/rbp_ready_gate.v``, and the equivalence of the final netlist with the RTL

Results
-------

- DR1 to DR6, DR9, DR10 and S1 to S5: the ten bench runs pass in the whole sign-off runs so1 to so4, with 256 cycles a tile and a worst latency of 46 cycles in ``test=tiles``. The one control mutant that survives is shown equivalent (R5).
- DR7: the sdc check passes in runs so1 to so4, and hold at FF passes on every SRAM input in mode func.
- DR8: not met after three attempts. The densest 30 um region is 60% at placement in run r10 (68% in r08), in the band just above the tile buffer row, against about 55%; the mean over the core is 53%, which the frozen outline sets. The floorplan check lists it as open.
- DR11: the tap rule passes in the early run on the placed DEF and in the placement check of runs so1 to so4.
- F1: mode func passes setup and hold at every corner in runs so1 to so4. From run r10 on, the flow reads the path as met after the tree as well.
- R1: the project's transition check read no wire at all; after the fix it read 67.3 ps on r08, equal to sign-off at SS. With 30 um clusters and the clock nets above the registers on M6 and M7, so4 reads 42.5 ps at TT at the registers, and the check 46.6 ps at SS on every clock-network pin of r10, with all 1,114 trunk nets on M6 and M7.
- R2: so3 and so4 find no V0.M1.AUX.3 marker and no marker of any rule but the ``tool:`` item, in the windows that they drew.
- R3: at global route 1 congested place in r09 and 4 in r10 against 35 in r08, with the densest region as under DR8. The floorplan was kept.
- R4: the floorplan stage builds the frozen outline, die 275.832 x 172.260 um (1.601:1, 47,515 um2), and the goal on die area passes in so3 and so4.
- R5: the side-by-side bench runs differ at no port, and ``make proof-mutant-106`` proves the mutant equal in 69 s; its bad case fails as it must. The sign-off command, which takes no outside proof, still counts it as a survivor (19 of 20).
- R6: ``doc/placement_units.png`` and ``doc/congestion_global_route.png`` show r10, and the README shows them beside the routed picture.
- V1: ``make size-estimate`` (run r11, flow of release 1.0) gives 69,749 synthesized and 94,796 placed cells at 16 keys, and 101,954 and 136,791 at 32 keys on an outline by the plan's rule. With the flow of release 1.1 (run r13) the estimate gives 87,784 placed cells at 16 keys and 126,081 at 32 keys, and the block holds 97,681 cells after routing at 16 keys (run r14). The plan and the README give these figures.
- V2: ``.ci/run`` links ``build`` to ``/var/cache/forestay_rbp/ci-build``. A run from an empty folder showed that the RTL checks of ``make ci`` came before the automotive set-up that they read, and failed; they now follow it. ``.ci/run`` with an empty HOME from a fresh clone of commit 79fb4f7 and an empty CI folder rebuilt the set-up, synthesis and every layout stage and passed 7 of 7 steps in 30 min 22 s, at a peak of 11.1 GB. Later landings reuse the stages whose inputs did not change.
- V3: in r12 the three pins end on the die edge in the DEF and the abstract, and the DEF places ``core_clk`` from 172.068 to 172.260 um on a die 172.260 um high and the two west pins from 0 to 0.192 um. ``make check-lef-pins`` passes in so7 and notes no pin past the die.

- E1: ``test=reserved`` begins with the one-beat tile of E1. It fails on the release 1.1 RTL with W = 1 and LAST_PLAN 0x00040041 (run eco_bench_rtl11) and passes on the patched RTL (eco_bench). The endpoint table of ``runs/eco1_layout.rst`` gives every endpoint behind ``head_keep`` at SS before and after the ECO: the worst is ``step_kept[2]`` at +8.1 ps in the flow's terms (eco1-H) and the sign-off run so10 reads +15.8 ps of setup at SS over the whole block.
- E2: the null records of ``test=reserved`` carry the reserved index in slots 0, 2, 5 and 7 and leave DROP_COUNT unchanged on both RTLs. The mutant draws of the patched bench are in ``runs/eco1_bench.rst``.
- E3: the route holds 100,337 nets while it routes the changed ones and frees only signal nets near a fault. ``make check-clock-wiring`` finds all 3,071 clock nets of eco1-H wired as in r14, and its bad case fails on a clock wire shifted by 0.144 um. In so10 the clock slew at the registers (28.5 ps at TT), the mean clock arrivals and hold at FF (+7.2 ps) are those of so9.
- E4: ``make eco-route`` reads ``build/flow/views/forestay_rbp.SS.spef`` of the views stage and is a step of ``make ci``. CI took 58 min 40 s from an empty folder and 40 min 7 s from one holding r14's stages, with the ECO's edit and route 21 min of the latter, both while so10 shared the machine (README).
- E5: ``signoff/forestay_rbp_eco1.toml`` carries the three goals of release 1.1 unchanged, and ``signoff/pending`` lists them with the ECO's figures. so10 reads them open at 97,890 cells, 17,502.7 um2 and 65.02 mW.
- V4: the README names each release by its commit (1.0: 1d7bb06, 1.1: 8b4a5ed, 1.2: f5da438) and gives the commands that rebuild it. The release notes of 1.1 no longer name a tag.
- V5: ``make reset-bound`` reads 105.3 ps at ``u_config_crossing.u_request_sync.sync_stage[0]`` and 165.2 ps to ``s_axis_tready`` on r14, and the same on the ECO'd layout (``make eco-reset-bound``, eco1-H). Its bad case, a late arrival on ``core_rst_n``, fails. The integration notes give these figures.

Speed grade plan (release 2.0):

- S1: ``make unit-pingpong`` runs ten back-to-back full tiles whose last rows and the next-but-one tile's first rows share degree words, in four states from unknown flops and in two from a random start, against the reference model, at 256 cycles a tile and a worst latency of 24 cycles, and its bad case (the first update of a tile counting on the old tile's words) fails at tile 2. No stage was added between the tile-buffer read and the lookup or before the row write.
- S2: the 12 bench runs of the locked testbench pass in so15 and so16 (and so11 before the ECO) with 256 cycles a tile and the credit assertion in every run. ``make unit-credit-loop`` measures a 24-cycle loop at 16 keys and 33 at 32 keys, equal to the derived loop, and its four bad cases fail.
- S3: ``make unit-formatter`` passes under random, long and single-cycle stalls at 16 and 32 keys, and its bad cases fail. In the trial the ``m_axis_tready`` endpoints went from 563 failing at -57.5 ps after the tree (run t1) to 34 at -15.8 ps (b1), which repair at global route closed. In so11 and so15 no ``m_axis_tready`` path is among the worst at SS (``runs/t1_trial_689.rst``).
- S4: the endpoint table of ``runs/t1_trial_689.rst`` gives each cause with its cost before the fix and its figure after.
- S5: both configurations carry the goals and budgets on cells, area and power. so15 and so16 read the same final DEF (sha256 1b6aa6953ed4, layout b13), as so11 and so12 did before the ECO (f2995459d8da, b11).
- V6: the README names 2d65d3c as release 1.2 with its clean-checkout run. Release 2.0's ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of e266e5b with an empty build folder ran every step in 2 h 44 min 10 s (so13, so14). It rebuilt b13 (final DEF 1b6aa6953ed4, as in the working build), every own check passed but the drop-in check, which ``signoff/pending`` lists, and both sign-off runs failed only on ``rebuilt`` besides the listed items, since that commit still held b11's views; b13's views, equal to that build's byte for byte, were committed next. The lock check was not applicable there, the clone lying outside the project's folder. The release commit's own clean-checkout run was not made; so15 and so16 in the working build are the release's record.
- V7: ``doc/layout_eco.png`` is drawn again from eco1-H and shows 209 added cells.
- V8: as S3.
- V9: the ECO's steps of release 1.2 left CI, and the ECO stage of release 2.0 (``flow/eco.tcl``, about 5 min) is part of the flow through fill. ``.ci/run`` with an empty HOME, in a fresh clone of commit e266e5b whose ``build`` linked to an empty folder of its own, passed 11 of 11 steps in 36 min 24 s, and in 14 min 56 s when run again on the same folder, both while a sign-off run of the clean-checkout ``make signoff`` (so13, then so14) shared the machine at ``-j 4``. From an empty folder the stages of the tree, global route, detailed route and ECO took 21 min 34 s, which holds CI above the 30 minutes aimed at whenever a change reaches synthesis or the layout. Warm, the lock, design, bench, coverage and mutants of the 1450 MHz configuration took about 5 min and the two early runs about 6 min.
- V10: ``rtl/rbp_ready_gate.v`` holds the kit cell, and the equivalence check of so15 passes on the final netlist, in which the ECO has traded the gate's A1 and A2.

Not covered by either review: the clock tree and its trunk layers, the power grid in detail, scan stitching and the crossing structure after layout. These are covered by the first full layout and its sign-off run.
