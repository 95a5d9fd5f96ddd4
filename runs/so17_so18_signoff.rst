so17 and so18: both grades on layout b14
========================================

Layout b14 is the layout of the mended configuration crossing (``runs/b14_crossing.rst``), built from synthesis at commit d8e819a with ``THREADS=8``. Its final DEF has sha256 926d82e38289, and its views were committed before the runs, so the ``rebuilt`` check compares them. Both runs ran in the working build with ``-j 8 --record``, one after the other, and renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Time
     - Result
   * - so17
     - ``signoff/forestay_rbp_1450.toml``
     - 76 min 5 s
     - SIGNOFF OPEN, 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record
   * - so18
     - ``signoff/forestay_rbp.toml``
     - 78 min 47 s
     - SIGNOFF OPEN, 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record

The project's checks, the view checks, equivalence and the reset bound ran beside so17, as separate make calls, and ``make check-macro-pin-spacing`` after it, on so17's markers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - so15 (b13, 1450 MHz)
     - so17 (b14, 1450 MHz)
     - so16 (b13, 1.35 GHz)
     - so18 (b14, 1.35 GHz)
   * - Setup at SS
     - +5.3 ps
     - +4.97 ps
     - +56.4 ps
     - +56.1 ps
   * - Hold at FF
     - +6.3 ps
     - +7.2 ps
     - +6.3 ps
     - +7.2 ps
   * - Static IR drop, worst rail
     - 2.13%
     - 2.15%
     - 1.98%
     - 2.00% (14.0 mV)
   * - Standard-cell power at TT
     - 68.99 mW
     - 71.09 mW
     - 64.39 mW
     - 66.36 mW
   * - Placed cells
     - 97,623
     - 96,920
     - 97,623
     - 96,920
   * - Cell area
     - 17,529.5 um2
     - 17,645 um2
     - 17,529.5 um2
     - 17,645 um2
   * - Mutants, control mutants
     - 100%, 95%
     - 96.7%, 95%
     - 100%, 95%
     - 96.7%, 95%

From so17's reports:

::

    PASS  slack        45 of 45 items passed
        output_setup/func/SS pass 0.004966 ns (at least 0), s_axis_tlast to s_axis_tready
        setup/func/SS pass 0.009219 ns (at least 0), m_axis_tready to u_sorter.u_formatter.g_slice[13].select_q[0]$_DFFE_PP_/D
    PASS  ir           drop/VDD 2.1147 % at clkbuf_macro_5, drop/VSS 2.1467 % at clkbuf_macro_13
    OPEN  drc          rule/M4.S.2 fail 86
    OPEN  goals        placed_cells 96920, cell_area_um2 17645, standard_cell_power_mw 71.094 (goals); budgets pass
        survivor 8 (all): rtl/rbp_config_crossing.v:95: u_config_crossing.acknowledge stuck at 1

From so18's report:

::

    PASS  slack        output_setup/func/SS 0.056066 ns, s_axis_tlast to s_axis_tready
    PASS  ir           drop/VDD 1.9696 % at clkbuf_macro_5, drop/VSS 1.9996 % at clkbuf_macro_13
    OPEN  goals        standard_cell_power_mw fail 66.355 (at most 64), pass (at most 67)
    SIGNOFF OPEN forestay_rbp (not signed off): 27 passed; open: drc, goals

The port path reads 59.6 ps inside the block at SS: 5.5 ps at the port pin, 19.6 ps in the BUFx3 port buffer, 13.6 ps in the ready gate and 20.6 ps in the BUFx6f output buffer. Setup at SS is therefore 0.03 ps short of the +5.0 ps that release 2.0 kept. In b14 the flow had already sized the port buffer to a BUFx3, so the ECO stage gained only the 0.7 ps of the pin trade and the ingest's buffer. Another edit would need a new ECO run and both sign-off runs again, which did not fit this release.

Standard-cell power rose by 2.1 mW over so15, most of it combinational (+1.7 mW). The repair of the new layout left 23.2% of the instances in SLVT, against 18.7% in b13. The budget of 72.0 mW still passes.

The surviving mutant 8 sets the crossing's acknowledge at the first edge of a core reset, together with the fall of ``running``. The register side sees the two together and ignores the acknowledge while the core is seen stopped, so no port differs in simulation (``tests/mutants/README.rst``).

Own checks on b14
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift``
     - pass: 16 chains of 1,713 to 1,714 flops, 27,417 flops, 10 lockup latches
   * - ``check-xprop`` (four-state reset, RTL and netlist)
     - pass: no unknown on ``s_axis_tready``, ``m_axis_tvalid``, ``ahb_hreadyout``, ``ahb_hresp``
   * - ``check-figures``
     - pass: 96,920 cells, outline aspect 1.601, SLVT share 23.2%
   * - ``check-clock-layers``
     - pass: 953 trunk nets on M6 and M7
   * - ``check-transition``
     - pass: data 76.5 ps, clock 49.6 ps at SS
   * - ``check-clock-skew``
     - pass: core_clk skew 53.6 ps at SS
   * - ``check-macro-pin-spacing``
     - pass: no M4 marker of the layout's own among so17's 86
   * - ``equiv``
     - pass: the final netlist is equivalent to the RTL
   * - ``reset-bound``
     - pass: +73.0 ps at 689.6 ps and +124.1 ps at 740.7 ps, both at ``s_axis_tready``
   * - ``check-lef-pins``
     - pass
   * - ``check-drop-in``
     - fails as listed: 1,292 signal pin shapes moved against release 1.2
   * - ``check-model-timing``
     - fails at SS: west input hold 10.13 ps and AHB input setup 8.08 ps more pessimistic than the flat block (bound 8 ps); TT and FF pass. Listed in ``signoff/pending``
   * - ``floorplan-check``
     - passes with the density listed: 61% placed, 70% in the final DEF

``make checks`` was not run as one target. Its targets ran one by one, with the results above.
