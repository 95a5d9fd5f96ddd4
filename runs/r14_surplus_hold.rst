r14: surplus hold buffers on setup-critical paths
=================================================

Sign-off run so8 of layout r13 passed every check but the ``tool:`` item and the goals, but read +4.2 ps of setup at SS, short of the +8.0 ps that this release keeps (``runs/so8_signoff.rst``). Run r14 traces that path and mends it in the flow. The RTL is that of commit 3a0110c, unchanged.

Cause
-----

The worst path at SS in so8 runs from the input port ``m_axis_tready`` to the formatter register ``u_sorter.u_formatter.data_q[225]``, through two HB1xp67 hold buffers (``hold148963`` mid-path, on the select of 22 registers, and ``hold142255`` at the D pin), which take 65 ps at SS. A timing run of r13 with the flow's timer and sign-off's FF parasitics read 48.4 ps of hold slack at that D pin. The hold buffers had been put in by hold repair after the tree, and the clocks changed after that: the clock step at global route of r13 sizes and copies tree buffers, and the repairs there see the new clock, but no step takes out a hold buffer that the new clock no longer needs.

On these port paths the flow reads about 4 ps more setup slack than sign-off (flow +8.1 ps, sign-off +4.2 ps on ``data_q[225]``), since the two place the reference register's arrival differently. The flow's own worst path is the port-to-port path ``s_axis_tlast`` to ``s_axis_tready``, which sign-off reads with common-path credit and at over +10 ps.

Change
------

``flow/global_route.tcl``, surplus hold buffers: after the repairs at global route, every hold buffer (HB1 to HB4) on a path within 10 ps of the setup margin at SS is removed, if every path through it keeps the hold margin and 4 ps more at FF in both modes once the buffer's own delay there is taken off. The 10 ps cover the difference from sign-off on the port paths and what legalizing and routing again cost.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r14-A
     - r13, with ``repair_routed_timing`` at detailed route given ``-more_rounds -all_gains``
     - The same figures as r13 after detailed route (+4.0 ps, +7.5 ps, 97,699 cells). Not kept
   * - r14-B
     - r13, with the surplus hold buffers removed on paths under the setup margin (10 ps) alone
     - Global route: 2 hold buffers removed (``hold148963`` and ``hold142255``), hold +8.0 ps. After detailed route +4.0 ps setup and +7.6 ps hold in the flow's terms, 97,697 cells, no router violation. ``hold148976``, on the next formatter path that sign-off would read near +4 ps, was not yet under the margin when the step ran, and stayed. Not kept
   * - r14
     - B, on paths within 10 ps of the setup margin
     - Global route: 18 of 24 hold buffers removed, each with 41.7 to 50.0 ps of hold at FF through it before and 25.8 to 26.5 ps of its own delay there; hold +8.0 ps, 3 congested places. After detailed route +4.0 ps setup and +7.5 ps hold in the flow's terms (the flow's worst setup path is the port-to-port path), 97,681 cells, 17,472.4 um2, no router violation, 0 register clock pins over 50 ps. Kept

Sign-off
--------

``signoff run --only slack`` on the working build of r14, before its whole run, read setup +19.4 ps at SS and hold +7.2 ps at FF, with the worst setup path again from ``m_axis_tready`` to a formatter register. The whole sign-off run so9 (``runs/so9_signoff.rst``), from a fresh clone of ac86e85, read setup +19.4 ps at SS and hold +7.2 ps at FF, with 97,681 placed cells, 17,472.4 um2 and 64.77 mW of standard-cell power.
