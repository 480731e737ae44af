R35 and R39: the top routed with both tree fixes, and the constraints read after the parasitics
=============================================================================================

R35 rebuilt the top from placement on R29's floorplan with the flow of commit ``9c7de8e``: the tree stage
moves only clock pins between leaf buffers (commit ``6c6d539``), and no top scan band ends on a reset
synchronizer's first stage. It was routed with 7 threads and taken through the ECO stage, flavor swaps,
fill and GDS. R39 took R35's ECO database through the flavor-swap and final stages again with commit
``49722cf``, which reads the constraints after the parasitics.

R35
---

.. list-table::
   :header-rows: 1

   * - stage (flow figures, SS)
     - R31
     - R35
   * - placement, setup WNS
     - +0.6 ps
     - +0.6 ps
   * - tree stage, slice pins / clk registers
     - 331.2 to 333.8 / 512.9 to 548.7 ps
     - 330.1 to 333.0 / 516.5 to 551.8 ps
   * - global route after repair, setup WNS
     - -23.0 ps
     - -34.9 ps, 0 overflow
   * - detailed route
     - 57 min, 0 violations
     - 43 min, 0 violations
   * - ECO stage, setup WNS
     - -33.1 ps
     - -42.3 ps (``u_slice3`` stat pulse into the event counters)
   * - flavor swaps
     - 175 cells, +1.1 ps
     - 169 cells, 27 slower for hold, +1.3 ps

R35's sign-off (``signoff run signoff/sgw_top.toml -j 8 --record``) was stopped after its slack check,
once that had shown the cause below. By then structure, equiv, rtl and crossings passed apart from their
stale pending rows, so the buffer loops and the scan bands' ends are gone. Hold was met in both modes at
every corner (+0.4 ps at FF), and no pin was over the slew limit. Setup missed in the functional mode at SS:

::

    fail setup/func/SS: -0.030556 ns (at least 0), tgt_valid to u_dispatch.u_port.ready/D;
         2 of 14745 endpoints miss, by 0.03432 ns in all

The path holds five hold buffers (``hold64494``, ``hold64495``, ``hold66316``, ``hold62482``, ``hold66317``),
which the flow's repairs had added against a port reference that its own stages picked before any
parasitics were loaded (run R36). The final stage, which picked yet another register, read the same path at
-58.8 ps, and the flavor-swap stage, one session earlier, did not list it.

The constraints after the parasitics
------------------------------------

Commit ``49722cf`` makes every stage that loads a database with a built tree extract it (routed) or estimate
it (placed) before it reads the SDC, and the tree stages read the SDC again only on the tree's parasitics.
Read this way on R35's flavor-swapped database, ``tgt_valid`` to ``u_dispatch.u_port.ready/D`` reads
-33.5 ps in the flow, against -30.6 ps in sign-off.

R39
---

The flavor-swap stage, on the same ECO database, now saw the ``tgt_valid`` path and swapped its five hold
buffers and its port buffer to faster flavors (179 swaps, 26 slower for hold). Sign-off of R39
(``signoff run signoff/sgw_top.toml -j 8 --record``, with the top's pending rows removed):

.. list-table::
   :header-rows: 1

   * - class
     - R31
     - R35
     - R39
   * - structure, equiv, rtl
     - fail (two buffer loops, 9 registers)
     - pass
     - pass
   * - crossings
     - fail (synchronizer first stages)
     - pass
     - pass
   * - setup, func SS
     - +1.1 ps
     - -30.6 ps (``tgt_valid``)
     - -3.8 ps (``win3_ready``), ``tgt_valid`` +57.7 ps
   * - hold, func and shift
     - -16.6 ps FF, -21.6 ps shift FF
     - met (+0.4 ps FF)
     - met (+0.4 ps FF)
   * - slew
     - 3 pins at FF, 150.7 ps
     - met
     - met
   * - power, gatesim
     - do not build
     - not run
     - pass

The whole run was killed by the machine's memory limit after its mutants check (the sign-off process
held 17 GB beside the release run's slice router), before routing, antenna, IR drop, DRC, LVS and levels
had reported. Those ran again on their own (``signoff run signoff/sgw_top.toml -j 4 --only
routing,antenna,ir,drc,lvs,levels,goals``, ``build/signoff/r39_rest``):

- IR drop passes, VDD 0.65% and VSS 0.66% against the top's 1.4% share.
- Routing fails with 41,718 M2 minimum-area markers, 3,072 M3 and 622 M4 corner-spacing markers and
  others, and LVS finds four M2 shapes of the database missing from the GDS. R35's sign-off was stopped
  before these checks, and R31's routing and LVS passed.

The cause is the load order of commit ``49722cf``. It extracted every routed database while loading it,
and an extraction drops the router's patches from the database (the final stage has always written its
database before extracting for that reason). The flavor-swap stage then wrote the database without them.
Two more trials on R35's ECO database followed:

- R39b read placement estimates instead of extracting. Its final stage read ``win3_ready`` at -21.6 ps,
  18 ps away from sign-off, so estimates do not pick sign-off's reference register.
- R39c read the ECO stage's SPEF for R39's flavor-swapped database and gave -6.7 ps, as the extraction
  did, but its database had already lost the patches in R39's flavor-swap stage, and its LVS still missed
  the four shapes.

Commit ``5469e1f`` has each routed database read the SPEF that its stage wrote beside it, and extracts
while loading only the ECO stage's input, whose wires are routed again. R39d took R35's ECO database
through the flavor swaps and the final stage with it (179 swaps and 26 slower flavors, as in R39), and
``signoff run signoff/sgw_top.toml -j 4 --only routing,lvs,slack,electrical`` (``build/signoff/r39d``)
gave:

.. list-table::
   :header-rows: 1

   * - check
     - R39
     - R39d
   * - routing
     - fail (41,718 M2 minimum-area markers and others)
     - pass, 6 of 6
   * - LVS
     - fail (4 M2 shapes missing from the GDS)
     - pass, 7 of 7
   * - slack
     - setup -3.8 ps at SS on ``win3_ready``
     - the same
   * - electrical
     - pass
     - pass

R39d's other checks were not run. Its netlist, timing and parasitics equal R39's, whose checks above
passed, and its DRC has not been read.

The last miss is the window ready input of slice 3, whose hold and setup leave a narrow window at the
slice pin (run R36): its path is the port, ``hold64176`` and ``input58023``, both ``BUFx2_ASAP7_75t_R``,
and the port buffer drives the 8.1 fF pin with a 66 ps transition. The flavor-swap stage ended with setup
met (+1.3 ps), while the final stage, on the same netlist with fill and the same extracted parasitics,
reads this path at -6.7 ps with both corners loaded (sign-off -3.8 ps). The cause of that step between the
two stages is not yet read. Across the eight window ready inputs, sign-off reads setup +1.0 to +5.7 ps
(slice 3 -3.8 ps) and hold +0.4 to +7.3 ps at FF, so these paths have a window of a few picoseconds and
the flow's stages must agree with sign-off to within it.

The layout picture ``runs/top_route.png`` is R35's final database (``scripts/layout_image.sh`` with the
slice's routed database); R39 differs from it only in cell flavors.
