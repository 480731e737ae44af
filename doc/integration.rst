=============================
Ventoux-SGW integration notes
=============================

Ventoux-SGW is a hard block of 865.728 x 348.03 um, placed sixteen times in the accelerator, once per
stencil cluster. Each instance takes targets, fill packets and AXI4-Lite on its west edge, and sends the
windows of its eight slices from its two long edges, where the stencil arithmetic clusters are abutted.
Every port, register and transfer rule is given in *Ventoux-SGW ports and registers*, and the design in
*Ventoux-SGW specification*.

The block is not signed off. The slice passes sign-off on its own in run R24 (SIGNOFF PASS), and the
slice's figures below come from that routed database unless a figure names another run. The top's figures
come from run R39 in the same way. R39 took the routed top of run R35 through the flavor-swap and final
stages again with the flow of commit ``49722cf``. Its sign-off fails on a single endpoint, where setup at
SS in the functional mode misses by 3.8 ps on the path from ``win3_ready`` into ``u_slice3/win_ready``.
Hold is met in both modes at every corner (+0.4 ps at FF), and no transition is over its limit.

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

We have not run this check on the views of run R39. Its last results, below, are those of run R15, whose
databases the hand-off no longer uses. On the R15 views every pin and connection resolved (940 pins on
each of the eight slices, no cell without a view), and the slack compared as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack in run R15 (ps)
     - SS
     - TT
     - FF
   * - setup, with the views
     - -244.0
     - 0.0
     - 124.9
   * - setup, flat
     - -237.1
     - 0.0
     - 122.4
   * - hold, with the views
     - -170.9
     - -99.9
     - -57.8
   * - hold, flat
     - -170.9
     - -99.9
     - -57.8

In R15 the worst setup path was the same in both, from the response crossbar's arbiter into
``u_slice3/rsp_in_data[48]``, where the top's net arrived with a 620 ps transition. The views read its
margin from the table over input transition, and with margins timed at a sharp edge they had read
-180.1 ps. The worst hold paths lay at the top, from ``scan_in`` to the AXI4-Lite read data. An abstract
without its ``fill_valid`` pin fails three rows: 939 of 940 netlist pins in the abstract, one pin where
abstract and view disagree, and eight connections dropped.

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
     - 331.7 to 342.7 ps
     - flow report of the final stage, R39
   * - ``clk`` at the window port registers (728 per slice)
     - 489.2 to 516.4 ps, skew 27.2 ps
     - ``make views-load``, R15, summed with the slice's own arrival (not run on R39)
   * - ``clk`` at every register and SRAM pin, flat
     - 461.7 to 563.9 ps, skew 102.2 ps
     - ``make own-checks``, R39
   * - ``clk_ctl`` at its registers, flat
     - 483.1 to 486.7 ps, skew 3.6 ps
     - ``make own-checks``, R39

The window port registers are those that launch ``win{s}_data``, ``win{s}_tag``, ``win{s}_last`` and
``win{s}_valid`` and capture ``win{s}_ready``. Their figure adds the top's arrival at each slice pin to
the slice's own arrival from its pin, so it leaves out the effect of the transition at the slice pins
(up to 90 ps) on the slices' first clock buffers. In R39 the flat insertion delays meet their limits on
both clocks, and the flat skew on ``clk`` misses its limit by 2.2 ps (see *Open items*).

``clk_ctl`` is made inside the block by ``sgw_clk_div`` and never reaches a pin. Its rising edges fall on
every second ``clk`` rising edge, and ``ctl_phase`` is high in the ``clk`` cycle that ends on one, so a
master on ``clk`` launches and captures AXI4-Lite on those edges. The divider restarts in either phase
after a control reset, so the master aligns to ``ctl_phase`` again after each one. In R39 our ``clk_ctl``
registers are clocked within the spread of the ``clk`` registers (see the table). A master at 595 ps is up
to 111.9 ps later than them, which counts against the setup of its outputs at our inputs and against its
hold on our outputs.

Port timing
===========

Each budget is the delay outside the block, counted from the clock of the register at the far end, which
we assume is at the mean insertion delay of our own registers of that clock. The hold budget is 0 ps on
every port. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a 5 fF load. Slack is from
the sign-off timing of run R39 in the functional mode, with the slice's timing views of run R24. For each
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
     - 53.2
     - 71.1
     - 20.8
   * - ``tgt_ready``
     - 1
     - 500
     - 84.2
     - 60.6
     - 32.4
   * - ``fill_tdata``, ``fill_tlast``, ``fill_tvalid``
     - 258
     - 500
     - 7.7
     - 80.4
     - 22.1
   * - ``fill_tready``
     - 1
     - 500
     - 80.5
     - 114.9
     - 54.2
   * - ``win{s}_data``, ``_tag``, ``_last``, ``_valid``
     - 2,896
     - 400
     - 237.4
     - 194.6
     - 93.8
   * - ``win{s}_ready``
     - 8
     - 400
     - -3.8 (miss)
     - 83.7
     - 0.4
   * - AXI4-Lite inputs
     - 65
     - 1,000
     - 690.2
     - 46.9
     - 12.1
   * - AXI4-Lite outputs
     - 37
     - 1,000
     - 476.7
     - 103.1
     - 50.5
   * - ``ctl_phase``
     - 1
     - 500
     - 316.0
     - 116.7
     - 56.1

The worst ``win{s}_ready`` setup slack is at ``win3_ready`` into ``u_slice3/win_ready``, and the worst
hold slack at FF is at ``win5_ready``. The scan ports are timed in the shift mode (see *Test*), and the
resets have only a bound on the wire to their synchronizers.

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
     - within
     - within
     - R24, sign-off, 0.46% on the worse rail
   * - top (1.4% share)
     - 5.1% (miss)
     - 9.0% (miss)
     - R15, sign-off, worst at ``u_slice7``
   * - sum (2%)
     - miss
     - miss
     - R15, ``make own-checks``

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
     - 94.52% on M5-M6 (R24)
     - 96.53% on M6-M7 (R39)
   * - data transition, SS
     - 150 ps
     - 145.2 ps (R24)
     - 146.1 ps flat (R39)
   * - clock transition, SS
     - 80 ps
     - 40.4 ps (R13)
     - 72.6 ps flat (R39)

The top and flat figures come from ``make own-checks`` on run R39. At the top, 345.0 um of the clock
trunk wire lies off M6-M7, not counting the pin stubs. Both transition figures are within their limits,
and the clock trunk layers miss at both levels.

Open items
==========

Each miss stands in ``signoff/pending`` with its figure and cause. Those that reach the integrator are:

- setup of -3.8 ps at SS in the functional mode from ``win3_ready`` into ``u_slice3/win_ready``, the only
  failing endpoint of the top's sign-off (R39),
- flat setup of -14.3 ps at SS in the functional mode across both levels (R39, ``make own-checks``),
- flat skew of 102.2 ps on ``clk`` against 100 ps (R39, ``make own-checks``),
- clock trunk wire on its layers, 96.53% on M6-M7 at the top (R39) and 94.52% on M5-M6 in the slice
  (R24), against all of it,
- the slice's own insertion delay of 238.1 ps, over its 230 ps share (R24),
- the top's DRC, not yet read at this writing. R39's routing and LVS checks failed on router patches that
  the flow's load order of commit ``49722cf`` dropped, and pass in run R39d with commit ``5469e1f``. The
  top's static drop passes (VDD 0.65% and VSS 0.66% in R39),
- the slice, which has not been rebuilt since commit ``49722cf`` changed the order in which the flow
  reads the constraints,
- the release run of ``make signoff``, which is in progress.

Flat hold in the functional mode is met in R39 (+15.6, +5.5 and +0.4 ps at SS, TT and FF). In the shift
mode the same run read about -200 ps of flat hold, because its flat session dropped the clock gates'
clock arc. With the corrected flat check of commit ``a265e5e``, shift at SS reads +15.6 ps of hold and
+195.4 ps of setup. Shift at TT and FF has not been run with the corrected check.
