R15: the top's first full route and its sign-off run
====================================================

R15 took the top from its floorplan (pins now half their length inside the die) through placement, scan
stitching, the clock tree, global routing and detailed routing to GDS, on the slice of R14, and ran
``signoff run signoff/sgw_top.toml -j 8 --record`` on it (``build/signoff/full_top``).

Global routing. The first try's extra iterations ran for over half an hour: after each 30 iterations with
overflow the router drops the trunk's non-default rule from one more net and starts again. A first pass
alone showed why. Usage is 11.8% over all layers, and the overflow is single tracks along the north row's
lower edge (y 215 to 222 um, x 500 to 750 um), where broadcast nets to the slices' target and reset pins
(``tgt_coord``, ``rst_n``) run beside the slice obstruction. The run now takes the first pass with its 413
overflowing gcells, and skips the repair at global route, whose incremental reroute stops on that overflow
(GRT-0232). Detailed routing cleared every violation in 27 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow taken on
     - 413 gcells, at most 2 per gcell in H and V
   * - router violations, signal wire, vias
     - 0, 1,046,576 um, 465,729
   * - setup WNS / TNS after the tree (placement parasitics)
     - -331.8 / -21,638 ps
   * - setup WNS / TNS, extracted (flow's final report)
     - -151.9 / -22,088 ps
   * - trunk to the slice clock pins, after the tree
     - 328 to 330 ps against 340
   * - ``clk_ctl`` registers after the tree
     - 556 to 560 ps against 714
   * - clock arrivals after routing, extracted (flow's report)
     - ``clk`` 213 to 655 ps, ``clk_ctl`` up to 742 ps
   * - scan shift simulation of the routed netlists
     - 16 chains of 3,518 to 3,531 flops, 4 lockup latches each, pass

After routing the clock arrivals spread far wider than after the tree. The lockup latches come earliest
(213 ps), since they hang on the trunk columns, and the ``clk_ctl`` registers, balanced at the tree stage to
557 ps, arrive at about 740 ps once routed, still within 6 ps of each other (flat figures below). The
routed clock wiring has not been read yet.

Sign-off gives SIGNOFF FAIL: 20 checks pass, among them LVS, routing, crossings, gatesim, power,
coverage and mutants, and equiv, rtl, structure, ir, drc, slack, clocks, electrical and levels fail.
Structure failed on the constant AXI4-Lite responses and the unread address and data bits, which the
configuration now allows with the register map's reasons. DRC found 8 markers (M6.W.3, M7.W.3): the
trunk's rule draws exactly twice the minimum width, which the deck forbids. Each other miss stands in
``signoff/pending``. The worst setup path runs
from the merged core-reset branch register (``counters_rst_n``) to the ``rsp_out_ready`` pin of slice 3, and
the worst slews are the response data into the end slices (620 ps at ``u_slice3/rsp_in_data[48]``), long
nets that no repair has buffered since the tree stage.

.. image:: top_route.png
   :alt: routed sgw_top, the power mesh over eight slices and the spine

The project's own checks (``make own-checks``, ``build/own_checks/summary.txt``) on the routed top and
slice, flat where the check is flat:

::

    flat_timing          setup WNS func/slow                    -237.10 ps        >= 0 ps  FAIL
    flat_timing          hold WNS func/slow                     -194.80 ps        >= 0 ps  FAIL
    flat_timing          hold WNS func/fast                      -34.40 ps        >= 0 ps  FAIL
    flat_timing          setup WNS shift/slow                   -882.90 ps        >= 0 ps  FAIL
    clock_insertion      insertion clk                           654.70 ps      <= 595 ps  FAIL
    clock_insertion      skew clk                                300.80 ps      <= 100 ps  FAIL
    clock_insertion      insertion clk_ctl                       742.00 ps      <= 714 ps  FAIL
    clock_insertion      skew clk_ctl                              6.10 ps      <= 100 ps  pass
    transitions          data transition func/slow               620.40 ps      <= 150 ps  FAIL
    transitions          clock transition func/slow              183.40 ps       <= 80 ps  FAIL
    clock_layers_slice   trunk share slice M5-M6                   97.42 %       >= 100 %  FAIL
    clock_layers_top     trunk share top M6-M7                     91.51 %       >= 100 %  FAIL
    slvt_share           SLVT share                                 2.09 %        <= 25 %  pass
    floorplan_figures    slice utilization                         52.01 %      <= 53.5 %  pass
    floorplan_figures    channel u_slice6-u_slice7                10.37 um       <= 12 um  pass

Every channel and margin is 9.94 or 10.37 um. The shift-mode flat setup figure (-882.9 ps at a 10 ns
period) has not been read yet. The summed IR drop ran before the top's report existed and failed on
the missing file.
