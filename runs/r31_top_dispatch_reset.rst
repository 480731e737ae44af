R31: the dispatcher's reset branch register between its two stages
===================================================================

R30 and R31 went on from R29's floorplan (the same synthesized netlist, flow of commit ``e358785`` up to
floorplan) and differ from R29 only in placement.

The reset branch register
-------------------------

The dispatcher's reset branch register ``dispatch_rst_n`` feeds both of its stages. The output
``tgt_ready`` is the port stage's ready and-ed with it, on the west edge. The spine stage's ``in_ready`` is
its own registered ready and-ed with it at the die center, and it comes back west as the port stage's
``out_ready``, into the clock gates of the port stage's two data registers. Held at the port stage,
the register's path through the spine stage runs 410 um east and back. Held near the spine stage, its path
to ``tgt_ready`` crosses the same distance within the output's budget of 470 ps after uncertainty.

- R29 left it free. Placement put it at x 381 um and the path to ``tgt_ready`` missed by 159.2 ps.
- R30 held it with the port stage at x 22 um. The path from it through the spine stage's ``in_ready`` into
  ``u_dispatch.u_port.u_skid_gate.u_icg`` missed by 15.1 ps at placement, and the tree stage read -54.7 ps
  on the same gates from ``u_dispatch.u_port.out_valid``, whose pop term synthesis shares with the spine
  stage at the center.
- R31 holds it midway (x 227.4 um).

The same R30 path showed a chain of seven ``BUFx6f`` of one load each, within 3 um of the port stage's
gates, 114 ps in all:

::

    place47664 @(20.088,200.07) net net47664: place47663(20.088,195.75)
    place47663 @(20.088,195.75) net net47663: place47662(21.438,201.42)
    ...
    place47658 @(21.06,201.96) net net47658: _35857_ _35655_ _35654_ _35641_

The port stage's input cone (143 cells) had been moved onto one point beside its registers and the
electrical repair ran on that stack. Placement now legalizes the moved cells before the repair (commit
``05a20b5``), and R31's port-stage paths carry no such chain.

.. list-table::
   :header-rows: 1

   * - placement, SS, ideal clocks
     - R29
     - R30
     - R31
   * - ``dispatch_rst_n`` held at
     - free (x 381 um)
     - x 22 um
     - x 227.4 um
   * - setup WNS / TNS
     - -159.2 / -159.2 ps
     - -15.1 / -38.1 ps
     - +0.6 / 0 ps
   * - worst endpoint
     - ``tgt_ready``
     - ``u_dispatch.u_port.u_skid_gate.u_icg``
     - ``u_slice7``, from the response crossbar's arbiter
   * - utilization
     - 69.0%
     - 69.0%
     - 69.0%

R30's tree stage
----------------

R30's tree stage (19 minutes on six threads) put the slice pins at 308.3 to 309.6 ps and the ``clk``
registers at 485.9 / 506.4 / 522.1 ps (min / mean / max), the ``clk_ctl`` registers at 505.8 to 509.2 ps,
on global routes. Hold repair ended with every hold check met (worst +1.2 ps, 4,533 hold buffers). Its
global route read -113.3 ps (TNS -34,779.8 ps) before repair, worst from the request crossbar's
``out_valid[3]`` into ``u_slice3``, and was stopped during its repair once R31 had placed.

R31's tree stage and global route
---------------------------------

R31 went on from its placement with the same tree stage (26 minutes on six threads). On global routes:

.. list-table::
   :header-rows: 1

   * - late arrival at SS, global routes
     - R29
     - R30
     - R31
   * - slice clock pins (trunk share 340 ps)
     - 349.8 to 353.8 ps
     - 308.3 to 309.6 ps
     - 331.2 to 333.8 ps
   * - ``clk`` registers, min / mean / max
     - 531.6 / 546.2 / 564.3 ps
     - 485.9 / 506.4 / 522.1 ps
     - 512.9 / 531.2 / 548.7 ps
   * - ``clk_ctl`` registers
     - 543.5 to 548.7 ps
     - 505.8 to 509.2 ps
     - 547.3 to 551.0 ps

The three runs differ only in placement, and the balance rounds end where a step of 28 ps last crossed the
target, so the slice pins move by up to 40 ps between them and every figure stays within its share.

After the tree stage's repairs the ``clk`` group read -13.0 ps (``u_event_counters.event_sum[0]`` to
``event_count[29]``) and -10.6 ps on the port stage's clock gates, and hold repair ended at -10.6 ps
(``u_rsp_xbar.g_source[0].u_center.out_data[52]`` to a skid register) with 5,040 hold buffers. The
``clk_ctl`` group read -108.6 ps from ``event_count[28]`` into ``u_axil.s_axil_rdata[28]``: in a session with
both corners loaded the capture clock of the generated clock takes the fast corner's delays (the trunk's
first buffer 10.8 ps against 22.1 ps on the launch side), and the path carries eight hold buffers that the
same reading asked for.

Global route (34 minutes on six threads) had no overflow in any layer (M2 27.65% used, M7 0.31%). Setup
read -138.4 ps before repair (TNS -33,325.5 ps) and, after it, -23.0 ps in the ``clk`` group, on
``u_dispatch.u_port.out_valid`` into the port stage's clock gates, then -8.6 ps into ``u_slice7`` from
the request crossbar. The ``clk_ctl`` group read -32.4 ps. Hold was met everywhere (worst +7.0 ps, 418
more hold buffers).

The port stage's gates are reached through the spine stage: ``out_valid`` runs east to the NOR3 that
synthesis shares between the two stages' pop terms and comes back west, and a chain of six single-load
buffers within 3 um of the gates still stands on it (about 100 ps). Legalizing the cone did not remove the
chain, so its cause lies in the first electrical repair at placement and is not yet known.

Run R32: the repeaters in the moved cone
----------------------------------------

The chain in front of the port stage's gates comes from global placement. In timing-driven mode it keeps the
repeaters that its electrical repair put on long wires, and the port stage's cone walk took them in with the
logic and moved them all onto the group's center, where they stood in a row of single-load buffers. In R30
the seven repeaters also used up the walk's eight levels, so the OR2 and NOR3 behind them stayed at the die
center. Placement now removes the repeaters of a moved cone and counts no level for a buffer (commit
``94e74ed``). R32 ran the placement of R31 with it: 26 repeaters removed, 131 cells moved.

.. list-table::
   :header-rows: 1

   * - placement, SS, ideal clocks
     - R31
     - R32
   * - ``u_dispatch.u_port.u_skid_gate.u_icg/ENA``
     - +46.9 ps
     - +294.1 ps
   * - ``u_dispatch.u_port.u_main_gate.u_icg/ENA``
     - +45.9 ps
     - +238.8 ps
   * - ``tgt_ready``
     - +40.2 ps
     - +9.1 ps
   * - setup WNS / TNS
     - +0.6 / 0 ps
     - +0.6 / 0 ps
   * - buffer-to-buffer pairs of one load within 5 um
     - 69
     - 65

The path to ``tgt_ready`` now runs on small repeaters from the electrical repair (BUFx3 at 33 ps each over
the 205 um from the reset branch register), which the later stages' setup repair sizes.

Commit ``f47440f`` moves the cone placement into a file of its own, so that the slice's placement stage no
longer depends on it. The top's placement with it gave the same summary and the same path report as R32.

R32's tree stage (26 minutes on four threads) put the slice pins at 330.7 to 333.3 ps and the ``clk``
registers at 512.7 / 529.3 / 545.4 ps. After its repairs the ``clk`` group read -13.1 ps, again from
``u_event_counters.event_sum[0]`` into ``event_count[29]``, and the port stage's gates left the list of
failing paths (R31: -10.6 ps). Hold repair ended at -2.6 ps (R31: -10.6 ps).

R32's global route (50 minutes on four threads, beside other runs) had no overflow. Setup read -133.7 ps
before repair and -9.5 ps after it in the ``clk`` group (R31: -23.0 ps), from the request crossbar's
``out_valid[7]`` into ``u_slice7``; the ``clk_ctl`` group read -30.9 ps (R31: -32.4 ps) and hold was met
(worst +7.6 ps). R32 was not routed in this session.

R31 to GDS
----------

R31 went on from its global route with seven threads for routing and the ECO stage:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - detailed route
     - 57 min
     - 0 violations after the third optimization round
   * - ECO (hold, slew, full detailed route)
     - 81 min
     - 503 hold buffers, 215 slew buffers, 0 router violations; setup -33.1 ps on extracted routes
   * - flavor swaps
     - 5 min
     - 175 cells swapped; setup +1.1 ps
   * - final
     - 3 min
     - setup +1.1 ps, TNS 0, SLVT 9.2% of the top's cells

The worst path after the ECO stage ran from ``u_slice3/stat_bucket_overflow`` (409 ps after the slice's
clock pin, from the slice's timing view) through ten repeaters, four of them BUFx2 at 80 ps of slew, into
``u_event_counters.g_event[2].pulse[3]`` on the west side; the flavor swaps closed it. The flow's hold
report still reads -29.2 ps from ``win2_ready`` into ``u_slice2`` at the fast corner: the input's minimum
delay counts from the top registers' early clock (253.5 ps), and the slice's window registers capture
later.

R31's sign-off
--------------

``signoff run signoff/sgw_top.toml -j 8 --record`` ran on R31's database in a worktree of commit
``05a20b5`` (so ``lock`` reads N/A), with R24's slice views.

.. list-table::
   :header-rows: 1

   * - check
     - R26 (defective netlist)
     - R31
   * - setup, worst over modes and corners
     - -4.4 ps at SS
     - +1.1 ps at SS (func and shift), met at every corner
   * - hold, functional mode
     - -63.1 ps at SS
     - met at SS (+2.4 ps); -5.0 ps at TT (1 endpoint), -16.6 ps at FF (9 endpoints, ``win*_ready``)
   * - hold, shift mode
     - -63.7 ps at SS
     - -13.9 / -17.8 / -21.6 ps at SS / TT / FF, 39 to 51 endpoints, worst ``s_axil_awaddr[4]`` into
       ``u_axil.reg_write_addr[2]/D``
   * - electrical
     - pass
     - 3 data pins at FF over 150 ps (150.7 ps at worst, ``_25138_/C1``)
   * - structure, equiv, rtl
     - loops and open response ports
     - 2 buffer loops (``place53682``, ``place53692``), 9 reset branch registers on wrong nets
   * - power, ir, gatesim
     - do not build
     - do not build (the loops)
   * - crossings
     - pass
     - fail: both reset synchronizers' first stages feed a lockup latch

The setup row of ``signoff/pending`` is removed, since nothing fails under it.

Two faults of the flow decide the rest, and both are fixed in the flow, though not yet in a routed top:

- **Buffer loops.** Both loops are already in the tree stage's database. The tree stage moves a register
  far from its leaf buffer to a nearer leaf of the same domain, and it took as leaves every buffer whose net
  reaches a flop input, and moved every input on such a net. The core reset's data buffers counted as leaves
  of one root, traded their loads, and two of them took their own input pins (``place53682`` and
  ``place53692``, each with A and Y on one net). The same step made the loops of R26. Commit ``6c6d539``
  takes only clock pins as leaves' loads and moves only clock pins.
- **Crossings.** The top's scan bands end beside the first slice, where the reset synchronizers stand, and
  the first stages of both ended bands 3 and 7, so each fed the band's lockup latch as well as its second
  stage. R32's placement orders the bands the same way. Commit ``9c7de8e`` ends each band on another flop.

The shift-mode hold misses are on registers behind the divider's gate, which the flow's own timer leaves
untimed in shift mode (the gate's SE is held at 1 and OpenSTA passes no edge through it), so no repair has
seen them. The functional misses at FF are on the window ready inputs into the slices, whose minimum input
delay counts from the top registers' early clock while the slices' window registers capture later.

The top's views were written from R31's database by ``flow/lib/views.tcl``, one session a corner: both
modes' SDC were written, and the fast corner's view stopped on the script's own comparison (``views:
nominal figures differ from write_timing_model's by up to 163.373 ps``); its cause was not read, and the
typical and slow views were not written.

The layout picture of R31 was ``runs/top_route.png`` until run R35 replaced it.

Runs R33 to R35
---------------

- R33 (stopped after placement): R32 with each slice's five event pulse registers held beside the
  slice's stat pins (``place_beside_pins``). Placement read -14.5 ps from ``u_event_counters.event_sum[5]``
  into ``event_count[58]``, and the change was not kept.
- R34 (stopped in its tree stage): R32's placement with the tree stage of commit ``6c6d539``. R32's bands
  still end on the synchronizers' first stages.
- R35: from placement with the flow of commit ``9c7de8e``. Placement read +0.6 ps with no failing
  endpoint, two bands took another last flop, and no band ends on a synchronizer's first stage. Its tree
  stage (35 minutes on four threads, beside other runs) moved 42 clock pins between leaves (R31: 77, of
  which 35 were data pins) and left no buffer loop; slice pins 331.0 ps at most, ``clk`` registers
  516.5 / 533.9 / 551.8 ps, the ``clk`` group at -14.3 ps (the event counters' adder) and hold at -7.3 ps.
  Its global route was running when this was written.

R31's LVS (7 of 7) and routing (6 of 6) passed; its DRC had not ended after 115 minutes when this was
written.
