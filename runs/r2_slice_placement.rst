R2 and R3: slice placement
==========================

R2 placed the first full slice (``FACE_WIDTH`` 128, first RTL) on the 195.696 x 115.56 um outline at 55.6%
utilization. Setup failed by 248 ps at SS with the derates. The worst paths started in the window's schedule
counters and ran through about 30 cells into the halo and bank read addresses::

    Startpoint: _64306_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: halo_rd_addr[6] (rising edge-triggered flip-flop clocked by clk)
    ...
    -247.6   slack (VIOLATED)

Between R2 and R3 both the window's read path and the flow's synthesis settings changed, so the gain is not
traced to a single fix. R3 meets setup at placement with ideal clocks.

R3 placed the slice at ``FACE_WIDTH`` 64 with the final RTL of this pass, on an outline of 199.584 x 118.8 um
re-derived from the 64-bit synthesis. The top of R5 was placed before that, on the 195.696 x 115.56 um slice.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - WNS (ps)
     - -247.6
     - +7.5
   * - TNS (ps)
     - -32,027
     - 0
   * - utilization
     - 55.6%
     - 53.2%
   * - SLVT share
     - 0%
     - 0%

The picture ``slice_place.png`` is the placed slice: the four banks stand in facing pairs at the west and
east ends with their bank logic in the channels between them, and the table and both halo buffers sit toward
the spine edge (south). Not run: detailed routing, hold repair and any check after placement.
