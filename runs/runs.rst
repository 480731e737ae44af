Runs
====

Each row is one run that decided something. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with the
long-life derates on ``clk``, from placement parasitics unless the stage says otherwise. Figures that pass
through the SRAM macros rest on their typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - R1
     - both
     - synthesis at FACE_WIDTH 128 and 64
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 4,450 um2 cells, top 3,943 / 3,191 um2
     - ``r1_first_synthesis.rst``
   * - R2
     - slice
     - placement (FACE_WIDTH 128, first RTL)
     - -247.6
     - -32,027
     - not run
     - not run
     - not run
     - 55.6% of 21,947 um2
     - ``r2_slice_placement.rst``
   * - R3
     - slice
     - placement (FACE_WIDTH 64)
     - +7.5
     - 0
     - not run
     - not run
     - not run
     - 53.2% of 23,028 um2
     - ``r2_slice_placement.rst``
   * - R4
     - slice
     - trial clock tree
     - -27.0
     - -2,947
     - -31.9 at FF, not repaired
     - not run
     - not run
     - 53.9%
     - ``r4_clock_trials.rst``
   * - R5
     - top
     - placement with slice views (FACE_WIDTH 64)
     - -52.6
     - -71.5
     - not run
     - not run
     - not run
     - 67.8% of the top's rows
     - ``r5_top_placement.rst``
   * - R6
     - top
     - trial global route of the spine
     - -114.5
     - n/a
     - not run
     - 0
     - not run
     - 1,563 nets at the center cut
     - ``r5_top_placement.rst``
   * - R7
     - top
     - trial clock trunk
     - -167.5
     - -14,100
     - -344.6 (not repaired)
     - n/a
     - not run
     - n/a
     - ``r4_clock_trials.rst``
   * - R8
     - top
     - sign-off function checks on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r8_function.rst``
   * - R9
     - slice
     - global route, 199.584 x 118.8 um outline
     - +0.6
     - 0
     - repaired, 15 ps margin
     - 0
     - not run
     - 56.0% of 23,028 um2
     - ``r9_slice_global_route.rst``
   * - R10
     - slice
     - routed, filled, GDS, views (203.904 x 122.85 um)
     - -35.7 (extracted)
     - -1,148
     - +10.2 (flow's view)
     - 0
     - 0 router violations
     - 51.9% of 24,348 um2
     - ``r9_slice_global_route.rst``
   * - R11
     - top
     - sign-off mutants on the RTL after bench additions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r11_mutants.rst``
   * - R12
     - top
     - scan stitching and clock tree on the routed slice's outline
     - -330.8
     - -21,882
     - repaired, 8 ps margin
     - n/a
     - not run
     - 69.2% of the top's rows
     - ``r12_top_scan_clock.rst``
   * - R13
     - slice
     - full sign-off (SIGNOFF FAIL: rtl, ir, slack, electrical)
     - -63.6
     - -9,054
     - -8.1 func FF, -48.9 shift SS
     - 0
     - 0 (kit deck)
     - 51.9%
     - ``r13_slice_signoff.rst``
   * - R14
     - slice
     - from the tree again with propagated clocks at global route, full sign-off (SIGNOFF FAIL)
     - -20.5
     - -1,431
     - +2.7 func FF, -47.6 shift SS
     - 0
     - 0 router violations
     - 51.9%
     - ``r14_slice_rerun.rst``
   * - R15
     - top
     - routed, filled, GDS, full sign-off (SIGNOFF FAIL; 413 global route overflow gcells taken on)
     - -151.9 (extracted)
     - -22,088
     - -158.6 func SS, -265.5 shift SS
     - 413 gcells
     - 0 router violations, 8 DRC markers
     - 69.2% of the top's rows
     - ``r15_top_route.rst``
   * - R16
     - both
     - sign-off mutants on the RTL after two bench checks (slice 30 of 30, top 26 of 30; control 20 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r16_mutants.rst``
   * - R17
     - both
     - power grids redesigned; sign-off power and ir on the R14 and R15 databases with the new grids
     - n/a
     - n/a
     - n/a
     - 0 (slice, global route)
     - not run
     - unchanged
     - ``r17_power_grid.rst``
   * - R18
     - top
     - bench workload over seeds 1 to 16, rate measured with one slice streaming alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r18_rate_seeds.rst``
   * - R19
     - slice
     - from synthesis with kept register names, the R17 grid, the enable tree, two ECO passes and flavor swaps; sign-off OPEN on scan enable slews
     - +5.8 (extracted; sign-off setup met)
     - 0
     - met in both modes
     - 0
     - 0 router violations, sign-off routing and LVS pass
     - 52.5%
     - ``r19_slice_closure.rst``
   * - R20
     - top
     - clock tree rebuilt on R15's placement, balanced on global routes; routed and extracted
     - -110.5 (flat, extracted)
     - -60,218
     - +7.5 func SS, -6.9 func FF, -32.7 shift SS
     - 564 gcells
     - 0 router violations, 0 M6.W.3/M7.W.3 (scratch check)
     - 69.2% of the top's rows
     - ``r20_top_clock_tree.rst``
   * - R21
     - top
     - placement, clock tree and global route with repair (kept reset branch registers, no overflow)
     - -60.2 (global route)
     - -1,008.5
     - +8.0 func SS after repair
     - 0
     - not run
     - 69.2% of the top's rows
     - ``r21_top_spine_grt.rst``
   * - R22
     - slice
     - from synthesis with scan enable leaf groups, the ECO stage on fresh global routes and the flavor swaps; sign-off OPEN on 37 data-net slews
     - +5.5 (extracted; sign-off setup met)
     - 0
     - met in both modes (sign-off slack 36 of 36)
     - 0
     - 0 router violations
     - 52.3%
     - ``r22_slice_leaf_groups.rst``
   * - R23
     - top
     - synthesis to global route with repair, on the tree of R20 and the spine placement of R21 (tree stage fixed in the run)
     - -94.4 (global route)
     - -1,106.7
     - -90.6 func SS, -56.9 FF (one corner a session), scan input into a clk_ctl register
     - 0
     - not run
     - 69.2% of the top's rows
     - ``r23_top_tree_on_spine.rst``
   * - R24
     - slice
     - from synthesis on a new machine, slew judged again on the ECO's final global routes, hold swaps read before they are made; SIGNOFF PASS
     - +6.0 (extracted)
     - 0
     - met in the flow (3 slower flavors)
     - 0
     - 0 router violations
     - 52.4%
     - ``r24_slice_slew_recheck.rst``
   * - R25
     - top
     - placement with the arbiters' pointer kept as a mask, on slice views of R24's first detailed route; tree stage stopped; its synthesis took the slice stand-in with 128-bit response ports (defective netlist, found in R26)
     - -9.0 (placement)
     - -10.2
     - not run
     - not run
     - not run
     - 68.8% of the top's rows
     - ``r25_top_arbiter_mask.rst``
   * - R26
     - top
     - R25's placement through the tree stage (columns clear of the M7 straps), routing, ECO, flavor swaps and sign-off; SIGNOFF FAIL on the defective netlist (response data open)
     - -4.4 (extracted, final)
     - -13.2
     - -63.1 func SS, ``scan_in[8]`` into a ``clk_ctl`` register
     - 0
     - 0 router violations
     - 69.1% of the top's rows
     - ``r26_top_tree_columns.rst``
   * - R27
     - top
     - trial on R25's netlist: placement with the spine stage held at the die center, tree stage, global route
     - -131.0 (global route)
     - -1,183.4
     - not judged
     - 0
     - not run
     - 68.8% of the top's rows
     - ``r26_top_tree_columns.rst``
   * - R29
     - top
     - from synthesis with the corrected stand-in, the dispatcher's stages held in place and the scan segments' first flop (flow of commit ``e358785``); placement and tree stage
     - -153.7 (tree stage, one endpoint)
     - -153.7 on that endpoint
     - -20.8 at the tree stage (``u_slice4/win_ready``)
     - not run
     - not run
     - 69.0% of the top's rows
     - ``r26_top_tree_columns.rst``
   * - R30
     - top
     - R29's floorplan, the dispatcher's reset branch register held at the port stage; placement, tree stage, global route stopped in its repair
     - -54.7 (tree stage)
     - -502.6
     - +1.2 at the tree stage
     - not read
     - not run
     - 69.0% of the top's rows
     - ``r31_top_dispatch_reset.rst``
   * - R31
     - top
     - R29's floorplan, the reset branch register midway (commit ``05a20b5``); routing, ECO, flavor swaps, GDS and sign-off: SIGNOFF FAIL (buffer loops from the tree stage, crossings, hold)
     - +1.1 (sign-off, SS)
     - 0
     - -16.6 func FF (``win2_ready``), -21.6 shift FF (``s_axil_awaddr[4]``)
     - 0
     - 0 router violations
     - 69.3% of the top's rows
     - ``r31_top_dispatch_reset.rst``
   * - R32
     - top
     - R31 with the moved cone's repeaters removed (commit ``94e74ed``); placement, tree stage, global route
     - -9.5 (global route)
     - -297.6
     - +7.6 at global route
     - 0
     - not run
     - 69.0% of the top's rows
     - ``r31_top_dispatch_reset.rst``
   * - R33
     - top
     - trial: R32 with the event pulse registers beside the slices' stat pins; placement, not kept
     - -14.5 (placement)
     - -45.3
     - not judged
     - not run
     - not run
     - 69.0% of the top's rows
     - ``r31_top_dispatch_reset.rst``
   * - R35
     - top
     - from placement with the tree stage's leaf fix and the scan bands' ends (commit ``9c7de8e``); routing, ECO, flavor swaps, GDS; sign-off stopped after its slack check
     - -30.6 (sign-off, SS, ``tgt_valid``)
     - -34.3
     - met (+0.4 at FF)
     - 0
     - 0 router violations
     - 69.2% of the top's rows
     - ``r39_top_constraint_order.rst``
   * - R36
     - top
     - sign-off checks slack, clocks, sdc, constrained, crossings and exceptions on R31's database with the shift SDC of commit ``818b3b1``
     - met (as R31)
     - 0
     - shift: met at SS, -5.0 TT and -16.6 FF (the functional mode's paths)
     - n/a
     - n/a
     - as R31
     - ``r36_top_port_references.rst``
   * - R37
     - top
     - trial: delay cells ahead of the window ready port buffers on R31's flavor-swapped database, constraints read after extraction; stopped in the detailed route, which routed everything again
     - +18.4 to +24.0 on ``u_slice*/win_ready`` before routing
     - not read
     - +5.0 to +8.2 at ``u_slice*/win_ready`` before routing
     - not read
     - not run
     - as R31
     - ``r36_top_port_references.rst``
   * - R38
     - top
     - timing views of R31's database with the views script of commit ``dfbcfc6``, fast and slow corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R31
     - ``r36_top_port_references.rst``
   * - R39
     - top
     - R35's ECO database through flavor swaps and final again with the constraints read after the parasitics (commit ``49722cf``); GDS and sign-off
     - -3.8 (sign-off, SS, ``win3_ready``)
     - -3.8
     - met (+0.4 at FF)
     - 0
     - see record
     - 69.2% of the top's rows
     - ``r39_top_constraint_order.rst``
   * - R39b, R39c
     - top
     - trials of the load order on R35's ECO database: placement estimates (R39b) and the ECO stage's SPEF (R39c) ahead of the constraints; final stage, GDS, sign-off slack and LVS (R39c)
     - -21.6 (R39b, flow) / -3.8 (R39c, sign-off)
     - -11.1 (R39c, flow)
     - -2.5 at FF (flow)
     - 0
     - LVS: 4 M2 shapes missing (R39c)
     - as R35
     - ``r39_top_constraint_order.rst``
   * - R39d
     - top
     - R35's ECO database through flavor swaps and final with commit ``5469e1f``; GDS, sign-off routing, LVS, slack and electrical
     - -3.8 (sign-off, SS, ``win3_ready``)
     - -3.8
     - met (sign-off slack check)
     - 0
     - sign-off routing 6 of 6 and LVS 7 of 7; DRC not read
     - as R35
     - ``r39_top_constraint_order.rst``
   * - R40
     - top
     - R35's ECO database through flavor swaps without clock cells (commit ``dec8ce2``) and final; probes of the window ready inputs in one corner per session
     - +1.9 (flow, both corners)
     - 0.0
     - -0.3 to -5.2 at FF on the window ready inputs (probe)
     - 0
     - not run
     - as R35
     - ``r40_top_window_ready.rst``
   * - R41
     - top
     - ECO stage from R35's routed database with commit ``41fe6ca``, and a trial of an SLVT-only hold pass; stopped in detailed routing
     - n/a
     - n/a
     - -3.6 on ``win1_ready`` after the hold repair (flow)
     - 0
     - not run
     - as R35
     - ``r40_top_window_ready.rst``
   * - R42
     - top
     - ECO stage with the port hold step (commit ``f786520``) from R35's routed database, flavor swaps, final, GDS, whole sign-off and own checks
     - met (sign-off); +1.0 (flow)
     - 0.0
     - -1.7 at FF on one scan stitch (sign-off)
     - 0
     - routing, LVS and DRC pass (609 windows)
     - 69.3% of the top's rows
     - ``r40_top_window_ready.rst``
   * - R43
     - top
     - ECO stage of commit ``be920a3`` (hold repaired again after the last slew repair) from R35's routed database, flavor swaps, final, GDS; sign-off slack and electrical
     - met (sign-off); +0.4 (flow)
     - 0.0
     - met (sign-off); +2.0 at FF (flow)
     - 0
     - routing and LVS pass; DRC not run
     - as R35
     - ``r40_top_window_ready.rst``
   * - R44
     - slice
     - release clone: the slice rebuilt from floorplan with the flow of commits ``41fe6ca`` and ``0cce53b``, to GDS
     - +2.2 (flow)
     - 0.0
     - -9.9 at FF on a scan stitch (flow)
     - 0
     - not run
     - 52.4% of the slice's rows
     - ``r40_top_window_ready.rst``
   * - R45
     - slice
     - release clone: ECO stage of commit ``d0949b4`` (clock leaf nets split before the detailed route) from R44's routed database, flavor swaps, final, GDS, sign-off
     - +0.6 (flow); met (sign-off)
     - 0.0
     - -9.6 at FF on 20 halo SRAM inputs (sign-off)
     - 0
     - 0 router violations; sign-off DRC, LVS and routing pass
     - 52.4% of the slice's rows
     - ``r45_slice_clock_leaves.rst``
   * - R46
     - slice
     - release clone: hold stage of commit ``f1bcd6e`` on R45's ECO database, flavor swaps, final, GDS, sign-off
     - +0.8 (sign-off)
     - 0.0
     - +4.0 at FF (sign-off)
     - n/a
     - 0 router violations; sign-off DRC, LVS and routing pass; SIGNOFF PASS
     - 52.5% of the slice's rows
     - ``r45_slice_clock_leaves.rst``
   * - R47
     - top
     - release clone: the top's tree stage and everything after it on R46's views, to GDS; sign-off, own checks, scan, views and load-back of both levels
     - +13.4 (sign-off)
     - 0.0
     - +6.5 at FF (sign-off)
     - 0
     - 0 router violations; sign-off DRC (609 windows), LVS and routing pass; SIGNOFF PASS (after a run that failed only the record check)
     - 69.3% of the top's core with the slices
     - ``r47_top_release.rst``
   * - R48
     - slice
     - ECO stage of commit ``bd86cd9`` (same database as R45's), hold stage in two passes (long clock net split, hold repaired again), flavor swaps, final, GDS, views, sign-off
     - +0.7 (sign-off)
     - 0.0
     - +6.4 at FF (sign-off)
     - n/a
     - 0 router violations; sign-off DRC, LVS and routing pass; SIGNOFF PASS
     - 52.6% of the slice's rows
     - ``r48_clock_split.rst``
   * - R49
     - both
     - slice hold stage again at ``c7899cc`` (byte-identical result); top from its tree stage at ``546eb6b`` (a center driver per trunk half) to GDS, sign-off, flat timing
     - +1.9 on the window ready inputs (one-corner session); flat -33.6
     - flat -28,464.9
     - flat +4.7 at FF
     - 0
     - 0 router violations; sign-off fails electrical (one data slew, 156.4 ps) and routing (one M6 spacing miss beside the trunk)
     - 69.3% of the top's core with the slices
     - ``r49_top_center_drivers.rst``
   * - R50
     - both
     - the slice on the RTL of ``5b8dc17`` (fill drop count) from an empty folder to GDS and views with the flow of ``37b9d86`` (hold stage routes every net again); sign-off, scan simulation; top from synthesis on R50's views to GDS (the tree stage's routed offset), flow only
     - slice +5.4 (sign-off); top -116.8 (flow, final)
     - slice 0.0; top -1,426.8 (flow)
     - slice +0.65 at FF (sign-off)
     - 0
     - 0 router violations at both levels; slice SIGNOFF PASS; top not signed off
     - 52.7% utilization (sign-off)
     - ``r50_fill_count_dispatch.rst``
   * - R51
     - top
     - from the ECO stage on R50's routed database with the ECO stage's slew repairs kept to the nets it changes (``86409c2``) to GDS; sign-off, own checks
     - -18.0 (sign-off); flat -18.7
     - -38.3 (sign-off); flat -846.5
     - +0.64 (sign-off); flat +0.7 at FF
     - 0
     - 0 router violations; sign-off fails electrical (35 slews on one net, scan_out port buffers), slack, clocks (port skew 50.93 ps), record
     - 6,451.4 um2 of the top's cells (sign-off)
     - ``r51_top_eco_scope.rst``
   * - R52
     - top
     - from the ECO stage on R50's routed database with ``17aeebd`` (near-limit nets open to the slew repairs, ``scan_out`` buffers) to GDS, in a folder of its own; sign-off
     - -25.9 (sign-off)
     - -64.0 (sign-off)
     - +0.66 (sign-off)
     - 0
     - 0 router violations; SIGNOFF OPEN (DRC, LVS, routing pass; open: 22 slews on one net, setup, port skew 51.03 ps, record)
     - 6,454.8 um2 of the top's cells (sign-off)
     - ``r52_top_scan_out_buffers.rst``
   * - R53
     - top
     - R52 with the route stage's layer adjustment in the ECO and hold stages (``5096c99``); stopped in the hold stage
     - -44.3 after the ECO stage, as R52
     - -196.3, as R52
     - n/a
     - 0
     - n/a
     - n/a
     - ``r52_top_scan_out_buffers.rst``
   * - R54
     - top
     - trial: R52's flow with resistance-aware global routes in the ECO and hold stages (setup file outside the repository) from the ECO stage to GDS; sign-off
     - -7.9 (sign-off; flow -7.3, ECO stage -10.3, R52 -44.3)
     - -27.8 (sign-off)
     - +8.19 (sign-off)
     - 0
     - 0 router violations; sign-off passes slews, port skew, DRC, LVS, routing; open: setup on the window ready inputs, record
     - 6,392.4 um2 of the top's cells (sign-off)
     - ``r52_top_scan_out_buffers.rst``
   * - R55
     - top
     - make from the ECO stage on R50's routed top with the routed clock trim (``94bafc1``) to GDS; sign-off (stopped after LVS), views, load-back
     - +0.8 (sign-off; flow +1.0); flat -0.6
     - 0 (sign-off); flat -0.9
     - +4.7 at FF (sign-off)
     - 0
     - 0 router violations; sign-off passes slack and clocks, fails electrical (3 pins of one net at FF, up to 152.6 ps)
     - SLVT 11.8% of the top's cells (flow)
     - ``r55_top_clock_trim.rst``
   * - R56
     - top
     - R55 with the SPEF read for each corner (``c29d869``), from the ECO stage to GDS, flow only
     - +4.8 (flow)
     - 0 (flow)
     - n/a
     - 0
     - 0 router violations; 4 pins of ``net46355`` over the slew limit at FF (155.9 ps) in the flow
     - SLVT 11.9% of the top's cells (flow)
     - ``r55_top_clock_trim.rst``
   * - R57
     - top
     - R56's hold stage again with ``278a2f4``; wrote R56's database, so no later stage ran
     - as R56
     - as R56
     - n/a
     - 0
     - as R56
     - as R56
     - ``r55_top_clock_trim.rst``
   * - R58
     - top
     - R56's ECO stage and first hold pass, the second hold pass of ``76227e8`` by hand, make from the flavor-swap stage to GDS; sign-off, views, load-back, scan, own checks
     - +3.3 (sign-off; flow +4.4); flat -3.7 (own checks), +3.5 with the hand-off SDC
     - 0 (sign-off); flat -38.0
     - +7.2 at FF (sign-off); flat +0.7
     - 0
     - 0 router violations; **SIGNOFF PASS** (29 checks); own checks miss flat setup, flat clock transition (80.3 ps), trunk layers
     - 6,395.7 um2 of the top's cells (sign-off)
     - ``r55_top_clock_trim.rst``
   * - R59
     - both
     - ``make signoff`` from a clean checkout of ``b952127``, on two machines, with its sign-off output; the
       slice part again on this machine from an empty folder (``make gds-slice views-slice``, 4 threads, 7
       for routing)
     - -18.6 at the top (sign-off, ``win3_ready`` to ``u_slice3/win_ready``); slice +2.8 (sign-off, this
       machine)
     - -142.8 at the top, 9 of 14,561 endpoints (sign-off); slice 0
     - top not read here; slice +3.5 (sign-off, this machine)
     - not read here
     - top not read here; slice 0 router violations, **SIGNOFF PASS** (28 checks, this machine)
     - top not read here; slice 5,831.8 um2 of cells (sign-off, this machine)
     - ``r59_clean_make.rst``
