R9 and R10: slice to global route, and the outline again
========================================================

R9 took the slice of R3 through the clock tree, timing repair after the tree and global routing, on the
199.584 x 118.8 um outline. Setup closed at global route (+0.6 ps, no negative slack) with no overflow.
Two figures decided the next run. Hold repair after the tree found 5,010 endpoints short and inserted
3,557 buffers, and the routed cells then filled 56.0% of the core against the 53% target.

Most of the hold buffers sit ahead of SRAM inputs. Every fakeram input needs 50 ps of hold, and the
registers in front of the banks, the table and the halo buffers reach them in about 30 ps. The rest come
from the 15 ps hold margin on top of the 10 ps uncertainty. The margin guards against the 4 to 6 ps by
which hold inside a block reads worse in flat timing, so 8 ps is enough.

R10 ran the same RTL with an 8 ps hold margin, on an outline set from the cells that R9 routed: 6,008 um2
of cells and 6,882 um2 of macros at 53% give 24,321 um2, so 203.904 x 122.85 um with a core of 24,348 um2.
The derivation is in ``flow/slice/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - R10
   * - outline (um)
     - 199.584 x 118.8
     - 203.904 x 122.85
   * - hold endpoints after the tree / buffers inserted
     - 5,010 / 3,557
     - 2,397 / 729
   * - cells at global route
     - 43,480
     - 40,041
   * - cell area at global route (um2)
     - 6,006.1
     - 5,759.9
   * - utilization at global route
     - 56.0%
     - 51.9%
   * - setup WNS / TNS at global route (ps)
     - +0.6 / 0
     - +0.3 / 0
   * - global route overflow
     - 0
     - 0
   * - insertion and skew after the tree (SS, derated)
     - 231.1 / 26.9 ps
     - 232.2 / 30.8 ps

R9's detailed route was stopped in its first pass, since its outline was already replaced. R10's slice
reaches 2.2 ps over its 230 ps share of the insertion budget. The whole path from the ``clk`` pin is judged
flat against 595 ps, and the top's trunk leaves room for it.

R10 then ran to GDS. Detailed routing took 41.5 minutes on eight threads and ended with no violation; the
first attempt's fill step stopped on a missing RVT filler (DPL-0050) after routing and lost the routed
database, so the database is now written before fill, and fill takes the fillers of every flavor.

.. list-table::
   :header-rows: 1

   * - figure, R10 final (extracted, SS with the derates; hold at FF)
     - value
   * - router violations
     - 0
   * - signal wire, vias
     - 351,750 um, 463,401
   * - setup WNS / TNS
     - -35.7 ps / -1,148 ps
   * - hold WNS
     - +10.2 ps
   * - slew over 150 ps
     - 17 pins, worst 169.6 ps (the enable of the window's zero-row clock gate)
   * - insertion / skew from the slice clock pin
     - 231.5 ps / 33.0 ps

The worst setup paths run from the window's landing counter (``landing_item``) to the zero-row and
plane-above registers, 20 to 36 ps short after extraction. They passed at global route by 0.3 ps, so the
difference is the extracted wire. They and the slew misses are left for a repair round on the routed
database. The scan shift simulation passes on the routed netlist (8 chains, 796 flops each but one of
794).

.. image:: slice_route.png
   :alt: routed sgw_slice
