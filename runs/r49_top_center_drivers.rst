R49: the top on R48's slice, with a center driver for each trunk half
=====================================================================

R48 left the top unbuilt on the slice of R48. Its hold stage had read 86.4 ps at SS on the top's own trunk
net ``clock_trunk_center_out``, over the 80 ps clock limit, and had stopped on that net's fixed driver.
R49 runs the slice's hold stage again at commit ``c7899cc`` and rebuilds the top from its tree stage at
commit ``546eb6b``.

Slice
-----

The hold script changed in ``c7899cc``, so make ran the slice's hold stage again (first pass 1,574 s,
second pass 1,657 s, 12 router threads). Every output is byte for byte R48's: ``6_hold.odb``,
``6_split.odb``, ``6_vt.odb``, ``final.odb``, ``final.v``, ``final.spef``, ``final.gds`` and all seven
views have R48's MD5 sums. R48's sign-off of the slice (SIGNOFF PASS) therefore holds for R49, and the views
were not written again.

Trunk center
------------

One ``BUFx12f`` at the die's center drove both halves of the trunk, 214 um of M6 to the two repeaters.
A session at SS alone on R48's ECO database read the repeater inputs at 86.4 and 85.8 ps with the driver's
own edge at 47.1 ps; on R47's ECO database, whose wires on that net are of the same length and layers
(214 um of M6, 36 to 43 um of M7), the same pins read 72.1 and 67.7 ps. The net has no margin to the limit
and moves with small changes of the route. Each span of the trunk west of the center carries about
107 um, and its far end reads 32 to 46 ps.

Commit ``546eb6b`` gives each half a driver of its own at the center (``clock_center_west``,
``clock_center_east``), both fed from the last span, so every span carries about 107 um and no buffer level
is added. At SS alone on R49's final database:

.. list-table::
   :header-rows: 1

   * - pin
     - R48, ECO stage (ps)
     - R49, final (ps)
   * - ``clock_west_repeater/A``
     - 86.4
     - 49.4
   * - ``clock_east_repeater/A``
     - 85.8
     - 54.6
   * - ``clock_center_west/A``, ``clock_center_east/A`` (``clock_trunk_center/A`` in R48)
     - 45.9
     - 62.4

The trunk is 12.5 ps faster to the slices, and the tree stage's balance now pads each slice branch with
two delay buffers where it took one before.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - tree
     - 933
     - slice pins 342.4 to 347.7 ps at SS on global routes (334.5 to 337.2 in R48); registers of ``clk``
       514.2 to 549.7 ps, mean 531.7; ``clk_ctl`` registers 528.2 to 531.6 ps. A trial run of the stage
       beforehand gave the same database (same MD5 sum)
   * - global route
     - 1,448
     - 0 overflow; setup -39.6 ps after repair (-45.1 in R48)
   * - detailed route
     - 1,490
     - 0 violations, 14 threads
   * - ECO
     - 2,365
     - setup -25.9 ps in the flow's two-corner session
   * - hold, first pass
     - 1,623
     - 342 endpoints below 8 ps (worst -108.7 ps on a ``clk_ctl`` endpoint); ``clknet_3_5_1_clk_regs`` at
       80.3 ps split into groups of 12 and 6; 247 nets routed again
   * - hold, second pass
     - 1,612
     - no clock net over 75 ps; 94 endpoints below 0 ps after it, all on the ``clk_ctl`` paths that the
       two-corner sessions misjudge
   * - flavor swaps, final, GDS
     - 421
     - 47 swaps; setup +0.2 ps in the flow; the one slew miss (below) survived three swap passes

Sign-off
--------

``signoff run signoff/sgw_top.toml -j 11`` on R49 (``build/signoff/full_top``) fails two checks:

::

    FAIL  electrical   11 of 13 items passed, 369 s
            fail slew/func/SS: 1 pins over; worst _25349_/A 0.1564 ns (at most 0.15)
            fail slew/shift/SS: 1 pins over; worst _25349_/A 0.1564 ns (at most 0.15)
    FAIL  routing      5 of 6 items passed, 3781 s
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: clknet_3_5_1_clk_regs_copy_2
            and clock_center_east_out at 458.932 168.560 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The run ends ``SIGNOFF FAIL sgw_top (not signed off): 28 passed; failed: routing, electrical``. Setup reads
+1.9 ps at SS and hold +7.7 ps at FF, static drop 1.22%, and DRC passes on the 609 of 3,045 windows that
the command drew (7,362 s).

The routing miss is a gap of 32 nm over 1.8 um of M6 between the trunk's wide wire east of the center and
a copy that the hold stage's split placed beside it. The hold stage's detailed route had reported 0
violations. The split copy is new in R49, so the next change has to keep split copies and their wires off
the trunk's tracks.

The slew miss lies on ``net46464``, which runs 100 um from ``place46464`` (``BUFx6f`` SLVT, its own edge 52.7
ps) to the inverter ``_25349_``, with 25.1 fF of wire, so the slew at the far end comes from the wire. The
flavor swap stage swapped the driver and the cell ahead of it and could not mend it, since it keeps the wires
as they are. The ECO database already holds the miss on its extracted wiring, where the ECO stage's repair on
global routes had passed it.

Fix: the hold stage now also repairs data nets over their slew limit on the extracted wiring, before its
hold repair, and routes the changed nets again with the hold buffers (commit ``cdebfa7``). A trial
of the first pass on R49's ECO database, in a folder of its own with 6 router threads, found this one pin,
and ``repair_design`` buffered its net (``Inserted 1 buffers in 1 nets``) ahead of 126 hold buffers; its
detailed route of 254 changed nets had not finished when this record was written (214 violations after
the first iteration), so the trial's slews after the repair are not measured.

Flat timing
-----------

``scripts/checks/flat_timing.py`` on R49, run by hand beside the sign-off on both levels' final netlists
and SPEF with the top's constraints of both modes (the same call as in ``make own-checks``):

.. list-table::
   :header-rows: 1

   * - mode / corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func / slow
     - **-33.6** (TNS -28,464.9)
     - +10.6
   * - func / typical
     - +109.7
     - +9.4
   * - func / fast
     - +174.3
     - +4.7
   * - shift / slow
     - +181.6
     - +10.6

R47 read +0.9 ps at func/slow on the same class of path. The failing paths run from the window ready
inputs to the window's skid registers in the slice, for example ``win7_ready`` to
``u_slice7/u_window.u_skid.hold_data[276]``. The top's sign-off and the flow pass them (setup +1.9 ps at SS
and hold +13.5 ps at FF on ``win7_ready`` in one-corner sessions). The two differ in the register that the
port delays count from. ``at_mean_arrival`` leaves the slices out of the mean where they are macros, so the
top's session counts from a top register (``u_req_xbar.g_source[6].u_center.out_data[15]``, 502.9 ps late
at SS), while the flat session counts from the mean over every register of the block, which lies in the
slices (``u_slice3/u_requester.intake_coord[19]``, 540.6 ps). That is 37.7 ps more setup on every input.

The gap is the routed skew between the top's registers and the slices'. The tree stage balances both on
global routes, and there they agreed (slice registers 531.9 ps, top registers 531.7 ps late at SS). On
the extracted wiring they do not:

.. list-table::
   :header-rows: 1

   * - late arrival at SS (ps)
     - global route stage, R49
     - detailed route stage, R49
     - final, R49
     - final, R47
   * - top registers, mean
     - 526.9
     - 499.3
     - 503.5
     - 501.6
   * - slice clock pins
     - 390.0 to 391.6 (two shown)
     - 356.1 to 361.5 (two shown)
     - 358.2 to 364.5
     - 336.7 to 341.8

The slice's own mean from pin to register is 187.3 ps, so on the routed block the slices' registers arrive
about 45 ps after the top's in R49 and about 25 ps after them in R47. The tree stage's estimates put the
top's registers about 28 ps later and the slice pins about 15 ps earlier than the extracted wiring does,
and the route stage's global routes put the slice pins about 30 ps late. R49's two
delay buffers per slice branch, one more than before, are what moved the flat reference. The fix has to
balance the slices against the top's registers on routed arrivals. That has not been written yet.

Not run on R49
--------------

``make own-checks``, the top's scan simulation and the top's views were started after the sign-off, and
their results are not in this record. The top's trunk layer share on R49 is not measured.

Commit ``cdebfa7`` changes the hold script, an input of both levels' hold stages, so the next make runs the
slice's hold stage again (the slice has no slew miss, so its repair should not run) and the top from its
hold stage.
