b12 and b13: an ECO on the last-beat port path
==============================================

Sign-off run so11 read setup +3.3 ps at SS on ``s_axis_tlast`` to ``s_axis_tready`` in layout b11, against the +5.0 ps that release 2.0 keeps at 689.6 ps. Every other endpoint had +9.9 ps or more, and hold at FF was +6.3 ps (elsewhere; this path had +15.3 ps). The path has 64.6 ps between its two port budgets, which count from one reference register: in so11 the port pin took 7.1 ps, the input port buffer (BUFx6f in SLVT) 18.8 ps, the ready gate (OAI21x1 in SLVT) 14.1 ps, the output port buffer (BUFx6f in SLVT) 20.9 ps and the wire 0.4 ps. The fix was made as an ECO on b11's routed database, as the stage ``eco`` between detailed routing and fill (``flow/eco.tcl``). All runs used ``THREADS=8``.

Starting point
--------------

The landing check of commit 501ea3a ran the flow from synthesis to fill in a build folder of its own and wrote a final DEF equal to b11's, byte for byte (sha256 f2995459d8da). The layout of b11 is therefore rebuilt from the committed files, and b12 and b13 start from that database: their flow folder holds the stages of that run, kept by their stamps, and only ``eco`` and the stages after it ran.

Trial on so11's wires
---------------------

Each candidate was timed in the flow's timer on b11's filled database, with sign-off's SS and FF parasitics of so11 read back, in mode func at SS (setup) and FF (hold). The flow's timer gives this path no common-path credit, so its figures read about 56 ps below sign-off's at SS and 31 ps below at FF; the table gives the change that each edit made, which carries over. The nets of a changed pin keep their old parasitics here.

.. list-table::
   :header-rows: 1

   * - Edit
     - Setup at SS
     - Hold at FF
   * - none (flow's terms)
     - -52.2 ps
     - -15.8 ps
   * - input buffer BUFx2, output buffer BUFx4f
     - -2.1 ps
     - not timed
   * - input buffer removed, the port driving the gate and the ingest's buffer
     - +16.0 ps
     - -7.6 ps
   * - output buffer removed, the gate driving the port
     - +7.2 ps
     - -5.0 ps
   * - both buffers removed
     - +23.3 ps
     - -12.6 ps
   * - input buffer removed, output buffer BUFx4 (SLVT)
     - +9.3 ps
     - -3.9 ps
   * - input buffer removed, output buffer BUFx3, BUFx4f, BUFx5, BUFx8 or BUFx10 (SLVT)
     - +14.9, +14.7, +12.8, +11.3, +12.1 ps
     - -7.2, -7.3, -5.8, -4.9, -5.6 ps
   * - input buffer removed, output buffer BUFx5 or BUFx6f in LVT, BUFx6f in RVT
     - +8.0, +11.7, +4.8 ps
     - -4.4, -6.7, -5.0 ps
   * - input buffer BUFx3, BUFx4f, BUFx5, BUFx8, BUFx10 or BUFx12f (SLVT)
     - +0.9, -0.4, -4.4, -7.5, -5.9, -5.0 ps
     - -0.6, -0.1, +1.9, +3.3, +2.6, +2.4 ps
   * - the gate's A1 and A2 traded (OAI21 ORs them), ``s_axis_tlast`` on A2
     - +0.6 ps
     - +0.4 ps
   * - the ingest's buffer on the port BUFx2 in place of BUFx3
     - +0.5 ps
     - -0.3 ps
   * - input buffer BUFx3, A1 and A2 traded, ingest's buffer BUFx2
     - +2.0 ps
     - -0.3 ps
   * - the same, with output buffer BUFx5 or BUFx8
     - -1.3, -2.8 ps
     - +1.7, +2.5 ps
   * - input buffer BUFx4, A1 and A2 traded, ingest's buffer BUFx2
     - -6.7 ps
     - +3.6 ps

A smaller buffer is slower at these loads (1.1 fF behind the input buffer, 4.4 fF at the output port), so the sizing down that so11's record proposed would have lost setup. Taking a buffer out gains the most, and trades hold for setup at about two to one.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Result
   * - b12
     - The input port buffer removed, so that ``s_axis_tlast`` drives the gate's A1 and the ingest's buffer, and the output port buffer a BUFx4 in place of the BUFx6f. Three nets routed again with every other wire held
     - Stage ``eco``: the port path +9.5 ps in the flow's terms, every other path +11.1 ps of setup and +6.9 ps of hold over the four scenes, no router violation, 325 s. ``signoff run --only slack,electrical`` (1450 MHz): setup +13.0 ps at SS on the port path and +9.9 ps at worst (``u_ingest.row_first`` to the input buffer), hold +11.3 ps at FF on the port path and +6.3 ps at worst; but the electrical check's ``port_buffers`` item failed on ``s_axis_tlast``, a port that meets logic with no buffer between. Dropped
   * - b13
     - The input port buffer kept as a BUFx3 in place of the BUFx6f, the gate's A1 and A2 traded, and the ingest's buffer a BUFx2 in place of the BUFx3 that repair had left (commit e266e5b). Four nets routed again with every other wire held
     - Stage ``eco``: the port path +2.0 ps in the flow's terms (-52.5 to -50.5 ps), every other path +9.0 ps of setup and +6.9 ps of hold over the four scenes, no router violation, no unrouted net, 97,623 cells and 17,529.5 um2. ``signoff run --only slack,electrical`` (1450 MHz): both passed; setup +5.3 ps at SS on the port path, which is the worst endpoint, then +9.9 ps; hold +15.0 ps at FF on the port path and +6.3 ps at worst. The ingest path to ``in_stall_event`` read +12.5 ps. Equivalence of the final netlist with the RTL passes. Final DEF sha256 1b6aa6953ed4. This is the layout of release 2.0

The trial's +2.0 ps and sign-off's +2.0 ps on b13 agree, so the rerouted wires of the four nets cost nothing measurable. The margin kept is met by 0.3 ps. A larger gain needs either the port without its buffer, which sign-off's electrical check rules out, or an OAI21 stronger than OAI21x1 in SLVT, which the kit does not have; ``s_axis_tlast`` to ``s_axis_tready`` stays the block's worst setup path at 689.6 ps.

The sign-off's ``tool:`` row
----------------------------

``signoff run signoff/forestay_rbp_1450.toml --only drc`` (signoff 1.6d, run drc_retry, 16 min) on b11's final DEF read the same 86 M4.S.2 markers inside the abstract of ``fakeram_256x128`` as so11, and no other marker, so the row stays in ``signoff/pending``.

In the run table, the rows of b12 and b13 give the ``eco`` stage's figures in the flow's terms, and ``check_slack_before_ps`` and ``check_slack_after_ps`` give sign-off's setup at SS on the port path in so11 and after the ECO.

Bad cases of the stage
----------------------

``make eco-bad THREADS=8`` on b13's routed database: with the ready gate's A1 moved onto ``s_axis_tlast`` itself, the stage stopped with "the gate's A1 is not driven by a port buffer"; with a BUFx4 as the input port buffer in place of the BUFx3, the port path read -6.8 ps in the flow's terms against -6.7 ps in the trial, and the stage failed on ``flow-eco-port-path``. Run again after the bad case was added to it, the stage wrote the same database as before, so fill, GDS and views were kept.
