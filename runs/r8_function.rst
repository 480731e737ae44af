R8: sign-off function checks on the RTL
=======================================

``signoff run signoff/sgw_top.toml --only bench,mutants,coverage`` at ``FACE_WIDTH`` 64.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, ``bench_cycles_per_target`` 128, 62 s
   * - coverage
     - 99.6% of lines, 99.5% of branches
   * - mutants
     - 24 of 30 caught (80%, bar 85%), 16 of 20 in control logic (80%, bar 70%); after the bench
       additions below, 24 of 30 and 19 of 20 (95%) in the clean-checkout CI run

The first mutant run failed before any mutant was drawn: with no mutant on, every run failed on the RTL as
Yosys reads it, with x-face voxels read as background. The cause was a part-select with a variable offset on
the left side of a register assignment in the face server's activity word, which the front end translated
wrongly. It is rewritten with constant selects; the Yosys reading then passes every run.

Survivors: the activity landing order and plane-valid constants in the window, a stuck load enable in the
request crossbar's center stage, face bit 0 of requests to slice 0, the halo read enable held on (power only),
two fill-state conditions, the first stage of the control reset pipeline, and a landing flag in the window.
The bench then got a face-code sweep over every owner, fill sequences right after short and header-only
packets, and an exact check of the AXI4-Lite readies after a control reset. Those catch the two fill-state
survivors and the control reset one. The general survivors remain: two only delay an activity word by a cycle,
one reloads equal data, one is a grant that never occurs (a slice never requests its own faces) and one is a
power-only read enable. The row stays in ``signoff/pending`` until the draw passes.
