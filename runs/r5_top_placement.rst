R5 and R6: top placement and the spine route
============================================

R5 placed the top (``FACE_WIDTH`` 64) with the eight slices as fixed macros from the slice's own views, north
row R0 and south row MX. The die came out at 832.896 x 333.450 um (2.50:1) from the slice outline of R3,
with a 90.234 um spine, channels of about 10 um and margins of 9.94 um west and east and 6.05 um north and
south. Top cells sit only in the spine and the margins.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
   * - cells after placement
     - 37,408 (17,097 buffers)
   * - WNS / TNS (ps, ideal clocks)
     - -52.6 / -71.5
   * - power grid
     - VDD and VSS connected (check_power_grid)
   * - feed points
     - 60 VDD and 59 VSS on a 50 um grid

The worst path starts at the core reset's branch register. Synthesis merged the eight branch registers into
one flop, which then drives the whole spine. They must be kept apart.

R6 routed the top globally to check the spine height (review R10).

.. list-table::
   :header-rows: 1

   * - figure
     - ``FACE_WIDTH`` 128
     - ``FACE_WIDTH`` 64
   * - nets across the center cut
     - 2,226
     - 1,563
   * - M4 and M6 tracks used in the 90 um band
     - 41.5%
     - 27.7%
   * - overflow
     - 0
     - 0

The plan's 90 um spine holds at either width, with room to spare at 64. We keep it until the outline is
re-derived at the RTL freeze. Not run: detailed routing of the top and its IR drop.
