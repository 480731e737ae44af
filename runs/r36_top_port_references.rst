R36 to R38: the top's hold misses at its ports and its timing views
===================================================================

R31's sign-off left hold misses at two kinds of port paths, and its fast timing view stopped on the views
script's own check. All three were read on R31's routed database (flow of commit ``05a20b5``, R24's slice
views), and no run below changed a layout stage.

Shift mode: the AXI4-Lite inputs
--------------------------------

In shift mode, 51 paths from the AXI4-Lite inputs into ``u_axil`` missed hold at FF, 39 at SS:

::

    fail hold/shift/FF: -0.021616 ns (at least 0), s_axil_awaddr[4] to u_axil.reg_write_addr[2]/D;
         51 of 20351 endpoints miss

The shift-mode SDC timed every functional port against the core clock's mean arrival. The control
registers sit behind the divider's gate, whose clock comes about 41 ps later at FF (reference pin
0.2745 ns, capture pin 0.3158 ns in the path above). In the functional mode the same ports are timed to
``clk_ctl``. Commit ``818b3b1`` defines ``clk_ctl`` in shift mode too, on the gate's output at the clk
period, and times the AXI4-Lite ports to its mean arrival.

R36 is ``signoff run signoff/sgw_top.toml --only slack,clocks,sdc,constrained,crossings,exceptions`` on
R31's database with that SDC:

.. list-table::
   :header-rows: 1

   * - hold, shift mode
     - R31
     - R36
   * - SS
     - -13.9 ps, 39 endpoints
     - met
   * - TT
     - -17.8 ps, 41 endpoints
     - -5.0 ps, 1 endpoint (the functional mode's scan path)
   * - FF
     - -21.6 ps, 51 endpoints
     - -16.6 ps, 9 endpoints (the functional mode's window ready inputs)

Clocks (16 of 16), sdc (22 of 22) and exceptions passed. Crossings and constrained failed on R31's
netlist faults, which commits ``6c6d539`` and ``9c7de8e`` fix; the other checks were not run.

The window ready inputs
-----------------------

At FF in both modes, ``win*_ready`` miss hold at the slices' ``win_ready`` pins by 13.3 to 16.6 ps. The
path is the port, the hold buffer ``hold64021`` and the port buffer ``input58022``. The slice's fast view
asks for 64.9 ps of hold after its clock pin, which arrives about 45 ps before the core registers' mean.
Setup on the same pins has 60.6 to 66.2 ps at SS, so the window is narrow: every picosecond of delay
gained at FF costs about 2.1 ps at SS.

The flow's own timer read the path differently from sign-off. The port delays take a reference pin from
``at_mean_arrival``, which picks it when the SDC is read, and every stage after the tree reads its SDC
before any parasitics are loaded. The reference then differs from the one that sign-off picks on the
extracted database. For ``win2_ready`` on the same database:

.. list-table::
   :header-rows: 1

   * - session
     - reference pin
     - hold at FF
     - setup at SS
   * - flow ECO stage, both corners, SDC before parasitics
     - ``u_dispatch.u_spine.skid_data[11]``
     - -9.8 ps
     - +48.0 ps
   * - fast corner alone, SDC before parasitics
     - ``u_dispatch.u_port.skid_data[10]``
     - -29.0 ps
     - not read
   * - both corners, SDC after the extraction (R37)
     - nearest the mean at both corners
     - -15.1 ps
     - +66.7 ps
   * - sign-off, FF and SS sessions
     - ``u_req_xbar.g_source[3].u_center.out_data[0]``
     - -16.6 ps
     - +66.2 ps

The hold repair also inserts nothing on these paths. With ``RSZ repair_hold`` debugging, the ECO stage's
repair lists the port, ``hold64021/Y`` and ``input58022/Y`` as candidates in every pass (hold -9.85 ps,
setup 48.0 ps) and inserts no buffer. In OpenROAD's source, the repair inserts a buffer only where the
setup slack exceeds that buffer's delay at the slow corner, and it takes the delay at the endpoint's load,
here the slice pin of 7.7 fF, wherever along the path the buffer would go. This reading of the source was
not confirmed with the installed build's debug output. The slice's hold arc on ``win_ready`` also falls
with the input transition (78.7 ps at 0 ps and 42.7 ps at 300 ps, rising, slow view), so the strong port
buffer ahead of the pin (``BUFx12f``) works against hold.

R37 was a trial of a scripted ECO on R31's flavor-swapped database, loaded with an empty SDC, extracted,
and then constrained, so that the references follow the parasitics. It put ``BUFx2_ASAP7_75t_L`` cells
ahead of each window ready input's port buffer while setup kept 10 ps. Two cells per input gave:

::

    u_slice2/win_ready           step 1 hold    5.0 setup   24.0 cost  19.0
    u_slice3/win_ready           step 1 hold    8.1 setup   18.4 cost  19.0

Each cell gained about 9 ps at FF and cost 19 to 24 ps of setup. The detailed router then routed the
whole design again (130,209 violations at 10% of its first pass), so the trial was stopped before its
routed figures; one more cell per input would be out of reach without the ECO stage's full route.
The trial also buffered 73 fill inputs whose hold was between 7 and 10 ps, since its target of 10 ps
lay above the flow's hold margin of 8 ps.

The top's timing views
----------------------

R31's fast timing view stopped on the views script's comparison with ``write_timing_model``:

::

    Error: views.tcl, 475 views: nominal figures differ from write_timing_model's by up to 163.373 ps

Of 82,888 compared figures, two were off by more than 1.2 ps, the clock's ``max_clock_tree_path`` rise
and fall, by 154.843 and 163.373 ps. These are the slice's own ``max_clock_tree_path`` arcs in its fast
view. ``write_timing_model`` picks the latest clock sink by its whole latency, a slice clock pin with the
slice's tree, and then writes only the delay to that pin (233.3 ps), while the script compared the whole
latency (396.6 ps). The slice's views never met this, since the SRAM models carry no clock tree arcs.
Behind it, ``ctl_phase`` differed by 2.8 ps at the table's 1.44 fF point: its net alone holds 2.27 fF in the
SPEF, and there the timer keeps the extracted net and drops ``set_load``.

Commit ``dfbcfc6`` compares the clock tree arcs at the sink's pin, keeps the whole latency in the view, and
leaves out table points below an output net's own capacitance. R38 wrote the top's views from R31's
database with it: the fast and the slow view pass the comparison within 0.494 and 0.493 ps (82,884
figures), and the fast view is unchanged apart from its header. The typical view was not written.

What is open
------------

- The flow must read each stage's SDC after that stage's parasitics, so that its repairs see the port
  references that sign-off sees. That change is in ``flow/lib/load.tcl``, which both levels read, so both
  rebuild from placement.
- With those references, the ECO stage's hold repair has to reach the window ready inputs, or a step of its
  own must put about two delay cells ahead of each port buffer before the stage's detailed route.
- The scan path at TT (``u_fill_dist.g_stage[3].g_end.u_stage.out_data[185]`` into a response crossbar
  skid register's SI, -5.0 ps) is timed at a corner that the flow does not load.
