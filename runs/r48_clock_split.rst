R48: long clock nets split on the detailed routes, and hold repaired after the split
====================================================================================

R47 left one own-check miss that the flow could reach: the flat clock transition of 104.1 ps at SS against
80 ps, at ``u_slice*/clkbuf_leaf_90_clk_regs_copy_2/A``. That pin sits at the far end of the slice's trunk
net ``clknet_4_12__leaf_clk_regs``, which the ECO stage's detailed route drew with 28.3 um of M4 and which
carries two leaf driver copies and the halo buffers' clock buffers. R48 changes the hold stage (commits
``42cc513`` and ``3e8beff``) and rebuilds the slice from its ECO stage and the top from the stage that the
slice's views and the top's constraints reach.

Change
------

The hold stage now runs in two sessions:

- The first pass repairs hold on the extracted wiring as before, and then splits every clock net whose
  loads pass 75 ps there, with the ECO stage's grouping of loads by place (moved unchanged into
  ``flow/lib/clock_split.tcl``). Each group away from the driver takes a copy of the driver at its center.
- The second pass, a session of its own on the first pass's extraction, repairs hold again and routes only
  the changed nets. A repair cannot follow a split in one session (EST-0104, inconsistent parasitics
  state), and the trial below shows that the split moves hold. Where the first pass split nothing, the
  second copies its result.

The limit of 75 ps keeps 5 ps below the 80 ps limit for the other corners (105.0 ps at FF for 104.1 ps at
SS in R47), and lies above the top's worst clock pin in R47. A flat session of R47 at SS lists that pin at
72.1 ps (``clock_east_repeater/A``), with every other top-level clock pin at 67.7 ps or less; at 70 ps the
repeater net that feeds the east slices would have been split and its slices' clock moved.

Trial before the change
-----------------------

The first version split after the hold repair in one session, on R45's ECO database with 12 router
threads (1,892 s, 0 router violations). ``clknet_4_12__leaf_clk_regs`` took four copies, and every clock
pin of the slice alone then read 78.8 ps or less at SS (``clkbuf_0_clk/A`` on the port net), with setup at
+0.8 ps. But 32 hold endpoints missed by up to 6.1 ps, because the split moved the clock arrival at the
registers under that net after the repair had run. Hence the second pass.

Slice
-----

The ECO stage ran again because ``flow/lib/eco.tcl`` now takes its grouping from
``flow/lib/clock_split.tcl``. With ``ROUTE_THREADS=12`` (7 in R45) it took 4,303 s, and its database is
byte for byte R45's (same MD5 sum; the SPEF differs only in its date line), so moving the procedures did
not change the stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - hold, first pass
     - 1,655
     - 946 endpoints below the 8 ps margin on the extracted wiring (worst -18.3 ps); 138 hold buffers;
       ``clknet_4_12__leaf_clk_regs`` at 104.1 ps split into groups of 1, 1, 2, 3 and 1 loads (four copies);
       879 nets routed again, 0 router violations; 32 endpoints below 0 ps after it, as in the trial
   * - hold, second pass
     - 1,954
     - 124 endpoints below 8 ps (worst -6.1 ps); no clock net over 75 ps; 62 hold buffers; 124 nets routed
       again, 0 router violations; no endpoint below 0 ps after it
   * - flavor swaps, final, GDS
     - 318
     - no swap needed; setup +0.7 ps in the flow; utilization 52.6%

``signoff run signoff/sgw_slice.toml -j 4`` on R48 (``build/signoff/full_slice``, 2,521 s):

::

    SIGNOFF PASS sgw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.000655 hold_slack_ns=0.006351
    ir   drop/VDD 0.46443 % (at most 0.6); drop/VSS 0.38629 % (at most 0.6)
    drc  ran 258 rules; the deck ran on 55 of the die's 273 windows

.. list-table::
   :header-rows: 1

   * - figure
     - R46
     - R48
   * - setup, sign-off (ps)
     - +0.8
     - +0.7
   * - hold at FF, sign-off (ps)
     - +4.0
     - +6.4
   * - late clock arrival at the slice's 6,381 clock sinks at SS, earliest / latest / mean (ps), ``sgw_slice_clock.txt``
     - 161.8 / 218.5 / 183.9
     - 161.7 / 202.7 / 184.2
   * - worst clock pin other than a register's, slice alone at SS (ps)
     - 104.1 (``clkbuf_leaf_90_clk_regs_copy_2/A``)
     - 78.7 (``clkbuf_0_clk/A``, the port net)
   * - clock trunk wire on M5-M6 (own check, ``clock_layers.py`` on ``final.odb``)
     - 93.45%
     - 91.97%

The split takes 15.8 ps off the slice's latest clock arrival, since the sinks under
``clknet_4_12__leaf_clk_regs`` no longer wait for its slow edge; the mean moves by 0.3 ps.

The trunk figure gets worse. Of the 247.4 um off M5-M6 in R48, 47.4 um lie on the split's input net
``clknet_3_6_0_clk_regs``, which now reaches four more buffers. Its guides after the hold stage hold 47.3 um
of M3 and 15.4 um of M4; before the split (R45's ECO database) they held M5-M6 only, apart from the pins'
via stacks. A probe that removed the wires of that net and of one copy net and routed both again globally,
beside the finished wires of every other net, drew the same M3 guides (47.9 um), with the router counting
525 clock nets. So beside finished wires the global router gives a clock net lower layers where M5-M6 are
full, and the clock layer range does not hold it there.

Other probes
------------

- The flow's two-corner sessions and ``clk_ctl`` (``runs/r47_top_release.rst``): a session on R47's ECO
  database with two of the timer's scenes, each with a mode of its own and the functional constraints
  read into each, reported no path to ``u_axil.s_axil_rdata[24]`` in the slow scene and 583.9 ps of setup
  and 222.0 ps of hold slack in the fast one. The slow scene's constraints did not take, so the probe says
  nothing yet about the fix, and the flow is unchanged.
- The top's off-layer clock trunk wire (R47): the longest piece, 46.3 um on ``net61913``, is already in the
  route stage's global routes (``5_grt.guide`` holds 22.2 um of M4 and several M5 pieces for that net), so
  there too the global router, not only the detailed router, leaves the clock layer range.

Scan shift simulation of the slice on R48's netlist (``tests/scan/run.sh slice build/slice/final.v``):

::

    SCAN PASS slice: 8 chains, lengths 797 797 797 797 797 797 797 795, 2455 shift cycles, 2 runs

Top
---

The top ran again from its floorplan, since its constraints changed (commit ``bd86cd9``, comments only) and
the slice's clock file changed; its synthesis gave the same netlist. Floorplan 739 s, placement 1,465 s,
tree 1,231 s (registers of ``clk`` at 512.0 to 549.7 ps at SS on global routes, as in R47), global route
1,867 s (setup -26.1 ps after repair, -34.6 ps in R47). The detailed route then stopped at once:

::

    [ERROR DRT-0222] Pin clkbuf_2_0__f_u_req_xbar.g_source\[2\].u_center.main_clk/Y is not visited by any guide

That buffer drove nothing from the tree stage on (its net holds only the driver in ``4_cts.odb``). The tree
stage moves registers to a nearer leaf buffer of their own clock and then removes buffers left idle, but
its search walked only through buffers from the ``clk`` net and never reached the trees under the clock
gates, where this buffer lies. R47 had left no idle buffer there. Commit ``e65118a`` lets the search go on
through each gate's ``GCLK`` output, and the top runs again from its tree stage.

Started again at ``e65118a``, the tree stage took 991 s and removed 5 idle tree buffers (2 in R47), and
no buffer or clock gate in its ``4_cts.odb`` drives nothing (probe over every ``BUF*`` and ``ICG*`` cell).
Global route 1,426 s (setup -45.1 ps after repair), detailed route 1,550 s (0 violations), ECO 1,909 s
(setup -21.0 ps in the flow's two-corner session). The first hold pass then stopped:

::

    hold: 302 endpoints below 8.0 ps on the detailed routes, worst -104.5 ps
    hold: clock net clock_trunk_center_out at 86.4 ps on the detailed routes
    hold: clock net clknet_3_5_1_clk_regs at 76.4 ps on the detailed routes
    [ERROR ODB-0359] Attempt to change the origin of FIRM instance clock_trunk_center

The split found no load near ``clock_trunk_center`` and moved the driver to its first group, which the
database refuses for a cell that the top's tree stage placed and fixed. Commit ``c7899cc`` keeps nets
with a fixed driver as they are and reports them. So the top's trunk net ``clock_trunk_center_out`` reads
86.4 ps in this rebuild on the extracted wiring of the flow's session (the worst over the slow and fast
corners), over the 80 ps limit; R47's flat figure for the top's clock pins was 72.1 ps at worst, at SS.
The hold pass's -104.5 ps lies on ``u_axil.s_axil_rdata[15]/SE`` in shift mode, one of the ``clk_ctl``
endpoints that the flow's two-corner sessions misjudge (``runs/r47_top_release.rst``).

A restart at ``c7899cc`` was stopped at once: the hold script is an input of the slice's hold stage too,
so make began the slice's hold stage again before the top's. The slice's result should not change, since
its one clock net over 75 ps has a driver that is not fixed, but its stamp no longer matches, and the next
make runs the slice's hold stage, its views and then the top from the first stage whose inputs changed. The top's sign-off, the own
checks and the views on R48 were not run.
