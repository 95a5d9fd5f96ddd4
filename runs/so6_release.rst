so6: release run
================

We ran ``signoff run signoff/forestay_rbp.toml --release -j 4`` once, in the clone of commit e8cd8af that so5 had built (``runs/so5_signoff.rst``), on the same layout of run r10. It took 50 minutes and ended in SIGNOFF FAIL with exit code 1:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2881 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (33.79, 76.52) ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2994 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL forestay_rbp (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, levels, faults

At a release the pending list opens nothing, so the ``tool:`` item fails where so5 left it open. The markers are the same 102 as in so5. Every other check passed, and every figure of report.json equals so5's except the RTL simulation time (1.69 s).
