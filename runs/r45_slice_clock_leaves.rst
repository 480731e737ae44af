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

Results
-------

R45 is the slice's ECO stage of commit ``d0949b4`` from R44's routed database, in the release clone, then
the flavor swaps, the final stage and GDS. The split took the same five nets with six copies, and the
detailed route ended with 0 violations (5,752 s). The flow read setup +0.6 ps after the flavor swaps. A
session of the slice alone on the final SPEF finds no register clock pin over 50 ps at TT (R44: three leaf
nets from 57.4 to 89.7 ps). ``signoff run signoff/sgw_slice.toml -j 8`` (``build/signoff/full_slice`` of
the clone):

::

    FAIL  slack        34 of 36 items passed, 351 s
            fail hold/func/FF: -0.009579 ns (at least 0), u_window.halo_port[13]/QN to u_halo.g_buffer[1].u_ram.u_macro/raddr_in[5]; 20 of 13544 endpoints miss, by 0.06044 ns in all
            fail hold/shift/FF: -0.009579 ns (at least 0), u_window.halo_port[13]/QN to u_halo.g_buffer[1].u_ram.u_macro/raddr_in[5]; 20 of 19936 endpoints miss, by 0.06044 ns in all
    PASS  clocks       10 of 10 items passed, 837 s
    PASS  drc          3 of 3 items passed, 1237 s
    SIGNOFF FAIL sgw_slice (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passes, clock transitions included. The hold misses are a side effect of the split.
The two copies of ``clknet_leaf_90_clk_regs`` hang on the trunk net ``clknet_4_12__leaf_clk_regs``, which
also feeds the clock buffers of the halo buffer SRAMs. The ECO stage's route gave that net 28.3 um of M4
(10.3 um in R24) and 133 um in all (98 um), and at SS its far end reaches 98.6 ps of transition at
``clkbuf_sram_1/A`` (R24: 49.3 ps). The SRAMs are then clocked 16 ps later at SS, and their inputs, which
the ECO stage had repaired to +8 ps on global routes, miss by 9.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - slice
     - R24
     - R44
     - R45
   * - worst register clock pin at TT (slice alone, flow SPEF)
     - 35.5 ps
     - 89.7 ps
     - under 50 ps
   * - sign-off
     - PASS
     - not run
     - FAIL, hold -9.6 ps at FF (20 endpoints)
   * - setup (flow, after the flavor swaps)
     - +6.0 ps
     - +2.2 ps
     - +0.6 ps
   * - register clock arrival at SS (flow)
     - 194.7 to 238.1 ps
     - 193.1 to 242.0 ps
     - 193.2 to 241.4 ps

The last hold misses of a routed database are now repaired on its extracted wiring by a stage of their
own (``flow/lib/hold.tcl``, commit ``f1bcd6e``), which routes again only the nets that the repair changed.
On R45's ECO database it found 473 endpoints below the 8 ps margin, the worst at -18.3 ps with both
corners loaded, inserted 138 buffers and routed 873 nets again. R46 runs it in the release clone.

The slow view session had also measured the slice's mean clock arrival after the derates were unset
(170.7 ps against 183.7 ps with them), and the top's tree stage, running on R45's views, delayed every slice
driver by two buffers for it. The file now gives the derated mean at clock pin transitions of 0, 40 and
80 ps (183.7, 189.5 and 193.0 ps for R45), and the top reads it at its slice pins' mean transition
(commit ``7cfe756``). That top tree stage was stopped.

R46
---

R46 is the hold stage of commit ``f1bcd6e`` on R45's ECO database in the release clone (7 routing
threads), then the flavor swaps, the final stage and GDS. The stage found what the trial had found:

::

    hold: 946 endpoints below 8.0 ps on the detailed routes, worst -18.3 ps
    [INFO RSZ-0032] Inserted 138 hold buffers.
    hold: 873 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    hold: 0 endpoints below 0 ps after the repair

(the first count adds both modes), in 2,384 s, most of it in the detailed router, which worked through
every routing cell again while it kept the wires of untouched nets. The flavor swaps then found 22 setup
endpoints and swapped 165 cells, and needed no slower flavor for hold. ``signoff run
signoff/sgw_slice.toml -j 8`` (``build/signoff/full_slice`` of the clone):

::

    PASS  slack        36 of 36 items passed, 190 s
    PASS  clocks       10 of 10 items passed, 637 s
    PASS  ir           2 of 2 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 1215 s
    figures: ... setup_slack_ns=0.000822 hold_slack_ns=0.003976 ...
    SIGNOFF PASS sgw_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

so the slice built with the present flow is signed off: setup +0.8 ps at SS, hold +4.0 ps at FF, worst
clock pin transition 47.0 ps at TT, static drop 0.46%. The flow reports its registers' clock arrival at
193.2 to 241.5 ps at SS and the SRAMs' at up to 249.9 ps (skew 56.8 ps), over the slice's 230 ps share,
and the own trunk check reads 93.45% on M5-M6 (200.0 um off the layers, pin stubs aside), both misses.
The top has not yet been built on R46's views.

The release clone's top then ran its tree stage on R46's views: the slice tree reads 187.0 ps at the mean
transition of the slice pins, and one delay buffer ahead of every slice driver brings the slices' registers
to 523.0 ps against the top's 531.8 ps.
