R12: the top's scan chains and clock tree
=========================================

The top was placed on the routed slice's outline (die 865.728 x 348.03 um) with its scan chains stitched
and its clock tree built, in three tries.

Scan order. The first stitching put each top segment behind the fourth slice of its row, with the lockup
latch beside the first flop of the segment. The top's flops all lie in the west 486 um of the spine, and the
fourth slice's scan pins stand near 775 um, so the chain crossed about 300 um from the slice to the latch
and then on to the segment. Scan inputs are timed in the functional mode too (the scan flop's SI setup
has no condition on SE), and the placement report showed it:

::

    Startpoint: scan_lockup_13_top (negative level-sensitive latch clocked by clk)
    Endpoint: slice_fill_data[833] (rising edge-triggered flip-flop clocked by clk)
                          410.0  910.0   time given to startpoint
                                 -437.5  slack (VIOLATED)

Each segment now runs from the scan_in pin east along the upper half of its band and back west along the
lower half, and ends beside the first slice, so no chain wire crosses the spine twice. The latches stand
beside the slice pin that they feed, clocked from that slice's trunk column, so the long wire lies ahead
of the latch, with time from the launch to the latch's opening at the falling edge. The placement's worst
path is then a functional one (-41.8 ps, see below). The shift simulation also found that the first
stitching left the fourth slice's output net under the name of the scan_out port, which made
``write_verilog`` short it to the port. The net is renamed now.

Clock tree. With the register tree's root on the die center, behind the trunk, the top's registers came
277 ps after the slices' registers, and no delay can be taken away. The tree is now built from the port,
where the tree builder puts its root, and hangs on the port beside the trunk, behind delay buffers. With
the divider's gate left on that tree, ``clk_ctl`` reached 840 ps against 714, the whole register tree in
front of its own. The gate now has a branch of its own from the port, balanced to the core registers by
about 29 delay buffers.
