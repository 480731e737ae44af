R26: the top's tree stage with clear clock columns, and the spine stage's place
================================================================================

R26 went on from R25's placement of the top (flow of commit ``d8cd25e``, slice views of R24's first
detailed route for placement; R24's final slice views from the tree stage on), with the flow of commit
``143fca5``, four threads up to global route and seven for detailed routing, and took the top through
routing, the ECO stage and the sign-off command.

**R25's netlist is defective.** R25's synthesis ran before the slice views were in the build folder, so it
took the slice stand-in, which still declared 128-bit response ports after the RTL package moved
``FACE_WIDTH`` to 64. Each slice's 64-bit ``rsp_out_data`` and ``rsp_in_data`` took a 128-bit connection,
and in the layout ``rsp_out_data[0..511]`` had no driver and ``rsp_in_data`` was tied. The sign-off of R26
found it (below); commit ``eec3ada`` takes the stand-in's width from the package. Every figure of R25, R26
and R27 leaves out the response data paths between the crossbar and the slices, and the rest stands only
as a reading of the paths it names.

Tree stage
----------

R25's tree stage stalled: each balance round's global route of the clock ran for over 30 minutes and printed
``GRT-0273 Disabled NDR (to reduce congestion) for net: clock_column_0_out``. The slice clock pins of
column 0 stand at x 111.85 um, under the spine's M7 VSS strap (111.81 to 112.35 um), and the column net runs
north-south on M7 at the trunk's wide rule between the column buffer and the two slice drivers, which stood
at the pin's x. The other three columns stand between straps. The column buffers and slice drivers now stand
at the nearest place whose cell, widened by 1 um on each side, crosses no M7 strap (column 0 moves to
x 109.84 um; the others stay), and the slice driver's output reaches the pin on the signal layers.

Three tree stages ran on the same placement:

.. list-table::
   :header-rows: 1

   * - attempt
     - what it showed
   * - first (columns clear)
     - no GRT-0273; each of the stage's 12 clock routes took 50 to 106 s. ``set_dont_touch`` on the tree's
       cells found none of the 950 whose names hold escaped brackets (STA-0349), so the repairs could resize
       them. Setup repair removed 109 buffers and left ``tgt_coord[6]`` into ``u_slice7`` with 732 ps of slew
       and 243 ps of wire delay: -149.8 ps before repair, -141.2 ps after it.
   * - second (kept by database marks)
     - stopped with RSZ-3006: repair_design could not buffer a clock gate's enable net while the gate was
       kept.
   * - third (buffers kept, gates free, buffers kept in setup repair, repair_design after it)
     - setup -34.3 ps after repair, worst an ``SI`` pin on ``clk_ctl`` (see below); 5,086 hold buffers.

Figures of the third tree stage, late arrivals at SS with the derates, on global routes:

.. list-table::
   :header-rows: 1

   * - figure
     - R23 (fixed stage)
     - R26
   * - slice clock pins
     - 350.8 to 352.6 ps
     - 329.2 to 332.1 ps (budget 340)
   * - ``clk`` registers, min / mean / max
     - 521.8 to 557.1 ps
     - 513.1 / 530.5 / 547.2 ps
   * - ``clk_ctl`` registers
     - 553.2 to 559.3 ps
     - 532.5 / 534.8 / 538.0 ps
   * - slice edge sinks (lockup latches, reset branch registers)
     - n/a
     - 527.1 / 537.3 / 543.8 ps
   * - stage run time, four threads
     - 18 minutes
     - 23 minutes

The balance step is now 28 ps: one delay buffer ahead of a 12x buffer moved the registers 27 to 30 ps on
global routes, and at the former 20 ps step each round overshot by 13 to 15 ps.

Hold in sessions with two corners
---------------------------------

The tree stage's hold repair reported 2,676 violating endpoints and a worst of -226.0 ps at
``u_axil.reg_write_addr[9]/SI``, from ``scan_in[8]``. The tree stage's database before its repairs was
timed in three sessions (placement parasitics):

.. list-table::
   :header-rows: 1

   * - corners loaded
     - hold WNS
     - hold TNS
     - violating endpoints
   * - fast only
     - -55.6 ps
     - -25,179.9 ps
     - 1,502 (745 register to D, 738 register to SI, 19 from ``scan_in``)
   * - slow only
     - -76.0 ps
     - -20,924.2 ps
     - 636
   * - slow and fast
     - -219.4 ps
     - -35,108.2 ps
     - 1,578

With both corners loaded, the fast corner's hold check of a ``clk_ctl`` register takes its capture clock
from the slow corner's delays (509.7 ps at ``u_axil.reg_write_addr[9]/CLK`` against about 300 ps), and the
slow corner's setup check takes the early arrival from the fast corner. Both are pessimistic. At the slow
corner, hold is timed right in such a session: ``scan_in[8]`` into ``u_axil.reg_write_addr[9]/SI`` misses by
79.3 ps, since ``scan_in`` takes the core clock's mean arrival as its reference and the ``clk_ctl`` register
arrives about 100 ps later. The repair leaves that path alone because the same session reads its setup as
negative. A try to define ``clk_ctl`` with the gate's clock pin as its source did not finish its first
timing update within 10 minutes and was stopped. The flow's repairs still run with both corners; the
``scan_in`` hold paths into ``clk_ctl`` registers stay open.

Global route
------------

The global route ended with no overflow after its extra iterations (859,354 um).

.. list-table::
   :header-rows: 1

   * - SS, propagated clocks, global routes
     - R23
     - R26
   * - setup WNS / TNS before repair
     - -339.6 / -71,548.9 ps
     - -147.4 / -48,457.3 ps
   * - setup WNS / TNS after repair
     - -94.4 / -1,106.7 ps
     - -76.0 / -463.0 ps
   * - worst setup path
     - destination 3's arbiter to ``u_slice3``
     - ``u_dispatch.u_spine.out_valid[7]`` to ``u_dispatch.u_spine.u_skid_gate.u_icg`` (gating check)
   * - hold buffers at the tree stage / at global route
     - n/a / 385
     - 5,086 / 177

The worst paths all belong to the dispatcher's spine stage: its clock gates' enables and ``skid_dest``
take the ready of ``u_slice7``, which leaves the slice 363 ps after its clock pin, and its output registers
drive ``tgt_coord`` to the slices at the row ends. The stage's 114 registers stood at x 101 to 120 um, beside
the dispatcher's port stage and the target ports on the west edge, while the crossbars stood at the die
center (x 395 to 515 um). The ready of ``u_slice7`` (pin at x 763.8 um) ran 640 um west to the gates, through
13 buffers, and the AND of ``out_valid[7]`` and that ready stood half-way (x 546 um), so ``out_valid[7]``
went 360 um east and came back.

Fix (commit below, judged on run R27): the stage's registers and clock gates are held at the die center
during global placement and legalized in a 40 x 30 um region there (``place_center_groups``).

Routing, ECO and flavor swaps
-----------------------------

R26 went on to the end of the flow on its global routes (``-76.0 ps``), with detailed routing on seven
threads:

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - run time
   * - detailed route
     - 0 violations
     - 46 minutes (router's own figure)
   * - extraction before the ECO
     - setup -13.2 / -42.0 ps
     -
   * - ECO
     - 2 + 59 slew repairs, 233 hold buffers, 45 buffers on the final global routes (one pin at 154.7 ps
       before them), 295 cells added, resized or moved, 0 router violations; setup -18.1 / -68.6 ps, worst
       ``u_slice3/stat_bucket_overflow`` to ``u_event_counters.g_event[2].pulse[3]``
     - 54 minutes
   * - flavor swaps
     - 18 faster flavors, none slower; setup -4.4 / -13.2 ps, 4 endpoints
     - 4 minutes
   * - final
     - setup -4.4 ps; registers 460.8 to 531.0 ps late at SS, insertion 531.0 ps (595)
     - 2 minutes

The extracted setup read about 60 ps better than the global routes had: the spine stage's gates and
``skid_dest`` paths from ``u_slice7`` were not among the worst after extraction.

Sign-off of R26
---------------

``signoff run signoff/sgw_top.toml -j 6 --record`` on R26's database, from a working tree without the
locked limits beside it (``lock`` N/A), in ``build/signoff/full_top`` of that tree:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, bench, crossings, coverage, placement, parasitics, corners
     - pass
   * - structure
     - fail: 2 loops (``place38368``, ``place38371``, two placement buffers that the stand-in's open
       ``rsp_out_data`` nets left in a ring) and 1,024 undriven pins (``rsp_out_data``)
   * - equiv, rtl
     - fail: 1,032 registers and 512 slice inputs (``rsp_in_data``) apart from synthesis and RTL, and the
       two loops
   * - power, gatesim
     - error: the flat bench does not build on the loops
   * - electrical
     - every slew and port buffer passes; fails only on the two pending rows that match nothing now
   * - slack
     - setup func SS -4.4 ps (4 endpoints, ``u_slice3/tgt_ready`` to ``u_dispatch.u_spine.skid_dest[2]``);
       hold func -63.1 / -53.6 / -47.9 ps at SS / TT / FF, shift -63.7 / -54.5 / -47.8 ps, worst
       ``scan_in[8]`` into ``u_axil.reg_write_addr[9]/SI`` in every one (41 to 52 shift endpoints)

Run R27: the spine stage at the die center
------------------------------------------

R27 placed the top again from R25's floorplan with the spine stage held at the die center (flow of this
run's working tree, four threads), and went on through the tree stage and global route with the flow of
R26. The stage's 116 registers and clock gates stood in the 40 x 30 um region at the center.

.. list-table::
   :header-rows: 1

   * - SS, propagated clocks, global routes after repair
     - R26 (stage at x 101 to 120 um)
     - R27 (stage at the center)
   * - setup WNS / TNS
     - -76.0 / -463.0 ps
     - -131.0 / -1,183.4 ps
   * - paths between the spine stage and the slices
     - worst -76.0 ps (ready of ``u_slice7`` to the stage's gates), ``tgt_coord`` into ``u_slice7`` -25.4 ps
     - none among the worst ten; the crossbars' ``out_valid`` into ``u_slice3`` -16.3 ps
   * - paths from ``tgt_valid``
     - none among the worst ten (down to -19.2 ps)
     - six endpoints of the dispatcher's port stage, worst -131.0 ps into ``u_dispatch.u_port.ready``
   * - top register tree, 98th percentile at the trim
     - 491.9 ps
     - 562.5 ps
   * - overflow
     - 0
     - 0

The port stage stays beside the target ports on the west edge, and its next-state logic takes the spine
stage's registered ready. Placement strung that logic between the two: ``tgt_valid`` went from its port
buffer at x 34 um through long wires to an AO21 at x 253.5 um and came back to ``u_dispatch.u_port.ready``
at x 36.3 um. The input's budget is 500 ps from the core clock's mean late arrival (551 ps), and the port
stage's register captures on its early arrival (474 ps), so the path has about 425 ps.

The register tree came out about 70 ps slower at the trim than in R26 on the same tree settings, for a
cause not yet read; the balance then delayed the slice branches by two buffers (slice pins 352.9 to
356.6 ps against the trunk's 340 ps share).

Run R27b: the scan segments' first flop
---------------------------------------

R27b repeated R27's placement with each top scan segment beginning with a core flop (5 or 6 of the 16
segments had begun with a ``clk_ctl`` register), on R25's netlist. Its tree stage ended hold repair at
-12.6 ps (worst ``u_slice4/win_ready``), where R26's ended at -226.0 ps on ``scan_in[8]``; it inserted
6,133 hold buffers (R26: 5,086).

Run R29: the top from synthesis
-------------------------------

R29 rebuilt the top from synthesis with the flow of commit ``e358785`` (the stand-in no longer in play:
R24's slice views stood in the build folder before synthesis) and four threads. Synthesis connects 64 bits
to each slice's response ports. Placement held the spine stage (116 registers and gates) at the die
center and the port stage (102) at the target ports, and moved 149 logic cells of the port stage's input
cones beside it; 5 scan segments now begin with a core flop.

.. list-table::
   :header-rows: 1

   * - placement, SS, ideal clocks
     - R25 (defective netlist)
     - R29
   * - setup WNS / TNS
     - -9.0 / -10.2 ps
     - -159.2 / -159.2 ps, one endpoint
   * - worst path
     - ``u_dispatch.u_spine.out_data[6]`` to ``u_slice7``
     - ``dispatch_rst_n`` to the output ``tgt_ready``
   * - next worst
     - 
     - +1.1 ps, the request crossbar's ``out_valid[7]``
   * - utilization
     - 68.8%
     - 69.0%

The one failing path runs from the dispatcher's reset branch register to ``tgt_ready``, which is the port
stage's ready and-ed with that reset. The register was left free, and placement put it away from the port
stage on the west edge; holding it beside the port stage is the next change.

R29's tree stage (23 minutes on four threads) put the slice pins at 349.8 to 353.8 ps (the trunk's share is
340 ps), the top's ``clk`` registers at 531.6 / 546.2 / 564.3 ps (min / mean / max) and the ``clk_ctl``
registers at 543.5 to 548.7 ps, on global routes. After its repairs setup read -153.7 ps on the same single
endpoint (``tgt_ready``), and hold repair ended at -20.8 ps (``u_slice4/win_ready``) with 4,995 hold
buffers; the ``scan_in`` paths into ``clk_ctl`` registers no longer lead. Its global route had not ended
when this record was written.
