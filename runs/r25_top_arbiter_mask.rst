R25: the top with the arbiters' pointer kept as a mask
======================================================

Note added with run R26: this run's synthesis took the slice stand-in, whose response ports were still
128 bits wide, so its netlist left each slice's ``rsp_out_data`` undriven and ``rsp_in_data`` tied. The
placement figures below leave out the response data paths (``r26_top_tree_columns.rst``).

R21 and R23 found the top's worst setup path starting at the request crossbar's destination arbiter:

::

    R21  u_req_xbar.g_destination[3].u_arbiter.last_grant[1] -> u_slice3/req_in_valid   -60.2 ps
    R23  same path on global routes                                                     -94.4 ps

R21 read about 300 ps of it inside the arbiter, ahead of 280 ps of repeated wire to the row-end slice. The
arbiter's pointer held the last grant, and every grant went through a subtraction, the priority choice
and an OR of the grant before ``grant_valid`` left the spine center.

Fix
---

Commit ``d8cd25e`` keeps the pointer as the mask of ports above the last grant, so the subtraction moves to
the register's input, and takes ``grant_valid`` from the requests (or from the held grant's request), which
is exactly the OR of the fresh grant. A scratch miter of the old and new arbiters at eight ports passed
k-induction with SBY (outputs equal in every reachable state); it is not part of the repository. The top's
sign-off function checks (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``) pass with it.

The arbiter alone, synthesized by the flow's script and timed on the SS Liberty with the long-life derate
and no wires:

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - register to ``grant_valid``
     - 463.8 ps
     - 244.1 ps
   * - register to a grant bit
     - 463.8 ps at worst
     - 353.5 ps
   * - request to a grant bit
     - 345.6 ps
     - 325.0 ps

Placement
---------

The top was synthesized and placed with the flow of commit ``d8cd25e`` on slice views written from the
first detailed route of R24 (one corner a session, not the final database), in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - placement, SS, ideal clocks
     - R23
     - R25
   * - setup WNS / TNS
     - -51.7 ps / n/a
     - -9.0 / -10.2 ps
   * - worst path
     - request arbiter to ``u_slice3``
     - ``u_dispatch.u_spine.out_data[6]`` to ``u_slice7``
   * - best crossbar path
     - n/a
     - +6.6 ps, ``u_req_xbar.g_source[0].u_center.out_valid[7]`` to ``u_slice7``
   * - utilization of the top's rows
     - 69.2%
     - 68.8%

Tree stage
----------

The tree stage did not finish. Its trim rounds ended at registers 453.5 to 494.4 ps, and each balance round
routes the whole design again. In balance round 2 the router dropped the trunk's wide rule on one column
net after its congestion iterations, twice:

::

    balance round 1: slice registers 495.6 ps, top registers 510.1 ps, 1 buffers
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_column_0_out
    balance round 2: slice registers 522.7 ps, top registers 509.7 ps, 1 buffers
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_column_0_out

Each of these routes took over 30 minutes, and the stage was stopped after 86 minutes, before the
``clk_ctl`` balance. R23 found the same kind of stall on the delay chains of slices 0 and 4 under the
spine's M7 strap; whether column 0's net meets the same strap has not been read. Not yet done: the
congestion map of that column, the fix that follows from it, and the top's routing and sign-off.
