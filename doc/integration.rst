=============================
Ventoux-SGW integration notes
=============================

Ventoux-SGW is a hard block of 865.728 x 348.03 um, placed sixteen times in the accelerator, once per
stencil cluster. Each instance takes targets, fill packets and AXI4-Lite on its west edge, and sends the
windows of its eight slices from its two long edges, where the stencil arithmetic clusters are abutted.
Every port, register and transfer rule is given in *Ventoux-SGW ports and registers*, and the design in
*Ventoux-SGW specification*.

These notes describe release 1.1, on the present RTL. Its slice is run R50, built from an empty folder, and
its top run R58, built on R50's views from the ECO stage on R50's routed top. Every figure below comes from
these two runs unless it names another. Both levels pass the sign-off command (SIGNOFF PASS). The block is
not signed off, since four of our own checks miss (see *Open items*).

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
  the tool's own figure by more than 0.5 ps. In the release the largest differences are 0.092 ps (slow),
  0.091 ps (typical) and 0.092 ps (fast) at the top, and 0.187, 0.186 and 0.188 ps in the slice. The
  headers read "Run R50, commit 9e4c31b" in the slice's views and "Run R58, commit fae010a" in the top's.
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
- The SRAM macros have typical-only Liberty, so every arc through them is an estimate, with the
  derates given in *Kit-tightening script*. The macros have no GDS and are black boxes in DRC and LVS.

Load-back check
---------------

``make views-load`` reads the hand-off views back. ``scripts/checks/views_load.py`` holds the netlist's
connections to each slice against the pins of the slice's abstract and of each timing view, reads the top
in OpenROAD with them, and counts cells without a view, connections that the database dropped and slice
pins without an arc. OpenROAD drops a connection to a pin that the abstract lacks without a message, so
the check compares the database's connections with the netlist's. It then times the top with the slice's
views and the hand-off SDC at each corner, against flat timing of the same netlists, parasitics and SDC
(``scripts/checks/flat_timing.py``). A view shows only the paths that enter or leave its slice, so the
flat figure compared is the worst slack over paths through a slice pin or from a port or a top register.
A worst slack more than 10 ps better with the views than flat fails. Setup at FF is printed and not
compared, since the fast view gives the early clock-to-output arrival for hold.

We ran the check on the hand-off views of the release (``make views-load`` on R58's views with R50's
slice). Every pin and connection resolved: 940 netlist pins on each of the eight slices, all of them in
the abstract and in each timing view, no cell without a view and no connection dropped. The slack compared
as follows, and every compared row passes.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack in R58 (ps)
     - SS
     - TT
     - FF
   * - setup, with the views
     - 3.3
     - 124.1
     - 213.9 (not compared)
   * - setup, flat, outside the slices
     - 3.5
     - 123.3
     - 185.4
   * - hold, with the views
     - 24.2
     - 13.8
     - 2.7
   * - hold, flat, outside the slices
     - 24.2
     - 13.8
     - 2.7

Inside the slices the flat sessions read hold 19.6 ps at SS, 7.9 ps at TT and 0.7 ps at FF, which the
slice's own sign-off covers. At FF the flat setup of 185.4 ps is on the path from a slice register through
the slice's scan output to a lockup latch, which the views read at least 28.5 ps better, as the early
clock-to-output arcs of the fast view make it. Before the comparison was limited to paths outside the
slices, the views of release 1.0 failed this row.

With the fast view of R46 in place of the slow one (a folder of links to R47's views of release 1.0), the
check failed at SS: setup read 22.6 ps with the views against 11.4 ps flat. Hold then read -56.0 ps with
the views against 17.6 ps flat and passed, since the check fails a view only where it reads better than
flat.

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

The table below is generated by ``scripts/pin_map.py`` (``make pin-map``) from the routed top. Written
from run R58, it is the same as from run R15 (72 rows, 3,341 pins). Positions are pin centers from the
die's lower left corner.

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
     - 310.6 to 323.2 ps
     - ``make views-load``, R58
   * - ``clk`` at the window port registers (728 per slice)
     - 490.1 to 523.7 ps, skew 33.6 ps
     - ``make views-load``, R58, summed with the slice's own arrival
   * - ``clk`` at every register and SRAM pin, flat
     - 468.8 to 554.1 ps, skew 85.3 ps
     - ``make own-checks``, R58
   * - ``clk_ctl`` at its registers, flat
     - 493.2 to 499.2 ps, skew 6.1 ps
     - ``make own-checks``, R58

The window port registers are those that launch ``win{s}_data``, ``win{s}_tag``, ``win{s}_last`` and
``win{s}_valid`` and capture ``win{s}_ready``. Their figure adds the top's arrival at each slice pin to
the slice's own arrival from its pin, so it leaves out the effect of the transition at the slice pins
on the slices' first clock buffers. The flat insertion delays and skews meet their limits on both clocks.
The latest sink is a lockup latch of the top (``scan_lockup_15_2``), and the earliest a top register.

``clk_ctl`` is made inside the block by ``sgw_clk_div`` and never reaches a pin. Its rising edges fall on
every second ``clk`` rising edge, and ``ctl_phase`` is high in the ``clk`` cycle that ends on one, so a
master on ``clk`` launches and captures AXI4-Lite on those edges. The divider restarts in either phase
after a control reset, so the master aligns to ``ctl_phase`` again after each one. Our ``clk_ctl``
registers are clocked within the spread of the ``clk`` registers (see the table). A master at 595 ps is up
to 101.8 ps later than them, which counts against the setup of its outputs at our inputs and against its
hold on our outputs.

Port timing
===========

Each budget is the delay outside the block, counted from the clock of the register at the far end, which
we assume is at the mean insertion delay of our own registers of that clock. The hold budget is 0 ps on
every port. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a 5 fF load. Slack is from
the load-back sessions of ``make views-load`` on the views of run R58 in the functional mode, which time
the top with the slice's timing views as sign-off does. For each group it is the worst over the endpoints
whose worst path starts or ends at a port of that group.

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
     - 4.5
     - 64.3
     - 10.9
   * - ``tgt_ready``
     - 1
     - 500
     - 106.4
     - 154.4
     - 81.5
   * - ``fill_tdata``, ``fill_tlast``, ``fill_tvalid``
     - 258
     - 500
     - 40.0
     - 64.1
     - 12.0
   * - ``fill_tready``
     - 1
     - 500
     - 175.3
     - 135.4
     - 69.6
   * - ``win{s}_data``, ``_tag``, ``_last``, ``_valid``
     - 2,896
     - 400
     - 184.8
     - 188.1
     - 99.8
   * - ``win{s}_ready``
     - 8
     - 400
     - 3.3
     - 120.6
     - 7.6
   * - AXI4-Lite inputs
     - 65
     - 1,000
     - 694.9
     - 32.5
     - 8.6
   * - AXI4-Lite outputs
     - 37
     - 1,000
     - 634.4
     - 96.8
     - 44.7
   * - ``ctl_phase``
     - 1
     - 500
     - 300.3
     - 130.9
     - 67.9

The worst ``win{s}_ready`` setup slack is at ``win3_ready``, and the worst hold slack at FF is at
``win1_ready``. The window ready inputs and the targets have the least setup margin of any port. A ready
input passes only a port buffer on its way to the slice pin, and what the 400 ps budget leaves of the cycle
goes to the slice's own path from ``win_ready`` into its window skid registers. The top's ECO stage trims
the clock of the top's registers so that the slices' registers stand behind them (5.9 ps on average in
R58's ECO stage).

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
     - 0.39%
     - 0.40%
     - R50, sign-off
   * - top (1.4% share)
     - 1.23%
     - 1.22%
     - R58, sign-off
   * - sum (2%)
     - 1.61%
     - 1.63%
     - R58 and R50, ``scripts/checks/ir_drop.py``

Test
====

The block has sixteen scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted with ``scan_mode``
and ``scan_en`` high and ``clk`` at 100 MHz. Each ``scan_out`` pin is gated by ``scan_mode`` and reads 0 in
function. Chain k runs through about 350 of the top's flops and then
chain k mod 8 of the four slices of one row, west to east. In run R58 the chains hold 3,521 to 3,531 flops
each, with four lockup latches (``DLLx1``) per chain, one where it enters each slice, and the shift
simulation of the routed netlists passes on all sixteen (and on the slice's eight chains of 795 to 797
flops in R50). Every flop is an ``SDFH`` with an inverted output,
so each flop inverts the shifted data.

The shift-mode SDC assumes a tester that drives ``scan_in`` and ``scan_en`` at any time from the ``clk``
edge to 5.0 ns after it, strobes ``scan_out`` 5.0 ns before the next edge and needs it held until that edge,
and drives and samples the functional ports with their functional budgets. The delays count from the
registers' mean clock arrival, as every port budget does.
In function ``scan_mode`` and ``scan_en`` are tied to 0.

Resets
======

Both resets are active low and asynchronous to ``clk``. Each passes a two-flop synchronizer on ``clk`` in
assertion and in release, so ``clk`` must run while either is asserted.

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
on the typical-only fakeram views 1.133 late (1.10 in place of the 5% OCV, times the 3% end-of-life
derate) and 0.90 early. Every arc of the timing views carries these derates. The
views were characterised with the tightened Liberty files, and the 150 ps limit in their headers comes from
the SDC. The clock layer rules shaped the routed clock trees, which the views and parasitics describe.

Trunk layers and transitions
============================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Required
     - Slice (R50)
     - Top or flat (R58)
   * - clock trunk wire on its layers
     - all of it
     - 94.29% on M5-M6
     - 95.96% on M6-M7
   * - data transition, SS
     - 150 ps
     - met (sign-off)
     - 147.7 ps flat
   * - clock transition at register clock pins, TT
     - 80 ps
     - 39.7 ps (sign-off)
     - n/a
   * - clock transition at every pin of a clock net, every corner and mode
     - 80 ps
     - met (sign-off)
     - 79.9 ps flat at SS, 80.3 ps at FF, a miss

The slice figures come from R50's sign-off and from ``make own-checks``, the top and flat figures from
``make own-checks`` on R58. The clock transition miss lies inside slice 0, at the input of
``clkbuf_leaf_88_clk_regs``, which the slice alone reads under 80 ps. Most of the trunk wire off its layers
joins two nearby pins of a net on M2-M4 (R46: 152.4 of 200.0 um in the slice, R47: 397.2 of 404.8 um at
the top).

Open items
==========

Each miss stands in ``signoff/pending`` with its figure and cause. Those that reach the integrator are:

- a flat clock transition of 80.3 ps at FF (79.9 ps at SS) against 80 ps, at one leaf buffer input inside
  slice 0. The slice's hold and the flat hold pass with it,
- clock trunk wire on its layers, 94.29% on M5-M6 in the slice and 95.96% on M6-M7 at the top, against
  all of it,
- flat setup of -3.7 ps at SS on the window ready inputs of slices 3 and 7 and -2.8 ps on ``tgt_data[9]``,
  where the flat session counts the port delays from the mean arrival of every register, the slices'
  included. With the hand-off SDC, which counts them from the top's registers as sign-off does, the same
  netlists read +3.5 ps. An integrator who times the block flat with the functional SDC of the flow will
  see the first figure,
- the slice's own insertion delay of 246.0 ps, over its 230 ps share. The block's flat insertion of
  554.1 ps meets the 595 ps target.

The sign-off command ran the DRC deck on 609 of the top's 3,045 windows and on 55 of the slice's 273.
