=============================
Ventoux-SGW integration notes
=============================

Ventoux-SGW is a hard block of 865.728 x 348.03 um, placed sixteen times in the accelerator, once per
stencil cluster. Each instance takes targets, fill packets and AXI4-Lite on its west edge and sends
the windows of its eight slices from its two long edges, where the stencil arithmetic clusters are
abutted. Every port, register and transfer rule is given in *Ventoux-SGW ports and registers*, and
the design in *Ventoux-SGW specification*.

Ports and budgets
=================

Each budget is the delay outside the block, counted from the clock pin of the register at the far
end. We assume that register sits at the same insertion delay as our own registers of that domain
(see *Clock*). The hold budget is 0 ps on every port.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 22 22

   * - Ports
     - Pins
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``tgt_*``
     - 34
     - west
     - ``clk``
     - 500
     - 500 (``tgt_ready``)
   * - ``fill_*``
     - 259
     - west
     - ``clk``
     - 500
     - 500 (``fill_tready``)
   * - ``s_axil_*``
     - 106
     - west
     - ``clk_ctl``
     - 1,000
     - 1,000
   * - ``ctl_phase``
     - 1
     - west
     - ``clk``
     -
     - 500
   * - ``win{s}_*``, s = 0 to 3
     - 4 x 363
     - north
     - ``clk``
     - 400 (``win{s}_ready``)
     - 400
   * - ``win{s}_*``, s = 4 to 7
     - 4 x 363
     - south
     - ``clk``
     - 400 (``win{s}_ready``)
     - 400
   * - ``clk``, ``rst_n``, ``ctl_rst_n``
     - 3
     - west
     -
     -
     -
   * - ``scan_*``
     - 34
     - west
     - ``clk``
     -
     -

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a 5 fF load. With the 30 ps setup
uncertainty the block keeps the rest of each cycle for itself:

- 470 ps from the target and fill pins to their first registers,
- 570 ps from the launching register's clock to the window pins, and 470 ps to ``tgt_ready``,
  ``fill_tready`` and ``ctl_phase``,
- 970 ps each way on AXI4-Lite, against the 2 ns ``clk_ctl`` period.

Clock
=====

``clk`` enters on the west edge within the spine's band. The insertion delay from that pin to every
register and SRAM clock pin is at most 595 ps at SS with the derate, and the abutted clusters must
be built to the same 595 ps so that the port budgets hold. Skew is at most 100 ps per domain.

``clk_ctl`` is made inside the block and reaches the control registers at up to 714 ps. The
AXI4-Lite master runs on ``clk`` and uses ``ctl_phase`` to find the ``clk_ctl`` edges. Because our
control registers are clocked up to 119 ps later than a 595 ps master, the master loses up to
119 ps of setup on our outputs and needs up to 119 ps more hold on its own outputs. The setup loss
fits in its 1.0 ns share, and the master's hold check must include the 119 ps.

``clk`` must run while either reset is asserted, because both resets are sampled and applied on
``clk`` edges. The minimum reset lengths are in the specification, section *Resets*. In function
``scan_mode`` and ``scan_en`` are tied to 0.

Window pins
===========

The window pins of each slice sit on the die edge over that slice. Slices 0 to 3 face north from
west to east, and slices 4 to 7 face south in the same order, since the south row is the north row
flipped about the x axis. Each slice has 363 window pins over its 184 um, about one pin per 0.5 um,
and the 6 um margins on those edges hold the window port buffers. The abutted cluster must place
its matching pins opposite ours.

The 437 west pins sit within the 90 um band of the spine.

Power feed
==========

The top carries its power mesh on M8 and M9, and power enters through bumps on the M9 straps. We
model each bump as a feed point under a 16 um pad, with VDD and VSS alternating on a 50 um grid,
about 15 by 6 pads over the block. The accelerator's bumps must match that grid and alternation.

The static drop is at most 2% per rail inside the block, from the bumps to the cells, with 1.4% for
the top and 0.6% inside a slice. The drop above the bumps is outside this budget. Macro power is
17 mW per slice and 136 mW per block.

Hand-off views
==============

The accelerator top receives the routed slice and top, their abstracts and long-life timing models,
and the kit-tightening scripts. All views are built from the repository by one make target.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Contents
     - Target
   * - GDS
     - routed ``sgw_top`` with its eight slices
     - ``make views``
   * - LEF
     - abstract of ``sgw_top`` with pins, blockages and power pins
     - ``make views``
   * - Liberty
     - long-life timing model at SS with the derate
     - ``make views``
   * - netlist
     - gate-level Verilog of ``sgw_top`` and ``sgw_slice``
     - ``make views``
   * - SPEF
     - extracted parasitics of both levels
     - ``make views``
   * - SDC
     - constraints for the func and shift modes
     - ``make views``

The kit-tightening scripts are handed over as they stand in the flow, because they apply the
long-life set-up to the installed kit at build time.

Limits of the views
===================

- The SRAM macros have typical-only Liberty, so every timing figure through them is an estimate
  with a 10% derate.
- The macros have no GDS. They are black boxes in the GDS, DRC and LVS.
- The RTL is not frozen. ``FACE_WIDTH`` is 64, and the outline, including the 90 um spine, is set
  again from the first synthesis before freeze. The block size and pin positions can still change.
