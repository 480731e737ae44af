=============================
Ventoux-SGW integration notes
=============================

Ventoux-SGW is a hard block of 865.728 x 348.03 um, placed sixteen times in the accelerator, once per
stencil cluster. Each instance takes targets, fill packets and AXI4-Lite on its west edge, and sends the
windows of its eight slices from its two long edges, where the stencil arithmetic clusters are abutted.
Every port, register and transfer rule is given in *Ventoux-SGW ports and registers*, and the design in
*Ventoux-SGW specification*.

The block is not signed off. The slice passes sign-off on its own in run R24 (SIGNOFF PASS), and the
slice's figures below come from that routed database unless a figure names another run. The slice rebuilt
with the present flow, run R46, passes sign-off too (setup +0.8 ps, hold +4.0 ps), and the top is being
rebuilt on its views, so the slice figures here will move to R46 with the top's. The top's figures
come from run R42 in the same way. R42 took the routed top of run R35 through the ECO, flavor-swap and
final stages with the flow of commit ``f786520``. Its sign-off meets setup in both modes at every corner
and fails on a single endpoint, where hold at FF misses by 1.7 ps on a scan stitch. No transition is over
its limit in sign-off.

Hand-off views
==============

``make views VIEWS_RUN=Rnn`` writes every view of both levels from their routed databases into
``build/views``, with ``manifest.txt`` giving each file's size and SHA-256. Each Liberty file names the
run and the commit that made it in its header.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``sgw_top.gds``, ``sgw_slice.gds``
     - routed and filled layout, streamed by KLayout. The top holds the slice's layout, and the SRAM
       macros are empty cells.
   * - ``sgw_top.lef``, ``sgw_slice.lef``
     - abstract with pins, pin layers, obstructions and the VDD and VSS pins (M9 at the top, M6 in the
       slice)
   * - ``sgw_top.v``, ``sgw_slice.v``
     - routed netlist. The top instantiates ``sgw_slice`` eight times.
   * - ``sgw_top.spef``, ``sgw_slice.spef``
     - extracted parasitics. The kit has one set of extraction rules, so one file serves every corner.
   * - ``sgw_top_func.sdc``, ``sgw_top_shift.sdc``, and the same for the slice
     - each mode's constraints as the routed database reads them, with port drivers, derates and limits
   * - ``sgw_top_ss.lib``, ``_tt``, ``_ff``, and the same for the slice
     - long-life timing views at the slow, typical and fast corners, functional mode
   * - ``kit_longlife.tcl``
     - the kit-tightening script (see *Kit-tightening script*)

Timing views
------------

- Each view is written in an OpenROAD session with only its corner loaded, from the functional SDC
  without port drivers. ``write_timing_model`` gives the pins and arcs, but it sets the SDC's derates
  aside while it times the block. ``flow/lib/views.tcl`` therefore times every arc again with the
  derates and writes those figures. It also times each arc without them and stops if any differs from
  the tool's own figure by more than 0.5 ps. The top's views of run R39 pass this comparison at every
  corner. With the same script on the database of run R35, the largest differences were 0.445 ps (slow),
  0.447 ps (typical) and 0.446 ps (fast). The slice's views are those of run R24.
- Every arc carries the long-life derates. Do not apply a cell derate to ``sgw_top`` again at the
  accelerator top: give it ``set_timing_derate -cell_delay 1.0``, early and late, as our top does for
  ``sgw_slice``.
- Setup and hold arcs of an input are the worst margins to the registers it reaches, as tables over the
  input transition from 0 to 600 ps. The slow and typical views give the late clock-to-output arrival,
  and the fast view the early one, since it serves hold. The arcs are timed with a sharp edge at the
  ``clk`` pin.
- ``clk_ctl`` has no pin, so ``write_timing_model`` leaves the AXI4-Lite arcs out. Our views add them,
  related to ``clk`` at the ``clk`` edges where ``clk_ctl`` rises. A master on ``clk`` that follows
  ``ctl_phase`` needs a two-cycle setup relation and a one-cycle hold relation on these arcs.
- The clock tree arcs of ``clk`` cover the registers on ``clk`` and, at the top, the slices' own trees.
  The ``clk_ctl`` registers are left out of them.
- Each view carries the transition limits, 150 ps on data and 80 ps on the clock pin, and each output a
  maximum capacitance at which its transition reaches 150 ps.
- The SRAM macros have typical-only Liberty, so every arc through them is an estimate with a 10%
  derate. The macros have no GDS and are black boxes in DRC and LVS.

Load-back check
---------------

``make views-load`` reads the hand-off views back. ``scripts/checks/views_load.py`` holds the netlist's
connections to each slice against the pins of the slice's abstract and of each timing view, reads the top
in OpenROAD with them, and counts cells without a view, connections that the database dropped and slice
pins without an arc. OpenROAD drops a connection to a pin that the abstract lacks without a message, so
the check compares the database's connections with the netlist's. It then times the top with the slice's
views and the hand-off SDC at each corner, against flat timing of the same netlists, parasitics and SDC
(``scripts/checks/flat_timing.py``). A worst slack more than 10 ps better than the flat one fails.

We ran the check on the hand-off views of run R39 (``make views-load`` with ``VIEWS_BUILD`` set to a folder
of R39's views, netlists and parasitics and the slice's of run R24). Every pin and connection resolved: 940
netlist pins on each of the eight slices, all of them in the abstract and in each timing view, no cell
without a view and no connection dropped. The slack compared as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack in run R39 (ps)
     - SS
     - TT
     - FF
   * - setup, with the views
     - -3.8
     - 147.1
     - 224.0
   * - setup, flat
     - -1.3
     - 147.1
     - 212.9
   * - hold, with the views
     - 15.6
     - 5.5
     - -3.7
   * - hold, flat
     - 15.6
     - 5.5
     - -5.8

One row fails: setup at FF reads 11.1 ps better with the views than flat, on the path from
``fill_rst_n`` to ``fill_tready``, against the 10 ps that the check allows. Setup is signed off at SS,
where the views read 2.5 ps worse than flat on ``win3_ready``. The worst hold at FF is on the window ready
inputs in both, the paths to which run R42 added SLVT hold buffers. The views of R42 and of the final
database have not been checked yet.

On the older views of run R15 an abstract without its ``fill_valid`` pin failed three rows: 939 of 940
netlist pins in the abstract, one pin where abstract and view disagree, and eight connections dropped.

Pins
====

Targets, fill, AXI4-Lite, the resets, ``ctl_phase``, the test pins and ``clk`` sit on the west edge
within the spine's band, y 130 to 217 um, on M4 (``clk`` on M6). Each slice's window port sits on the long
edge over its own slice, on M5. Slices 0 to 3 face north from west to east, and slices 4 to 7 face south
in the same order, since the south row is the north row flipped about the x axis. The abutted cluster
must place its matching pins opposite ours. The 6 um margins on the long edges hold the window port
buffers.

The table below was generated by ``scripts/pin_map.py`` from the routed top of run R15 and has not been
regenerated since. We compared it with the abstract in the hand-off views of run R39, and every row
matches in edge, layer, pin count and pin centers (72 rows, 3,341 pins). Positions are pin centers from
the die's lower left corner.

.. include:: pin_map.rst

Clock
=====

``clk`` enters on the west edge. Its insertion delay from that pin to every register and SRAM clock pin
must be at most 595 ps at SS with the derates, with at most 100 ps of skew per domain, and the abutted
clusters are built to the same 595 ps so that the window port budgets hold.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Clock figure at SS, with the derates
     - Measured
     - Source
   * - ``clk`` at the eight slice clock pins
     - 337.3 to 342.8 ps
     - flow report of the final stage, R42
   * - ``clk`` at the window port registers (728 per slice)
     - 498.0 to 530.1 ps, skew 32.1 ps
     - ``make views-load``, R39, summed with the slice's own arrival
   * - ``clk`` at every register and SRAM pin, flat
     - 467.6 to 549.6 ps, skew 82.0 ps
     - ``make own-checks``, R42 with R44's slice
   * - ``clk_ctl`` at its registers, flat
     - 501.5 to 505.5 ps, skew 4.0 ps
     - ``make own-checks``, R42

The window port registers are those that launch ``win{s}_data``, ``win{s}_tag``, ``win{s}_last`` and
``win{s}_valid`` and capture ``win{s}_ready``. Their figure adds the top's arrival at each slice pin to
the slice's own arrival from its pin, so it leaves out the effect of the transition at the slice pins
(up to 90 ps) on the slices' first clock buffers. In R42 the flat insertion delays and skews meet their
limits on both clocks. R39's flat skew of 102.2 ps came from the flavor-swap stage, which then also
swapped cells of the clock tree (run R40).

``clk_ctl`` is made inside the block by ``sgw_clk_div`` and never reaches a pin. Its rising edges fall on
every second ``clk`` rising edge, and ``ctl_phase`` is high in the ``clk`` cycle that ends on one, so a
master on ``clk`` launches and captures AXI4-Lite on those edges. The divider restarts in either phase
after a control reset, so the master aligns to ``ctl_phase`` again after each one. In R42 our ``clk_ctl``
registers are clocked within the spread of the ``clk`` registers (see the table). A master at 595 ps is up
to 93.5 ps later than them, which counts against the setup of its outputs at our inputs and against its
hold on our outputs.

Port timing
===========

Each budget is the delay outside the block, counted from the clock of the register at the far end, which
we assume is at the mean insertion delay of our own registers of that clock. The hold budget is 0 ps on
every port. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a 5 fF load. Slack is from
the sign-off timing of run R42 in the functional mode, with the slice's timing views of run R24. For each
group it is the worst over the endpoints whose worst path starts or ends at a port of that group.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 16 16 16

   * - Ports
     - Pins
     - Budget (ps)
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``tgt_data``, ``tgt_valid``
     - 33
     - 500
     - 62.1
     - 42.6
     - 10.4
   * - ``tgt_ready``
     - 1
     - 500
     - 58.0
     - 87.0
     - 42.3
   * - ``fill_tdata``, ``fill_tlast``, ``fill_tvalid``
     - 258
     - 500
     - 42.5
     - 47.8
     - 11.4
   * - ``fill_tready``
     - 1
     - 500
     - 52.7
     - 136.6
     - 62.2
   * - ``win{s}_data``, ``_tag``, ``_last``, ``_valid``
     - 2,896
     - 400
     - 227.9
     - 205.9
     - 98.8
   * - ``win{s}_ready``
     - 8
     - 400
     - 7.2
     - 79.2
     - 2.2
   * - AXI4-Lite inputs
     - 65
     - 1,000
     - 689.5
     - 46.7
     - 11.9
   * - AXI4-Lite outputs
     - 37
     - 1,000
     - 476.2
     - 102.3
     - 50.0
   * - ``ctl_phase``
     - 1
     - 500
     - 289.1
     - 137.9
     - 63.9

The worst ``win{s}_ready`` setup slack is at ``win3_ready``, and the worst hold slack at FF is at
``win1_ready``. Each window ready input passes an SLVT hold buffer of the ECO stage on its way to the
slice pin. The slice's timing views of run R24 read hold on the slice inputs up to 17 ps more
optimistically than the present views script does on the same database (see *Open items*), so the hold
figures at FF on the target, fill and window ready inputs rest on views that are being replaced.

The scan ports are timed in the shift mode (see *Test*), and the resets have only a bound on the wire
to their synchronizers.

Power
=====

The top carries its mesh on M8 and M9 and feeds the slices through M7 straps that cross their M6 strap
pins. Power enters through bumps modelled as feed points on the M9 straps under 16 um pads, VDD and VSS
alternating on a 50 um grid, 17 by 7 pads over the block (60 VDD, 59 VSS). The accelerator's bumps must
match that grid and alternation. Its drop above the bumps is outside our budget.

The static drop is at most 2% per rail from the bumps to the cells, and the drops of the two levels add.
We share it as 0.6% inside a slice and 1.4% from the bumps to the slice pins. Macro power is as assumed in
the specification: 3.0 mW per bank, 2.0 mW per table and 1.5 mW per halo buffer, 17 mW per slice and
136 mW per block.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Level
     - VDD
     - VSS
     - Run
   * - slice (0.6% share)
     - 0.46%
     - 0.40%
     - R24, sign-off
   * - top (1.4% share)
     - 0.65%
     - 0.66%
     - R42, sign-off
   * - sum (2%)
     - 1.11%
     - 1.07%
     - R42 and R24, ``scripts/checks/ir_drop.py``

Test
====

The block has sixteen scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted with ``scan_mode``
and ``scan_en`` high and ``clk`` at 100 MHz. Chain k runs through about 350 of the top's flops and then
chain k mod 8 of the four slices of one row, west to east. In run R15 the chains held 3,518 to 3,531 flops
each, with four lockup latches (``DLLx1``) per chain, one where it enters each slice, and the shift
simulation of the routed netlists passed on all sixteen. Every flop is an ``SDFH`` with an inverted output,
so each flop inverts the shifted data.

The shift-mode SDC assumes a tester that drives ``scan_in`` and ``scan_en`` and samples ``scan_out`` on
``clk`` with 5.0 ns each way, and drives and samples the functional ports with their functional budgets.
In function ``scan_mode`` and ``scan_en`` are tied to 0.

Resets
======

Both resets are active low, asynchronous in assertion and released through a two-flop synchronizer on
``clk``, so ``clk`` must run while either is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum low time
     - Seen at the ports when it is asserted alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``tgt_ready`` and ``fill_tready`` fall, and every ``win{s}_valid`` falls, so a window part way
       through a target is cut off. Targets already accepted and a fill packet in progress are
       discarded. The readies stay 0 through the 256-cycle table clear and rise 261 cycles after the
       first edge that samples ``rst_n`` high. AXI4-Lite keeps working and ``ctl_phase`` keeps toggling.
   * - ``ctl_rst_n``
     - 16 ``clk`` cycles
     - the AXI4-Lite readies and valids fall and ``ctl_phase`` stays low while the divider is stopped.
       The registers return to their defaults, so the enable falls and ``tgt_ready`` is 0 until the host
       sets it again. Targets already accepted, fill packets and window beats carry on.

Kit-tightening script
=====================

``flow/lib/kit_longlife.tcl`` applies the long-life set-up to the installed ASAP7 kit at build time, and
changes no file of the kit. ``make kit`` runs it as ``tclsh flow/lib/kit_longlife.tcl build/kit``, with
``FLOW_HOME`` pointing at the installed flow. It writes:

- a copy of every standard-cell Liberty file that the flow uses, SS, TT and FF in LVT, RVT and SLVT, and
  of the three fakeram files, with every ``max_transition`` above 150 ps cut to 150 ps,
- ``clock_layers_slice.tcl`` and ``clock_layers_top.tcl``, which put clock nets above the last buffer
  level on M5-M6 in a slice and M6-M7 at the top, with the mean resistance and capacitance per um of
  the pair for the clock wire estimate,
- ``manifest.txt``, the list of files written.

The derates and the 80 ps clock transition limit stand in each level's SDC, not in the kit: a late cell
derate of 1.0815 (5% OCV times the 3% end-of-life derate), 0.95 early, net derates of 1.05 and 0.95, and
1.133 and 0.90 on the typical-only fakeram views. Every arc of the timing views carries these derates. The
views were characterised with the tightened Liberty files, and the 150 ps limit in their headers comes from
the SDC. The clock layer rules shaped the routed clock trees, which the views and parasitics describe.

Trunk layers and transitions
============================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Required
     - Slice
     - Top or flat
   * - clock trunk wire on its layers
     - all of it
     - 94.52% on M5-M6 (R24), 93.45% (R46)
     - 96.62% on M6-M7 (R42)
   * - data transition, SS
     - 150 ps
     - 145.2 ps (R24)
     - 146.3 ps flat (R42)
   * - clock transition, SS, functional mode
     - 80 ps
     - 40.4 ps (R13)
     - 72.6 ps flat (R42)
   * - clock transition, every corner and mode
     - 80 ps
     - n/a
     - 92.9 ps flat (R42, shift mode at SS), a miss

The top and flat figures, and the slice's trunk share, come from ``make own-checks`` on run R42, whose
build folder held the top of R42 (built with the slice's views of R24) and the slice netlist, SPEF and
database of run R44. The flat clock transition misses at TT and FF and in the shift mode, 89.7 to 92.9 ps
at ``u_slice0/u_face_server.u_queue.entry_data[1][92]/CLK``, on R44's leaf net
``clknet_leaf_90_clk_regs``, which R44's ECO stage routed 118 um long on M2-M4. The ECO stage now splits
such leaf nets, and R45 rebuilds the slice with it. The clock trunk layers miss at both levels.

Open items
==========

Each miss stands in ``signoff/pending`` with its figure and cause. Those that reach the integrator are:

- hold of -1.7 ps at FF in both modes on one scan stitch, from
  ``u_fill_dist.g_stage[3].g_end.u_stage.out_data[185]`` to ``u_rsp_xbar.g_source[2].u_center.skid_data[30]``,
  the only failing endpoint of the top's sign-off (R42). Run R43, whose ECO stage repairs hold again after
  its last slew repair, passes the sign-off slack, electrical, routing and LVS checks, and its other
  checks have not been run,
- the slice's timing views of R24, which read hold on the slice inputs up to 17 ps more optimistically
  than the present views script on the same database. The top of R42 was built and signed off with them,
  so the top is rebuilt on the views of the rebuilt slice,
- flat timing has not been measured on one consistent build. R42's own checks read R44's slice: setup
  -11.9 ps at SS on the window ready inputs and hold -9.0 ps at FF on slice scan stitches into
  ``u_face_server.u_queue.entry_data[1][92]``. The flat session takes the port reference from the mean
  over every register of the block, the slices' included, and sign-off from the top's own registers. The
  top's tree stage now balances its registers against the slice's measured mean arrival, so that the two
  references meet. An integrator who builds the abutted clusters to the block-wide mean sees the flat
  figure,
- a flat clock transition of 89.7 to 92.9 ps at TT, at FF and in the shift mode (R42 with R44's slice),
  on a slice leaf net that R44's ECO stage routed on M2-M4; the ECO stage now splits such nets (R45),
- clock trunk wire on its layers, 96.62% on M6-M7 at the top (R42) and 94.52% on M5-M6 in the slice
  (R24; 93.45% in R46), against all of it,
- the slice's own insertion delay of 238.1 ps, over its 230 ps share (R24; 249.9 ps in R46),
- the levels check of the top, open until a sign-off run of the slice judges the slice GDS that the top
  uses. The top's DRC passes in R42 on the 609 windows that the deck ran,
- the release run of ``make signoff``, which is in progress.

Flat hold in the shift mode at SS and TT passes in R42 (+19.5 and +5.1 ps), and flat setup passes in the
shift mode at every corner.
