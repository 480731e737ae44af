R47: the top on the rebuilt slice, and the release run
======================================================

R47 is the top rebuilt in the release clone on the views of the slice of run R46. With it, every stage of
both levels in that clone comes from one empty build folder, and every stamp in it matches the flow files
of the release commit (``md5sum -c`` on each stage's stamp). The top's synthesis, floorplan and placement
were kept from the clone's earlier make, since the slice's abstract did not change. The tree stage and
everything after it ran again, because the slice's clock file and timing views had changed.

Flow
----

The detailed routing stages ran with ``ROUTE_THREADS=14`` (the slice's with 7), the others with 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - tree
     - 1,224
     - slice tree 187.0 ps at the slice pins' mean transition; slice pins 330.2 to 332.7 ps; registers
       514.6 to 546.7 ps at SS on global routes
   * - global route and repair
     - 1,853
     - overflow 0; setup -162.3 ps before repair, -34.6 ps after
   * - detailed route
     - 1,563
     - 0 violations
   * - ECO
     - 1,993
     - 688 hold buffers, 8 SLVT hold buffers on the window ready inputs, no clock leaf net split (two leaf
       nets at 51.1 and 54.5 ps have every sink within 15 um of the driver); setup -20.1 ps in the flow
   * - hold
     - 1,169
     - 42 hold buffers, 2 cells resized, 108 nets routed again, 0 violations
   * - flavor swaps, final, GDS
     - 347
     - 59 swaps for 4 setup endpoints; setup +4.5 ps in the flow; SLVT 9.7% of the top's cells

The flow's figures for ``clk_ctl`` are not sign-off's. The flow's sessions load the slow and fast corners
together, and the timer then takes the source latency of the generated clock ``clk_ctl`` as the earliest
over both corners for early paths and the latest over both for late ones (``final_clock.txt``: source
latency 233.5 ps min, 444.0 ps max). A probe on R47's ECO database, the same session with one corner and
with both:

::

    u_event_counters.event_count[24] to u_axil.s_axil_rdata[24]    slow and fast loaded   slow alone / fast alone
    setup at SS                                                      -20.1 ps               174.5 ps
    hold at FF                                                        52.3 ps               226.4 ps

So the flow sees false setup misses into ``clk_ctl`` registers at SS and false hold misses at FF (the hold
stage's -161.9 ps on ``u_axil.s_axil_rdata[4]/SE`` in shift, 94 endpoints below 0 ps after its repair),
and its hold repairs add buffers there that sign-off does not need (18 on the path above). Sign-off and the
flat sessions time one corner per session and are not affected. The flow has no fix for this yet. The
timer's modes, one per corner with its own copy of the generated clock, are the likely route and have not
been tried.

Sign-off
--------

``signoff run signoff/sgw_top.toml -j 8`` (``build/signoff/full_top`` of the clone). A first run stopped
after its slack check, which failed only because the pending row for the top's hold had nothing left
under it (commit ``810b375`` removes it and the levels row), and was run again:

::

    PASS  slack        30 of 30 items passed, 541 s
    PASS  electrical   13 of 13 items passed, 539 s
    PASS  clocks       16 of 16 items passed, 1166 s
    PASS  lvs          7 of 7 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 2135 s
    PASS  routing      6 of 6 items passed, 2763 s
    PASS  drc          3 of 3 items passed, 6099 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 421.08, recorded as 7.2736 (within 0.145)
    SIGNOFF FAIL sgw_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Setup is met by 13.4 ps and hold by 6.5 ps (at FF), in both modes at every corner. The levels check passes
now that a sign-off run of the slice (R46) has judged the slice GDS in the same build folder. The record
check compares the run's figures with ``runs/signoff.csv``, which held R42's power of 7.27 mW. The new
421.08 mW is what eight slices of R46 (51.72 mW each) and the top's own 7.3 mW add up to, so the top's
figure now counts the slices. Commit
``2e5f910`` records the figures of R46 and R47, and the command was run a third time:

::

    PASS  slack        30 of 30 items passed, 752 s
    PASS  drc          3 of 3 items passed, 4534 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sgw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with ``-j 12``. The DRC deck ran on 609 of the die's 3,045 windows, as in R42, and 1,118,220
markers lie in 18 rules that stock blocks break too, which the command does not judge.

The static drop of the top is 1.220% on VDD and 1.215% on VSS, within its 1.4% share (R42: 0.65%, with the
top's power at 7.27 mW).

Own checks and scan
-------------------

``make own-checks``, ``make scan-slice``, ``make scan-top`` and ``make xcheck`` in the clone. The first
``make own-checks`` ran beside ``make scan-top`` and ``make views``, and two makes wrote the kit's stamp
at once, so the kit stage ran again while the flat sessions read its Liberty files, and three of them
stopped on parse errors. The rewritten files are identical to a fresh run of the kit script (``cmp`` on
all 48), and ``make own-checks`` was run again alone. Its summed IR drop row could not run before the
top's sign-off had written its report, and ``scripts/checks/ir_drop.py`` was run on its own afterwards.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - flat setup, SS, both modes
     - +0.9 ps (inside slice 4, ``landing_item`` to ``row_plus``)
     - 0
     - pass
   * - flat hold, FF, both modes
     - +4.0 ps
     - 0
     - pass
   * - insertion and skew, ``clk``
     - 560.7 ps, 93.3 ps
     - 595 ps, 100 ps
     - pass
   * - insertion and skew, ``clk_ctl``
     - 505.9 ps, 3.8 ps
     - 714 ps, 100 ps
     - pass
   * - data transition, every corner and mode
     - 141.6 ps
     - 150 ps
     - pass
   * - clock transition, every corner and mode
     - 104.1 ps at SS at ``u_slice0/clkbuf_leaf_90_clk_regs_copy_2/A``
     - 80 ps
     - miss
   * - clock trunk on M5-M6, slice
     - 93.45%
     - 100%
     - miss
   * - clock trunk on M6-M7, top
     - 95.96% (9,601.7 um on, 404.8 um off)
     - 100%
     - miss
   * - SLVT share
     - 2.67%
     - 25%
     - pass
   * - slice utilization, channels
     - 52.54%, 10.37 um
     - 53.5%, 12 um
     - pass
   * - static drop, summed
     - 1.68% VDD, 1.66% VSS (slice 0.464% + top 1.220%)
     - 2%
     - pass
   * - scan shift, slice and top
     - 8 of 8 chains (795 to 797 flops), 16 of 16 (3,522 to 3,537)
     - every chain
     - pass
   * - four-state check
     - 0 unknown control outputs in 1,184 cycles
     - 0
     - pass

The flat sessions now read one consistent build, and the window ready inputs that R42's mixed build
missed by 11.9 ps pass: the top's tree stage balanced against the slice's measured tree, so the reference
register of the port delays sits at the same arrival flat and in sign-off.

The clock transition miss is inside the slice of R46. Its trunk net ``clknet_4_12__leaf_clk_regs`` carries
the two copies of ``clknet_leaf_90_clk_regs`` that R45's ECO stage split off, and the halo buffers' clock
buffers. A session of the slice alone on its final SPEF reads the same edge:

::

    clkbuf_4_12__f_clk_regs/Y            34.1 ps
    clkbuf_leaf_90_clk_regs_copy_1/A     86.6 ps
    clkbuf_sram_1/A                      98.6 ps
    clkbuf_leaf_90_clk_regs_copy_2/A    104.1 ps     wire 23.51 fF, 8 loads

In that session ``report_check_types -max_slew -violators`` lists nothing, although the SDC gives the
clock path 80 ps (``set_max_transition -clock_path 80``), and sign-off's electrical and clock checks pass
the slice. Our transition check counts every pin that a clock propagates through, so it reports the
buffer inputs. The ECO stage splits leaf nets on their sinks' transition only, and does not look at the
trunk net that the copies are hung on.

A trial of a second split pass for trunk nets, on R44's routed slice routed globally again as the ECO
stage does, shows that the global routes do not foresee this edge. After the six leaf copies the worst
trunk net on the global routes read 65.6 ps (``clknet_4_1__leaf_clk_regs``), and a pass at 60 ps split
five trunk nets with 11 copies, none of them ``clknet_4_12__leaf_clk_regs``, which stayed under 60 ps. Its 104.1 ps comes from the detailed route, where R45's ECO stage
gave it 28.3 um of M4. A fix therefore has to act on the detailed routes.

A second trial split such nets in the hold stage instead, on R45's ECO database (the input of R46's hold
stage), with the grouping and copying of the ECO stage moved into a file of their own. A clock net whose
loads pass 70 ps on the extracted wiring was split after the hold repair, its driver and copies placed
with the hold buffers, and its nets routed again with the others (12 router threads, 1,892 s, 0
violations). Only ``clknet_4_12__leaf_clk_regs`` was over the limit, at 104.1 ps, and it took four
copies, its driver moving to the first group (loads 1+1+2+3+1). On the new extraction the worst clock
input pin of the slice alone reads 78.8 ps (``clkbuf_0_clk/A``, on the port net, which the top drives in
the block), the net above the split reads 69.7 ps at ``clkbuf_4_12__f_clk_regs/A``, and setup is met by
0.8 ps. Hold, repaired before the split, misses at 32 endpoints by up to 6.1 ps (scan stitches into
``u_window.u_skid``), so the split has to come before the hold repair, or the repair has to run again
after it. The flow was not changed.

Views
-----

``make views VIEWS_RUN=R47`` wrote the top's views; the slice's views are those that the top's make wrote
from R46's database, and their headers read "Run unrecorded", since the make of the top does not pass a
run name. ``make views-load`` failed one row of 22, setup at FF 11.4 ps better with the views than flat.
The flat worst path at FF runs from ``u_slice2/u_requester.intake_background[10]`` through the slice's scan
output to ``scan_lockup_4_3``, and the fast view gives the early clock-to-output arrival, since it serves
hold. At SS the flat worst path lies inside slice 4, where no view can see it. Commit ``ad95eef`` has the
flat session also give the worst slack over paths through a slice pin or from a port or a top register,
which the check now compares, and leaves setup at FF out with a printed line. On R47's views, at FF,
these figures are setup 213.8 ps and hold 6.5 ps, and the views give 225.2 ps and 6.5 ps.

``make views-load`` with that commit passes all 21 compared rows (setup at SS 13.4 ps with the views
against 11.4 ps flat outside the slices; hold at FF 6.5 ps in both). With the fast view of R46 linked in
place of the slow one, the check fails at SS (setup 22.6 ps with the views against 11.4 ps flat).

Not checked
-----------

- In the clone the sign-off command found no locked limits to compare with, so its lock check was not
  applicable at either level. ``signoff run --only lock`` in the working checkout passes on both levels
  with the same limits files.
- The release run is the steps of ``make signoff`` run one by one in the clone over three sessions, not a
  single ``make signoff``. Session ends stopped the make, and make went on from the stamps.
- The top's sign-off DRC ran on the 609 of 3,045 windows that the command drew, not on the whole die.
- The flow's pessimism on ``clk_ctl`` was measured on one path and the stage reports; its cost in buffers
  and power was not counted.
