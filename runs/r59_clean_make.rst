R59: make signoff from a clean checkout
=======================================

R59 is ``make signoff`` from a clean checkout of commit ``b952127``, on two machines. Release 1.1's builds
were not made that way: the slice of R50 came from the flow of ``37b9d86``, and the top of R58 from the ECO
stage on R50's routed top (``runs/r55_top_clock_trim.rst``). A clean make builds the slice with the present
ECO, hold and flavor-swap stages, and the top from synthesis on that slice's views.

Sign-off
--------

The top's sign-off fails on two items, the same on both machines:

::

    sgw_top:slack:setup/func/SS: -0.018552 ns (at least 0), win3_ready to u_slice3/win_ready; 9 of 14561
        endpoints miss, by 0.1428 ns in all
    sgw_top:record:setup_slack_ns: -0.018552, recorded as 0.003316 (within 0.02)

R58 read +3.3 ps on the same path. The window ready inputs take an input delay from the mean clock arrival of
the top's registers and are captured by the slice's own registers, so the balance of the top's register tree
against the slices' clock pins sets their slack. The tree stage sets that balance in steps of 28 ps on global
routes, and the ECO stage trims what the routes leave by taking the delay cells ahead of the register tree
to SLVT, one at a time, while a window ready input misses 4 ps; it has no step that delays the slices.

Both items stand in ``signoff/pending`` with these figures. The other figures of R59's sign-off, its scan
simulation and its own checks were not read here, nor was its top database, so which endpoints make up the
nine, and how far the slices' clock pins moved against R58, are not known.

The slice part on this machine
------------------------------

``make gds-slice views-slice`` in a clean checkout of ``b952127`` with an empty build folder (4 threads, 7
for routing), on a machine with 15 cores at 2.0 GHz. The first hold pass was stopped by the end of a working
session and ran again from the ECO stage's database.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result (flow)
   * - kit, synthesis, floorplan
     - 20, 39, 73
     -
   * - placement, clock tree, global route
     - 493, 191, 645
     -
   * - detailed route
     - 7,016
     - 0 violations
   * - ECO, hold first pass, hold second pass
     - 7,720, 6,231, 7,456
     - every signal net routed again in each; 0 violations after the second pass; setup -7.5 ps
   * - flavor swaps, final, GDS
     - 160, 125, 11
     - 89 swaps for 14 endpoints; setup +3.0 ps; insertion 245.6 ps at SS (R50 246.0 ps), skew 35.1 ps
   * - views (functional, shift, fast, typical, slow)
     - 34, 31, 408, 462, 468
     - headed "Run R59, commit b952127-modified": when make began, the checkout also held a change to the
       top's flow files and to the flavor-swap stage, which was taken back before that stage ran

``signoff run signoff/sgw_slice.toml -j 4`` on this slice gives **SIGNOFF PASS** (28 checks; the lock is not
applicable in that checkout, as in CI): setup +2.8 ps, hold +3.5 ps, 5,831.8 um2 of cells, 52.0 mW, and
every record figure within its bounds of R50's.

The top was started on these views with ``make final-top`` in the same checkout (the flow of ``b952127``);
its stages were still running when this record was written.

A trim of the slices' side was tried as a probe only, outside the flow: on a top built with slice views
taken from the slice's global routes (not a project run, and with window ready slacks near +55 ps), one
flavor step of slice 0's clock driver (``BUFx12f``, SLVT to LVT) moved its window ready slack by +3.3 ps,
its output paths by -4.1 ps and the hold at its inputs by -1.2 ps. A driver has two such steps (SLVT to
LVT to RVT), far short of 18.6 ps, so no such trim is in the flow.
