R11: bench additions for the top's surviving mutants
====================================================

``signoff run signoff/sgw_top.toml --only bench,mutants -j 4``, before and after three additions to the
bench. The bench still has twelve runs, the most that design.json may list, so the new checks close two
existing runs.

- ``misses`` ends with a latency check on a lone target in each of the eight slices. Every stage from the
  target port to the window port has a fixed cycle count that does not depend on the slice number, so all
  eight must match (131 cycles for a hit and 34 for a miss in every slice).
- ``misses`` then sends each slice a target and the same target again after a delay stepped one cycle at a
  time, with the window ports stalled one cycle in five and then in four. The second target's plane rows
  are fetched at every point of the first one's last rows, and every +x neighbor is present, so a plane
  row of the wrong plane shows at x = 8.
- ``reset_core`` ends with four core resets while every slice streams a dense block, each one cycle later
  than the last. The targets offered after the release must come out as background alone.

.. list-table::
   :header-rows: 1

   * - level
     - general, before
     - general, after
     - control, before
     - control, after
   * - sgw_top
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
     - 19 of 20
     - 20 of 20
   * - sgw_slice
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 20 of 20
     - 20 of 20

Coverage stays at 99.6% of lines and 99.5% of branches at the top. The bench's simulation time rose from
8.1 to 9.9 s over all runs.

Newly caught: the plane-valid order in the window (a stale x = 8 column in the second target, seen only with
the stalls), the landing order of face 4 (a first beat one cycle late in slice 0), and the reset of the +z
row landing flag (rows from before the reset in the first target after it).

Survivors that no port can observe, each with the reasoning, and each confirmed by hashing every output port
in every cycle of all twelve runs, which matched the unmutated design:

- the landing order of face 0 in the window. Faces 0 and 1 are fetched in one read and land together, except
  when face 0's word moves on to the next target alone in plane 6. The word is then counted a cycle late, but
  it is only used again by a repeat read of equal data and by the next target's plane step, at least 16
  cycles later;
- the main-register load of the request crossbar's center skid stuck on. The extra load happens only in the
  cycle in which the stage empties, while its valid is low, and the next valid beat loads the register in
  both designs;
- face bit 0 of the grant from source 0 to destination 0. A target's neighbors are owned by the slices 1, 2
  and 3 away in either direction, so no slice ever requests a face from itself;
- the halo buffer's read enable stuck on. The window uses the read data only in the cycle after a read that
  it asked for, and the extra reads only change the macro's output while nothing reads it.
