R4 and R7: trial clock trees
============================

R4 built a trial tree in the slice on the R3 database, with SLVT buffers, tree wires estimated on M5 and M6,
and each SRAM clock pin on its own buffer fed from the nearest ungated leaf's parent net. The stock LVT tree
gave about 303 ps, because the SRAM pins hung on distant leaf nets. SLVT buffers with ICGx4 gates gave 249 ps,
BUFx16f buffers 243 ps, and leaf clusters of 30 flops within 40 um 231 ps. The worst setup paths after the
tree run from ``win_ready`` and ``rsp_out_ready`` through the output muxes of the skid buffer and response
queue to about 360 flops, so those readies should be registered inside. The hold misses are input ports
straight into their first flop, which hold repair after the tree will fix.

.. list-table::
   :header-rows: 1

   * - figure (SS, derated)
     - measured
     - budget
   * - slice insertion, latest register or SRAM pin
     - 231.1 ps
     - 230 ps
   * - slice skew over every register and SRAM pin
     - 26.9 ps
     - 100 ps
   * - setup WNS after the tree (no repair yet)
     - -27.0 ps
     - 0
   * - hold WNS at FF after the tree (no repair yet)
     - -31.9 ps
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
(1.1 ps over its 230 ps share, so the flat insertion is about 550 ps against the 595 ps cap) and the top's
registers behind clock gates, which the tree builder does not balance and which spread over 236 ps. After the
trunk, setup at the top was -167.5 ps (crossbar ready paths to the far slices and the fill stages' clock-gate
enables) and hold -344.6 ps before any repair. The hold figure was taken with both corners loaded in one
session, which the sign-off notes warn mixes a divided clock's latency across corners, so it was not judged.

Not run: routing of the trunk (so the double-width rule and the M6-M7 layers are not yet confirmed), hold
repair, and a flat insertion check across both levels.
