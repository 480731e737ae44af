R40 to R42: the window ready inputs of the top
===============================================

R39d left one sign-off miss at the top, setup -3.8 ps at SS on ``win3_ready`` into ``u_slice3/win_ready``.
The flavor-swap stage had passed the same path at +1.3 ps, and the final stage read it at -6.7 ps on the
same netlist. These runs start from R35's routed and ECO databases and use R24's slice.

Cause of the step between the stages
------------------------------------

The flavor-swap stage's setup pass takes every pin of a failing path, and a path's pins run back through
its launch clock. In R39d it swapped 14 ``clock_trim`` cells and slice 3's branch delay
(``clock_slice_3_delay_0_062175``) to faster flavors, and its hold pass slowed others. The port delays had
taken their reference register from the tree before the swaps, so the flavor-swap stage timed the ports to
``u_event_counters.in_flight[5]`` at 480.4 ps, while the final stage, which read the SDC on the swapped tree,
took ``u_rsp_xbar.g_source[4].u_center.out_data[15]`` at 511.6 ps. Slice 3's earlier clock took setup from
its window ready input as well. Commit ``dec8ce2`` leaves every cell that drives a clock pin alone.

R40
---

R40 took R35's ECO database through the flavor swaps (157 swaps, 9 slower for hold) and the final stage with
commit ``dec8ce2``. Both stages now read setup WNS +1.9 ps with both corners loaded, and the window ready
inputs changed sides. A probe in one corner per session, as sign-off times them, gave at the slice pins:

.. list-table::
   :header-rows: 1

   * - input
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``win0_ready`` .. ``win7_ready``
     - +23.8 to +28.7
     - -0.3 to -5.2 (``win1_ready``, ``win5_ready`` worst)

The same probe with both corners loaded read the same figures within 0.4 ps, so the flow now sees these
paths as sign-off does. Each path is the port, one RVT hold buffer, the LVT port buffer and the slice pin
(7.7 fF). Trying other cells in the probe gave the cost of hold at FF in setup at SS: an RVT ``BUFx2``
gives 11.1 ps at FF for 26 ps at SS, an SLVT one 8.5 ps for 16.3 ps. The window is about 19 ps wide at SS
on every input, so one SLVT buffer per input is enough.

R41
---

R41 ran the ECO stage again from R35's routed database with the flow of commit ``41fe6ca``. Its
``repair_timing -hold`` inserted 469 buffers and stopped with ``win1_ready`` at -3.6 ps:

::

    final |       0 |     469 |            0 |    +0.0% |  -3.643 | -11.045 | u_slice1/win_ready
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A second pass with only SLVT buffers allowed inserted none. The repair tests a buffer's setup cost with the
endpoint's load at every point of the path, here the slice pin's 7.7 fF, and that buffer delay is larger
than the setup slack left. R41 was stopped in its detailed route.

Commit ``0cce53b`` adds a step of the top's own (``flow/top/eco_ports.tcl``): each input port path below the
hold margin after the repair gets an SLVT ``BUFx2`` behind its first cell, where the load is small, and the
buffer stays only if the endpoint keeps 5 ps of setup and gains hold. Commit ``f786520`` takes every such
path down to the margin, not only failing ones. On R35's routed database, before the reroute:

::

    port hold: u_slice1/win_ready hold -3.6 to 4.6 ps, setup 10.6 ps
    port hold: u_slice6/win_ready hold 0.6 to 8.8 ps, setup 5.8 ps
    port hold: u_slice1/win_ready hold 4.6 to 12.8 ps, setup -5.2 ps
    eco: 8 SLVT hold buffers on input port paths

R42
---

R42 is R41 again with commit ``f786520``: the ECO stage from R35's routed database (the port step as
above, 8 buffers kept, then 45 min of detailed routing to 0 violations), the flavor swaps (117 cells, 9
slower for hold, setup WNS +1.0 ps with both corners loaded), the final stage, GDS and the whole sign-off
(``signoff run signoff/sgw_top.toml -j 8 --record``, ``build/signoff/full_top``). Before and after, by
class:

.. list-table::
   :header-rows: 1

   * - class
     - R39 / R39d
     - R42
   * - setup, SS
     - -3.8 ps (``win3_ready``)
     - met in both modes at every corner; window ready inputs +7.2 ps at worst
   * - hold, FF
     - met (+0.4 ps)
     - -1.7 ps on one scan stitch, both modes; window ready inputs +2.2 ps at worst
   * - routing, LVS
     - fail (R39), pass (R39d)
     - pass (6 of 6, 7 of 7)
   * - IR drop
     - pass (VDD 0.65%, VSS 0.66%)
     - pass
   * - DRC
     - not read
     - pass on the 609 of 3,045 windows the deck ran
   * - the other 21 checks run
     - pass
     - pass

The slack and DRC checks also failed the stale pending rows for setup and for the trunk's DRC markers of
R15, which R42 no longer shows, and the levels check stayed open, since no sign-off run of the slice had
judged the slice GDS in that build folder. The verdict:

::

    SIGNOFF FAIL sgw_top (not signed off): 25 passed; failed: drc, slack; open: levels

The hold miss:

::

    fail hold/func/FF: -0.001687 ns (at least 0), u_fill_dist.g_stage[3].g_end.u_stage.out_data[185]/QN
         to u_rsp_xbar.g_source[2].u_center.skid_data[30]/SI; 1 of 14743 endpoints miss

On R35's routed database this stitch had +10.5 ps at FF. There the register's ``QN`` drove 8.8 fF with a
52.7 ps transition. The ECO stage's slew repairs, which come after its hold repair (136 and 93 buffers),
put ``load_slew69168`` on the register's functional fanout, so ``QN`` drove 1.2 fF, its delay fell from
46.2 to 37.0 ps, the sharper edge raised the hold check from 2.9 to 4.8 ps, and no hold repair followed.
The two clock arrivals moved by -5.4 and -6.3 ps in the reroute, which accounts for less than 1 ps.
Neither flop's flavor helps (the launching flop is already RVT; an RVT or SLVT capture flop reads -2.1
and -3.2 ps). Commit ``be920a3`` repairs hold once more, in both modes, after the last slew repair.

Own checks on R42 (``make own-checks``). The build folder linked the slice's netlist, SPEF and database
from the release clone, so these sessions read the slice of R44, not R24, as run R45 found:

- Flat insertion and skew now pass: ``clk`` 467.6 to 549.6 ps, skew 82.0 ps (R39 102.2 ps, when the
  flavor-swap stage also swapped tree cells), ``clk_ctl`` 501.5 to 505.5 ps.
- Flat setup misses by 11.9 ps at SS on the eight window ready inputs, which sign-off passes at +7.2 ps or
  more. The flat session takes the ports' reference register from the mean over all 56,705 clock sinks,
  the slices' registers included. In R40's flat session that was ``u_slice0/u_fill.packet_coord[16]`` at
  521.4 ps, against 508.6 ps for the top-level register that sign-off takes.
- Flat hold misses by 9.0 ps at FF in both modes (TNS -387 ps), on scan stitches inside the slices
  (``u_face_server.u_queue.entry_data[2][92]`` to ``[1][92]``) and from the top into the slices' fill
  inputs (``u_fill_dist.g_stage[1].g_pass.u_stage.out_data[116]`` to ``u_slice5/u_fill.in_data[116]``,
  +7.3 ps in sign-off). For the fill input, a session of the slice alone at FF gives 132.7 ps of clock
  latency, 51.6 ps of data delay and a 5.9 ps check, a margin of 87.0 ps, and the present views script
  writes 90.2 ps for it. The slice's views of run R24, written with the script of commit ``98c93da``,
  give 73.1 ps, so the top has been built and signed off against slice hold arcs up to 17 ps too
  optimistic. The top must be rebuilt on views written with the present script.
- The flat clock transition reads 89.7 to 92.9 ps at TT, at FF and in the shift mode, at
  ``u_slice0/u_face_server.u_queue.entry_data[1][92]/CLK``, on a leaf net that R44's ECO stage routed on
  M2-M4 (``r45_slice_clock_leaves.rst``).
- Clock trunk on its layers: 96.62% at the top, 94.70% in the slice (misses). SLVT 2.55%. Utilization
  52.36% and channels up to 10.37 um pass.

R43 and R44
-----------

R43 runs the ECO stage of commit ``be920a3`` from R35's routed database. The new hold pass after the
last slew repair found 28 endpoints, the worst the same stitch at -8.3 ps, and met all of them with 29
buffers:

::

    0 |       0 |       0 |            0 |    +0.0% |  -8.283 |  -9.944 | u_rsp_xbar.g_source[2].u_center.skid_data[30]/SI
    final |   0 |      29 |            0 |    +0.0% |   8.014 |   0.000 | u_rsp_xbar.g_source[3].u_center.skid_data[2]/SI

The ECO stage itself ended with an error after it had written its database and SPEF, because its script
was replaced in the worktree while the stage ran, and OpenROAD reads a script as it goes. The database,
routed to 0 violations, was complete, and the flavor swaps and final stage ran on it (setup WNS +0.4 ps
and worst hold +2.0 ps at FF in the flow, both corners loaded). ``signoff run signoff/sgw_top.toml -j 8
--only slack,electrical,routing,lvs`` (``build/signoff/r43``) gave:

::

    PASS  electrical   13 of 13 items passed, 522 s
    PASS  slack        30 of 30 items passed, 522 s

    PASS  lvs          7 of 7 items passed, 1078 s
    PASS  routing      6 of 6 items passed, 1536 s

so setup (+2.6 ps) and hold (+2.4 ps) are met in both modes at every corner with the slice's views of
R24, and routing and LVS pass. The other checks were not run on R43.

R44 is the slice rebuilt with the flow of commits ``41fe6ca`` and ``0cce53b`` in a clean clone, the first
stages of ``make signoff`` for the release. Its ECO stage left three hold misses on scan stitches, down to
-9.9 ps at ``u_face_server.u_queue.entry_data[1][92]/SI``, the same stitch that misses in R42's flat
timing. The clone was moved to commit ``be920a3`` and runs the slice's ECO stage again.
