R1: first synthesis and the face path width
===========================================

Both levels were synthesized at full size with the flow's Yosys script (LVT and RVT at SS, before scan and
the clock tree), once with ``FACE_WIDTH`` at 128 and once at 64, from the same RTL. Logic cells are the
cells less buffers and ties, as sign-off counts them.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - cells at 128
     - logic cells at 128
     - cells at 64
     - logic cells at 64
   * - ``sgw_slice``
     - 21,000
     - 33,002
     - 30,056
     - 33,104
     - 30,125
   * - ``sgw_top`` (slices as black boxes)
     - 17,000
     - 27,081
     - 24,901
     - 21,916
     - 20,282

The width hardly moves the slice, because the halo write path and the response queue change shape rather
than size. It takes about a fifth out of the top, where the response crossbar and its center registers
scale with it. We set ``FACE_WIDTH`` to 64, which comes nearest to both estimates.

The slice stays about 43% above its estimate and the top about 19% above. The slice's excess is mostly in
the window (about 3,800 flops for row, bitmap and activity registers and the output skid buffer) and in the
spine-facing boundary registers. Nothing was padded or cut. Both levels stay under their ceilings of 42,000
and 34,000 cells.

At 64 the bench's workload first measured 132 cycles per target. The faces of the target after next were
requested only when a whole halo half was freed at the end of a target, and owners spent about a third of
their busy cycles waiting on a busy response port. The halo half is now freed in three steps as its faces are
last read, and the activity words sit in pairs, which cut the window's start-up from 11 to 9 cycles. The
workload then measured 128 at both widths (R8).

Not checked here: the counts after scan insertion and the clock tree, which R3 and R5 report.
