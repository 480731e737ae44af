R22: the slice with scan enable leaf groups and a rebuilt ECO stage
===================================================================

R22 rebuilt the slice from synthesis with ``make gds-slice`` (flow of commit ``d5d3249`` up to detailed
routing, seven routing threads), to mend the scan enable slews that R19's sign-off left open.

Cause and fix
-------------

R19's open slews lay on one 45-pin leaf net of the enable tree that repair had built inside a region
(``wire18674``, a BUFx24 at SLVT). The net spanned 12 x 7 um, its driver's output edge was 20 ps, and the
routed wire took the far pins to 150.9 ps with 49 ps of wire delay, where the placement estimate had stayed
under the limit. Placement now halves each region's pins across their longer side until a group has at
most 32 pins, and gives each group a BUFx6f of its own.

::

    scan_enable_region: 27 region buffers, 268 leaf buffers of up to 32 pins

The ECO stage then needed three changes, each found in this run:

- The repair stopped on RSZ-0074 (a net whose global route reached one of its five or six pins) four
  times, in setup repair, with buffering off, with fresh global routes beside the old wires, and then in
  the first slew repair. The stage now removes every signal wire before the repair, builds fresh global
  routes, and leaves setup to the flavor-swap stage. The repair then ran (9 and 21 slew repairs in shift
  mode, 469 hold buffers).
- The fresh global route lacked the router's layer adjustments, which the database does not keep. Its
  full reroute left 85 slews over 150 ps at SS, up to 221 ps on data nets, where the first detailed route
  had none. The stage sets them again.
- A hold miss at a halo RAM address after the reroute (1.29 ps in the flow, 0.03 ps in sign-off) had no
  swapped cell on its path. The flavor-swap stage now gives one cell of such a path a slower flavor where
  setup slack allows, which met hold on a copy of the database with setup unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - R19
     - R22
   * - synthesis
     - cells / flops
     - 33,654 / 6,374
     - 33,654 / 6,374
   * - placement
     - setup WNS, utilization
     - +1.5 ps
     - +1.5 ps, 50.4%
   * - tree
     - insertion / skew from the slice pin, SS
     - 245.4 / 31.2 ps
     - 236.2 / 34.5 ps
   * - global route
     - setup WNS before / after repair, overflow
     - -158.7 / +1.5 ps, 0
     - -44.0 / +1.9 ps, 0
   * - global route
     - slews over 150 ps after repair
     - 30, all on the scan enable tree
     - 0
   * - detailed route
     - setup WNS / TNS extracted, slews, hold
     - -9.3 / -95.4 ps
     - -6.1 / -23.0 ps, no slew over the limit, shift hold -7.0 ps at FF

ECO and flavor swaps
--------------------

The ECO stage of commit ``2eff8ab`` removed every signal wire, built fresh global routes, repaired slew
in shift mode (9 nets, and 21 after hold repair) and hold in both modes with the 8 ps margin (469
buffers), and routed again in full (57 minutes on seven threads, no router violation). The flavor-swap
stage of commit ``a7edb96`` then swapped 101 cells one flavor faster and one cell one flavor slower.

.. list-table::
   :header-rows: 1

   * - figure, SS, extracted (flow)
     - before the ECO
     - after the ECO
     - after the swaps
   * - setup WNS / TNS
     - -6.1 / -23.0 ps
     - -3.6 / -5.0 ps
     - +5.5 / 0 ps
   * - hold, worst of both modes and corners
     - -7.0 ps (shift, FF)
     - -1.3 ps (halo RAM address, FF)
     - +0.27 ps
   * - pins over 150 ps
     - 0
     - 85, worst 221.0 ps
     - 37, worst 194.0 ps
   * - insertion / skew from the slice pin
     - 236.2 / 34.5 ps (tree stage)
     - 238.8 / 44.6 ps
     - 238.8 / 44.6 ps

The ECO's reroute drew some nets far longer than the first detailed route did. The two worst are the
27-load net ``net10224`` (a BUFx6f), 105.5 um against 59.4 um, and ``_26031_`` (a NAND2x1 with two loads),
59.1 um against 23.4 um. The repair before the reroute saw neither on its global routes. A second pass with
the global router's layer adjustments set in the ECO session gave a log identical to the first pass apart
from run times, so they were not the cause, and they were taken out again (commit ``a114014``). Why the
reroute detours these nets has not been read.

Sign-off
--------

``signoff run signoff/sgw_slice.toml -j 8 --record`` on the final database (``build/signoff/full_slice``):

::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 37 pins over; worst _34029_/A2 0.194 ns (at most 0.15), _33693_/A2 0.1939 ns
    PASS  slack        36 of 36 items passed

A sign-off run on a copy of the first pass's database (``-j 4``) had failed ``slack`` on one hold endpoint
(-0.028 ps at FF, ``u_window.halo_port[14]`` to a halo RAM's ``raddr_in[6]``), which the slower-flavor step
now mends.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - R19
     - R22
   * - slack (setup and hold, both modes, every corner)
     - 36 of 36
     - 36 of 36
   * - slews over 150 ps at SS
     - 19, worst 152.4 ps, scan enable leaf net
     - 37, worst 194.0 ps, data nets detoured by the ECO's reroute
   * - scan enable pins over 150 ps
     - 19
     - 0

The run ended ``SIGNOFF OPEN sgw_slice (not signed off): 27 passed; open: electrical``, with ``rtl``,
``equiv``, ``lvs``, ``routing``, ``drc``, ``ir``, ``gatesim``, ``coverage`` and ``mutants`` among the passes.
The slice's timing views of this database were written with ``views.tcl`` one corner a session
(``FLOW_RUN=R22``, ``FLOW_COMMIT=a7edb96``).

Not run: the top on these views, and ``make signoff`` from a clean checkout.
