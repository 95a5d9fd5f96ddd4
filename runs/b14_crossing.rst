b14: the layout of the mended configuration crossing
====================================================

A core reset alone let the core capture the configuration held from before the reset, whenever the register side had made an odd number of transfers since ``hresetn``. A write during the reset then reached the core only after the first tile had been taken with the old OFFSET_MASK or ENABLE. A write that launched a transfer just before the register side saw the reset also cleared CFG_PENDING without any capture. Both came from the toggle handshake of ``rbp_config_crossing``, whose two ends reset separately: the core reset cleared the acknowledge and the request synchronizer, while the request kept its level.

The mend returns the request to 0 as soon as the register side sees the core stop, clears the core's acknowledge one cycle after its running level falls, and lets CFG_PENDING and CORE_READY follow an acknowledge only while the core is seen running (commit 9a73bf9). The unit test ``config-crossing`` failed on the old crossing with 24 stale captures and 24 early CFG_PENDING reads and passes on the new one. The extra bench ``tests/resets/core_reset_config_tb.sv``, which the sign-off runs with the main bench, fails after one transfer on the old crossing and passes on the new one.

Layout
------

The RTL change reaches synthesis, so run b14 rebuilt the layout from synthesis with the flow of release 2.0 and ``THREADS=8``. Synthesis gave 68,919 cells with 27,420 registers. Every stage figure is close to b11's, the layout under release 2.0's ECO.

.. list-table:: Stage figures in the flow's terms (setup at SS without common-path credit on the port path)
   :header-rows: 1

   * - Stage
     - b11 setup WNS
     - b14 setup WNS
     - b14 hold WNS
     - b14 cells
     - b14 time
   * - place
     - +3.5 ps
     - +4.4 ps
     - +24.5 ps
     - 87,277
     - 103 s
   * - cts
     - -54.0 ps (two endpoints)
     - -52.8 ps (one endpoint)
     - +6.0 ps
     - 94,458
     - 820 s
   * - global_route
     - -54.5 ps
     - -53.7 ps, overflow 1
     - +8.0 ps
     - 96,645
     - 885 s
   * - detail_route
     - -52.5 ps
     - -52.0 ps, 0 violations
     - +7.4 ps
     - 96,920
     - 878 s
   * - eco
     - -50.5 ps (b13)
     - -51.3 ps
     - +7.4 ps
     - 96,920
     - 667 s

The only negative endpoint after the tree is ``s_axis_tlast`` to ``s_axis_tready``, which sign-off times with about 56 ps of common-path credit that the flow does not give. The whole flow from the automotive set-up to the views took 64 min on this machine.

ECO stage
---------

The first two runs of the stage stopped. In b14 the repair after the tree had taken out ``tlast_ingest_buffer``, which placement adds for the ingest's loads on ``s_axis_tlast``, and left its own slew buffer (``load_slew127047``, a BUFx4 in LVT) on the port in its place. The stage now finds that buffer as the port's one load besides the port buffer. The second run then gained 0.7 ps, below the 1.0 ps that the stage asked for. The port buffer was already a BUFx3 in SLVT here, so only the pin trade and the ingest's buffer (+0.6 and +0.5 ps in the trials of ``runs/b12_port_eco.rst``) could gain. The stage now asks for half the trial gain of the changes that it makes: 1.0 ps when it also resizes the port buffer, 0.55 ps otherwise. Its slower bad case became a BUFx3 in RVT (-10.6 ps, failed as it must), since a BUFx4 no longer fits the sites of a BUFx3.

Checks on the layout
--------------------

- ``make floorplan-check`` on the placed DEF: every item passes but the region density, 61% in the densest region and 11 regions over 58% (mean 52%), as in b11.
- The same script on the final DEF (``FLOORPLAN_DEF=build/flow/final.def``): every item passes, the routing layers included (953 clock trunk nets on M6 and M7, no signal above M7), but the region density, 70% in the densest region and 30 regions over 58% (mean 56%), since the tree, hold buffers and repair come after placement.
- ``make check-clock-layers`` on the final DEF: 953 trunk nets, nets into clock gates counted, none unrouted and none with more than pin-access wire off M6 and M7. The old rule counted 922 in b13.
- ``make eco-bad``: both bad cases failed as they must.
