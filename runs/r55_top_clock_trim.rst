R55 to R58: the routed clock trim, the fast corner's parasitics, and the release top
====================================================================================

R54's sign-off left one miss at the top, setup on the window ready inputs into the slices (-7.9 ps at
``win3_ready``, -7.7, -6.1 and -6.0 ps at ``win7``, ``win6`` and ``win2``). Their 400 ps input delay counts
from the mean clock arrival of the top's registers, and the capture is the slice's own path from
``win_ready`` into its window skid registers. A probe of R54's final database read the slice clock pins of
the east columns (slices 2, 3, 6 and 7) 9 ps ahead of the west ones at SS. The paths out of slice 3 into
the event counters were the other side of the same balance: +9.1 ps from ``stat_target_done``.

.. list-table::
   :header-rows: 1

   * - probe on R54's final database, SS
     - as routed
     - both delay cells ahead of the register tree in SLVT
   * - top's registers (the port delays' reference)
     - 513.0 ps
     - 502.6 ps
   * - window ready setup, worst (``u_slice3``)
     - -7.9 ps
     - +2.5 ps
   * - ``u_slice3/stat_target_done`` to ``u_event_counters``
     - +9.1 ps
     - +0.5 ps
   * - hold at FF, worst
     - +8.2 ps
     - +4.9 ps (``u_slice5/fill_data[189]``)

The tree stage sets this balance in steps of 28 ps on global routes, so it cannot give the 10 ps. The two
``BUFx2`` delay cells ahead of the register tree can, by their flavor alone, which changes no outline, pin
or wire. Commit ``94bafc1`` adds this trim to the top's ECO stage (``clock_balance.tcl``): while a window
ready input misses 4 ps of setup on the extracted wiring, one more delay cell ahead of the register tree
goes to SLVT, and each slice's edge chain takes the same number of swaps, so that the reset branch
registers follow the top's registers. The SDC is then read again, so the port delays take their reference
from the new arrivals, as sign-off does. The paths out of the slices lose what the window ready inputs
gain, and the flavor-swap stage mends them.

R55
---

R55 is ``make -o build/top/6_route.odb -o build/slice/views/sgw_slice.lef -o build/slice/final.gds gds-top``
on R50's routed top and slice with commit ``94bafc1`` (4 threads, 7 for routing).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - ECO
     - 3,000
     - trim: 2 delay cells to SLVT, top's registers 10.3 ps earlier, slices after the top's registers
       -4.4 to +5.9 ps, window ready setup -5.4 to +4.9 ps; edge chains 2 cells each, 8.0 to 8.4 ps
       earlier; 60 hold buffers, 67 cells changed; setup -19.9 ps (``u_slice3/stat_fill_drop`` to
       ``u_event_counters``)
   * - hold, first pass
     - 1,440
     - 1,384 endpoints below 8 ps on the detailed routes (worst -123.7 ps), 754 hold buffers, 50,523
       nets routed again, 36 slew pins repaired
   * - hold, second pass
     - 31
     - copied (no clock net split)
   * - flavor swaps, final, GDS
     - 92, 73, 15
     - 31 swaps for 3 endpoints; setup **+1.0 ps**, TNS 0; ``win3_ready`` +3.5 ps; SLVT 11.8% of the
       top's cells

``signoff run signoff/sgw_top.toml -j 8 --record`` on R55 passed every slack item (setup +0.8 ps at SS,
``tgt_data[2]`` to ``u_dispatch.port_ready``; ``win3_ready`` +2.1 ps; hold +4.7 ps at FF), every clock
item (port skew, clock slew, tree), and lock, design, bench, coverage, mutants, equivalence, crossings,
gatesim, grid, power, macros, sdc, exceptions, constrained and LVS. It failed one item:

::

    FAIL  electrical   11 of 13 items passed, 296 s
            fail slew/func/FF: 3 pins over; worst place46351/A 0.1526 ns (at most 0.15), clone68592/A 0.1519 ns (at most 0.15)
            fail slew/shift/FF: 3 pins over; worst place46351/A 0.1526 ns (at most 0.15), clone68592/A 0.1519 ns (at most 0.15)

The three pins are far loads of ``net46355`` (16 loads, driven by a ``BUFx10`` already in SLVT), which
reads 148.1 ps at SS. No stage of the flow had reported it. A probe on R55's final database:

.. list-table::
   :header-rows: 1

   * - session
     - slew at ``place46351/A``, FF
   * - fast corner alone (as sign-off)
     - 152.6 ps
   * - slow and fast loaded, the SPEF read once (as every flow stage)
     - 148.1 ps
   * - slow and fast loaded, the SPEF read for each corner
     - 152.6 ps

So every flow stage judged the fast corner on other parasitics than sign-off. A larger driver is no cure
(``BUFx16f`` in SLVT reads 149.7 ps, since the wire dominates). Commit ``c29d869`` reads a routed SPEF
with ``-corner`` for each loaded corner in ``load.tcl`` and in the flavor-swap stage, so that the hold
stage's slew repair on the detailed routes sees the miss. The sign-off was stopped after LVS.

``make views VIEWS_RUN=R55`` and ``make views-load`` on R55: every netlist pin of the eight slices is in
the abstract and in each view, and the flat session read setup **-0.6 ps** at SS (TNS -0.9 ps) from
``u_slice7`` and ``u_slice3`` (``stat_bucket_overflow``) into ``u_event_counters``, where sign-off with the
slice's views read +1.0 ps. The flavor-swap stage swaps cells only on paths below its margin, which was
0 ps. Commit ``f262a2f`` gives the stage a margin per level, 5 ps at the top.

R56
---

R56 is the same make from the ECO stage with commit ``c29d869`` (the SPEF read for each corner). Commit
``f262a2f`` (the flavor-swap stage's margin) landed while its ECO stage ran and was read by the later
stages. That commit adds a setting to the top's setup file, which every top stage lists as an input, so
a later make counts R56's ECO stage as stale; the stage reads no part of that change.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - ECO
     - 3,096
     - trim: 2 delay cells, window ready setup -6.0 to +4.3 ps; 63 hold buffers, 68 cells changed;
       setup -24.5 ps (``u_slice3/stat_fill_drop`` to ``u_event_counters``)
   * - hold, first pass
     - 1,519
     - 1,102 endpoints below 8 ps (worst -114.2 ps), 682 hold buffers; 37 slew pins on the detailed
       routes, of which ``repair_design`` found 4 nets on the global routes; 50,613 nets routed again; 4
       pins over their slew limit after it
   * - hold, second pass
     - 42
     - copied
   * - flavor swaps, final, GDS
     - 134, 96, 15
     - 39 swaps for 5 endpoints below 5 ps; setup **+4.8 ps** (``win3_ready``), TNS 0; 4 pins of
       ``net46355`` over the slew limit at FF, up to 155.9 ps at ``place46351/A``

The flow now read the miss that sign-off had found in R55, but could not mend it: the hold stage's
``repair_design`` times the global routes that it builds again for its buffers, which read
``place46351/A`` at 136.6 ps, so it passed over the net. Commit ``278a2f4`` repairs the nets of the pins
over the limit on the detailed routes once more, alone and with the route margin of 20%. On R56's final
database that repair put one buffer on ``net46355`` (75.6 ps on the global routes).

R57 and R58
-----------

R57 reran the hold stage of R56 with ``278a2f4``. Its first pass opened the 4 nets of the 37 pins over the
limit on the ECO stage's wiring to the new repair, which inserted nothing, and the stage wrote a database
identical to R56's, so make ran no later stage. Two causes showed in its log:

::

    hold: slew repair with the route margin on 4 nets
    [WARNING EST-0027] no estimated parasitics. Using wire load models.

- ``net46355`` is under the limit on the ECO stage's wiring. The first pass's full reroute draws it over,
  so no repair ahead of that reroute can see it.
- The hold stage's repairs after its global route time the nets through wire load models, since nothing
  estimates the global routes' parasitics there. The probe on R56 had estimated them.

Commit ``88cfaa6`` lets the second pass run, rather than copy the first pass's result, when that result
has a pin over its slew limit, and there, after its hold repairs, estimates the global routes' parasitics
and repairs those pins' nets with the route margin. R58 is that second pass on R57's first pass, run by
hand with make's command for it (make runs both passes as one rule), and then make from the flavor-swap
stage.

.. list-table::
   :header-rows: 1

   * - R58 stage
     - time (s)
     - result
   * - hold, second pass
     - 1,454
     - 4 pins over their slew limit on the first pass's wiring (``net46355``); 132 endpoints below 8 ps
       (worst -114.1 ps, on ``clk_ctl`` registers in shift mode, see ``r47_top_release.rst``); the plain
       ``repair_design`` put a ``BUFx12f`` repeater (``wire70057``) on ``net46355``, 22 hold buffers,
       and the repair with the route margin found nothing more on that net; 51,895 nets routed again; no
       pin over its slew limit after it
   * - flavor swaps, final, GDS
     - 107, 87, 14
     - 39 swaps for 6 endpoints below 5 ps; setup **+4.4 ps** (``win3_ready``), TNS 0; SLVT 11.9% of the
       top's cells

Sign-off
--------

``signoff run signoff/sgw_top.toml -j 8 --record`` on R58 at commit ``fae010a`` (``build/signoff/full_top``,
2,871 s), after the top's pending rows for setup and for R47's record figures had been removed:

::

    PASS  electrical   13 of 13 items passed, 289 s
    PASS  slack        30 of 30 items passed, 290 s
    PASS  clocks       16 of 16 items passed, 611 s
    PASS  lvs          7 of 7 items passed, 717 s
    PASS  ir           2 of 2 items passed, 961 s
    PASS  mutants      3 of 3 items passed, 1108 s
    PASS  routing      6 of 6 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 2871 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R54
     - R58
   * - setup at SS
     - -7.9 ps (``win3_ready``)
     - +3.3 ps (``win3_ready``)
   * - hold at FF
     - +8.19 ps
     - +7.2 ps
   * - port skew at SS, ``clk``
     - 39.9 ps
     - 43.3 ps (``slice_rst_n[0]``)
   * - slew, every corner and mode
     - met
     - met
   * - static drop, VDD / VSS
     - 1.23% / 1.22%
     - 1.23% / 1.22%
   * - cell area of the top's cells
     - 6,392.4 um2
     - 6,395.7 um2

The port skew grew by 3.4 ps, since the edge chains moved 8.0 to 8.4 ps earlier against the top registers'
10.3 ps. The slice's sign-off on R50 was run again in the same build (``signoff run
signoff/sgw_slice.toml -j 6``): SIGNOFF PASS, 29 checks, with its record compared and passed.
``make scan-top``, ``make scan-slice`` and ``make xcheck`` pass, and ``make views VIEWS_RUN=R58`` and
``make views-load`` on the views pass (flat setup +3.5 ps at SS).

Own checks
----------

``make own-checks`` on R58 with the slice of R50 (1,783 s):

.. list-table::
   :header-rows: 1

   * - check
     - R51
     - R58
     - result
   * - flat setup, functional, SS
     - -18.7 ps (spine path); -8.2 ps on ``win3_ready``
     - -3.7 ps on ``win3_ready`` (TNS -38.0 ps), -2.8 ps on ``tgt_data[9]``
     - fail
   * - flat setup and hold, every other mode and corner
     - hold +0.7 ps at FF
     - hold +0.7 ps at FF
     - pass
   * - flat insertion and skew, ``clk`` / ``clk_ctl``
     - 577.1 / 519.9 ps, skew 87.8 / 5.9 ps
     - 554.1 / 499.2 ps, skew 85.3 / 6.1 ps
     - pass
   * - flat data transition
     - 182.0 ps at SS
     - 147.7 ps at SS
     - pass
   * - flat clock transition
     - 80.3 ps at FF (slice 4)
     - 80.3 ps at FF (``u_slice0/clkbuf_leaf_88_clk_regs/A``)
     - fail
   * - clock trunk on its layers, slice / top
     - 94.29% / 95.11%
     - 94.29% / 95.96%
     - fail
   * - SLVT share, utilization, channels, summed IR drop
     - 2.97%, 52.71%, 10.37 um, 1.61% / 1.63%
     - 2.98%, 52.71%, 10.37 um, 1.61% / 1.63%
     - pass

The flat setup miss and the pass of ``make views-load`` read the same netlists and parasitics with two
SDCs. The flow's functional SDC takes each port delay's reference from the mean arrival of the registers
that the session sees: flat, that is every register of the block, 51,000 of them inside the slices
(``u_slice7/u_window.planes_last_seen/CLK`` at 510.0 ps). Sign-off and the hand-off SDC, written from the
top with the slices as blocks, name a top register at about 502 ps. The trim moved the top's registers
10.3 ps ahead of the slices', so the two references part by about 7 ps. Either way the east slices 3 and 7
are the short ones, since their clock pins arrive about 10 ps before the west ones (310.6 to 312.8 ps
against 320.0 to 323.2 ps at SS). Neither figure is met by both readings yet.

What follows
------------

- The east slices' clock pins come about 10 ps early against the west ones. Balancing them at the tree
  stage would leave the window ready inputs margin in both readings, and needs the top from the tree stage.
- The slice has not been built with the flow changes of this record (SPEF for each corner, the hold
  stage's second pass).
- The hold stage's repairs on its rebuilt global routes time the nets through wire load models
  (EST-0027). Estimating the global routes' parasitics ahead of the first repairs would change every hold
  repair of the stage and has not been tried.
