R45: long clock leaf nets in the rebuilt slice
==============================================

R44, the slice rebuilt in the release clone, reaches GDS with a clock tree that fails the transition
limits. R42's own checks had shown the symptom without its cause: their build folder linked the slice's
netlist and SPEF from the release clone, so the flat sessions of R42 read R44's slice (written 22:33, the
checks ran at 22:38), while R42's top had been built and signed off with the timing views of R24. R42's flat
figures therefore combine two slices, and the records that called them R24's are corrected here.

Cause
-----

A session of the slice alone on its final netlist and SPEF (OpenSTA, typical corner) reads:

::

    R24  u_face_server.u_queue.entry_data[1][92]/CLK slew 35.5 ps    clknet_leaf_90_clk_regs  wire 14.17 fF
    R44  u_face_server.u_queue.entry_data[1][92]/CLK slew 89.7 ps    clknet_leaf_90_clk_regs  wire 22.21 fF

and the same at SS (92.9 ps) and FF (89.8 ps), so the edge is set by the wire, not by the corner. The leaf
buffer and its 29 sinks stand where R24 had them (the slice is the same up to the tree stage); only the
routing differs:

.. list-table::
   :header-rows: 1

   * - ``clknet_leaf_90_clk_regs``
     - M2
     - M3
     - M4
     - M6
     - total
   * - R24, final
     - 34.4
     - 29.9
     - 4.9
     - 14.3
     - 83.8 um
   * - R44, route stage
     - 19.3
     - 30.8
     - 20.0
     - 13.9
     - 84.7 um
   * - R44, after the ECO stage
     - 29.0
     - 59.5
     - 29.3
     - 0
     - 118.0 um

The ECO stage removes every signal wire and routes the whole block again, and leaf nets route as signals,
so the global router was free to take this cluster (41 um wide, the leaf buffer 24 um from its farthest
sink) over the resistive M3. Two more leaf nets of R44 read 76.0 ps (``clknet_leaf_94_clk_regs``) and
57.4 ps (``clknet_leaf_5_clk_regs``) at TT, against sign-off's 60 ps. The same sinks carry R44's flat hold
misses: the late, slow edge at ``u_face_server.u_queue.entry_data[1][92]`` is the capture of the -9.9 ps
stitch that R44's ECO stage reported and of the -9.0 ps flat hold of R42's own checks.

Fix
---

The ECO stage now splits a clock leaf net whose sinks pass 50 ps of transition on the final global
routes: the sinks are grouped by place within 15 um of a center, the group around the driver stays, and
every other group gets a copy of the driver at its center. The split runs after the last repair, since a
repair stops on database edits made outside it: placed ahead of the last slew and hold repairs (commits
``27ad7ab``, ``9766ebc``), the stage stopped twice with ``[ERROR EST-0104] inconsistent parasitics
state``, also after the copies had been routed and estimated. From commit ``d0949b4`` the copies are
legalized, powered and routed incrementally just before the detailed route.

A trial on R44's route-stage database, routed globally as the ECO stage does, split the same five nets
that the ECO stage then found:

::

    eco: leaf clknet_leaf_5_clk_regs at 68.8 ps, sinks 12+3+15
    eco: leaf clknet_leaf_25_clk_regs at 50.4 ps, sinks 30
    eco: leaf clknet_leaf_62_clk_regs at 56.4 ps, sinks 16+14
    eco: leaf clknet_leaf_90_clk_regs at 84.2 ps, sinks 22+2+5
    eco: leaf clknet_leaf_94_clk_regs at 99.4 ps, sinks 15+15
    eco: 6 leaf driver copies

On the new global routes the worst sink of each split net read 12.3 to 31.3 ps. ``clknet_leaf_25_clk_regs``
has every sink within 15 um of its driver and is not split. No timing repair follows the split, so the
moved sinks keep whatever hold margin the earlier repair left them, less the change in their clock arrival.

The top's tree stage also balanced its registers against the slice pins plus a constant 192 ps, measured
on R15's slice. The slice's slow view session now writes its mean clock arrival (``sgw_slice_clock.txt``
beside the views), and the top's tree stage reads it (commits ``900b611``, ``a4b1bc1``).

R45 is the slice's ECO stage of commit ``d0949b4`` from R44's routed database, in the release clone. Its
results are added below once its detailed route, the flavor swaps, the final stage and sign-off have run.
