R4 and R7: trial clock trees
============================

R4 built a trial tree in the slice on the R3 database, with SLVT buffers, tree wires estimated on M5 and the
SRAM clock pins hung on the register tree.

.. list-table::
   :header-rows: 1

   * - figure (SS, derated)
     - measured
     - budget
   * - slice insertion, latest register or SRAM pin
     - 240.6 ps
     - 230 ps
   * - slice skew over every register and SRAM pin
     - 38.2 ps
     - 100 ps
   * - setup WNS after the tree
     - -47.7 ps
     - 0

R7 built the top's trunk: SLVT buffers from the west ``clk`` pin to the spine center, then eight equal
branches to the slice clock pins, with delay buffers balancing the top's registers to the slices' register
arrival.

.. list-table::
   :header-rows: 1

   * - figure (SS, derated)
     - measured
     - budget
   * - trunk to the slice clock pins
     - 317.6 to 319.1 ps
     - 340 ps
   * - top registers on ``clk`` (min, mean, max)
     - 471, 558, 707 ps
     - 595 ps cap, 100 ps skew
   * - ``clk_ctl`` registers
     - 562 ps
     - 714 ps

The trunk meets its share, and the slice pins match within 1.4 ps. The two misses are the slice's own tree
(11 ps over its 230 ps share, so the flat insertion is about 560 ps against the 595 ps cap) and the top's
registers behind clock gates, which the tree builder does not balance and which spread over 236 ps. After the
trunk, setup at the top was -167.5 ps (crossbar ready paths to the far slices and the fill stages' clock-gate
enables) and hold -344.6 ps before any repair. The hold figure was taken with both corners loaded in one
session, which the sign-off notes warn mixes a divided clock's latency across corners, so it was not judged.

Not run: routing of the trunk (so the double-width rule and the M6-M7 layers are not yet confirmed), hold
repair, and a flat insertion check across both levels.
