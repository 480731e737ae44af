R14: the slice again from its tree, with propagated clocks at global route
==========================================================================

R14 took the R10 clock-tree database through global routing, detailed routing, the final stage and a second
full sign-off run, with the flow fixes that R13 called for: repair at global route and the final report
time propagated clocks, and the extraction gives the cuts the platform's via resistance. Detailed routing
took 53 minutes on six threads and ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure (SS with the derates, extracted)
     - R10 / R13
     - R14
   * - setup WNS at global route, before / after repair
     - +0.3 (ideal clocks)
     - -39.9 / -5.8 ps
   * - hold buffers inserted at global route
     - (ideal clocks)
     - 292
   * - final setup WNS / TNS, flow's report
     - -35.7 / -1,148 ps (ideal clocks)
     - -20.5 / -1,431 ps
   * - sign-off setup func SS
     - -63.6 ps, 424 endpoints
     - -20.5 ps, 166 endpoints
   * - sign-off hold func FF
     - -8.1 ps, 16 endpoints
     - +2.7 ps (pass)
   * - sign-off hold shift SS (``scan_en``)
     - -48.9 ps
     - -47.6 ps
   * - router violations, wire, vias
     - 0, 351,750 um, 463,401
     - 0, 352,110 um, 464,317
   * - insertion / skew from the slice pin (flow)
     - 231.5 / 33.0 ps
     - 230.6 / 34.1 ps

The worst setup paths still run from the window's landing counter, now to the ``row_plus`` registers. They
need a repair round on the routed database, or a register stage in the window. The shift-mode hold misses
from ``scan_en`` are unchanged, since no stage repairs with the enable free.
