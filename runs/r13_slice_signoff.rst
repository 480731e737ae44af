R13: sign-off of the routed slice
=================================

``signoff run signoff/sgw_slice.toml -j 6 --record`` on the R10 database (``build/signoff/full_slice``).
The verdict is SIGNOFF FAIL: 23 checks pass, and rtl, ir, slack and electrical fail.

The first run also failed parasitics (479 of 41,185 nets), power and IR:

::

    parasitics | SS | 479 of 41185 loaded nets have no or partial parasitics (unrouted or open?): win_data[285], ...
    power | run | the parasitics do not fit the layout (pin rsp_out_data[35]:14 not found)

Synthesis names a flop that drives an output port after the port (``rsp_out_data\[35\]``). Behind the
port buffer the port's net has the same name, so the SPEF node ``rsp_out_data[35]:14`` of that net reads as
pin 14 of the flop. The final stage now gives such flops a ``_reg`` suffix (479 of them), and the second
run reads every net's parasitics. Our own timing views had read the same SPEF, so they changed too, by
fractions of a picosecond on those ports.

.. list-table::
   :header-rows: 1

   * - check
     - result (second run)
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (coverage 99.5% lines, 99.4% branches; mutants 93.3% and 100%)
   * - size, structure, equiv, crossings
     - pass
   * - placement, macros, grid, routing
     - pass (0 router violations, 351,751 um of wire, 51.9% utilization)
   * - drc, lvs
     - pass
   * - corners, parasitics, clocks, constrained, sdc, exceptions
     - pass (insertion 196 ps at SS from the slice pin, skew 30 ps)
   * - power
     - pass, 52.5 mW on the workload, 42.2 mW of it in the SRAMs
   * - ir
     - VDD 0.818% against 0.6% (fail), VSS within
   * - slack
     - setup func SS -63.6 ps (424 endpoints); hold func FF -8.1 ps (16); hold shift -48.9 ps at SS, up
       to 28 endpoints at FF, all from ``scan_en``
   * - electrical
     - 17 pins over the 150 ps slew limit, worst 169.6 ps; ``scan_en`` has no port buffer
   * - rtl
     - 1 output, 2,909 registers and 626 SRAM inputs unproved against the RTL

The setup misses are the window's landing counter fanning out to the zero-row and plane-above registers.
They passed at global route and need a repair round on the routed database, as do the slews. The shift-mode
hold misses come from ``scan_en``, whose paths the flow never repairs, since every repair runs with the
functional case analysis that holds it at 0, and which ``buffer_ports`` leaves without a buffer because of
that case analysis too. The rtl check matches registers by name. Synthesis names flops after the wires
they drive, so 1,824 registers find no partner and the next states that read them differ. The final
netlist is proved equal to the synthesized one (equiv) and passes the bench (gatesim), so the synthesis
script must keep the RTL's register names before the proof can close. The VDD drop peaks at an SRAM clock
buffer over the east bank pair.

The own checks on this database: the slice's clock trunk wire lies 97.3% on M5-M6 (85.2 um of 3,148 um
elsewhere, apart from 152 um of pin stubs), and utilization is 51.9%. The scan shift simulation passes
on its netlist.

Reading the setup report beside the flow's own final report showed why the flow had seen only -35.7 ps:
the stages after the tree (global route with its repair, and the final report) read the constraints
without the built-tree flag, so they timed ideal clocks. On the worst path the launch clock arrives 23 ps
after the capture clock, which the ideal clocks left out. The extraction also gave the cuts no resistance,
because the technology LEF has none. Both are fixed in the flow, and the final report now reads -63.6 ps,
as sign-off does. The repair at global route had run on ideal clocks too, so the next slice run repairs
with the skew in view.
