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
     - 24 of 30 caught (80%, bar 85%), 16 of 20 in control logic (80%, bar 70%)

The first mutant run failed before any mutant was drawn: with no mutant on, every run failed on the RTL as
Yosys reads it, with x-face voxels read as background. The cause was a part-select with a variable offset on
the left side of a register assignment in the face server's activity word, which the front end translated
wrongly. It is rewritten with constant selects; the Yosys reading then passes every run.

Survivors: the activity landing order and plane-valid constants in the window, a stuck load enable in the
request crossbar's center stage, face bit 0 of requests to slice 0, the halo read enable held on (power only),
two fill-state conditions, the first stage of the control reset pipeline, and a landing flag in the window.
The bench gets targeted cases for them; the row stays in ``signoff/pending`` until the draw passes.
