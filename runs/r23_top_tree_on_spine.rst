R23: the top's rebuilt tree on the spine placement
==================================================

R23 rebuilt the top from synthesis with the flow of commit ``d5d3249``, on the slice views of run R19, to
take the tree of run R20 and the spine placement of run R21 through routing together for the first time.
The first tree stage went wrong in two ways, both read and fixed in commit ``b01423d``, and the run went on
from the fixed tree stage.

Placement
---------

Synthesis gave 22,281 cells with 5,561 flops, as before. Placement split the scan enable into 28 regions
and 228 leaf groups of at most 32 pins, and ended at -51.7 ps on placement parasitics with ideal clocks
(R21: -27.6 ps without the leaf groups).

The first tree stage
--------------------

On this placement the top's register tree arrived about 70 ps later than in run R20, so the trim aimed
higher and the balance then delayed every slice branch:

::

    R23  trim round 0: registers 435.7 to 606.6 ps, 98th percentile 600.2, 263 buffers at 122 pins
    R20  trim round 0: registers 364.1 to 531.9 ps, 98th percentile 529.3, 141 buffers at 108 pins
    R23  balance round 0: slice registers 495.9 ps, top registers 590.9 ps, 4 buffers
    R20  balance round 0: slice registers 498.4 ps, top registers 521.3 ps, 1 buffers

After balance round 0 the stage's global route of the clock did not finish within 15 minutes, twice, and
one attempt printed ``GRT-0273 Disabled NDR (to reduce congestion) for net: clock_slice_4_delay_0_...``.
Both were stopped by hand.

Causes and fixes
----------------

- The eight reset branch registers, placed beside the slices' ``rst_n`` pins since R21, were sinks of the
  register tree. They stretched its sink region to 793 um across (519 um without them), and the tree
  builder then drew every branch about 100 um longer. They now hang on their slice's edge branch beside
  the lockup latches, which is balanced to the core registers' mean, and they are left out of the register
  tree's figures.
- ``insert_buffer`` copies the trunk's wide rule onto every net it creates, so each slice branch's delay
  chain carried it. For slices 0 and 4 the chain stands under the spine's M7 VSS strap at x 111.8 um, and
  a congestion report of the stalled route showed 279 of overflow in each gcell along both chains. The
  router then ran all its congestion iterations before it dropped the rule on one net and started again.
  ``add_delay`` now clears the rule on the chain nets, and the same route ended in 1 minute 15 with no
  overflow.

.. list-table::
   :header-rows: 1

   * - tree stage, SS, late, flat on global routes
     - first stage
     - fixed stage
   * - register tree sinks / sink region width
     - 867 / 793 um
     - 859 / 519 um
   * - trim round 0, registers (98th percentile)
     - 435.7 to 606.6 ps (600.2)
     - 365.8 to 556.1 ps (549.1)
   * - balance round 0, slice / top registers
     - 495.9 / 590.9 ps
     - 497.4 / 540.4 ps
   * - delay buffers on each slice branch
     - 4
     - 2
   * - slice clock pins
     - n/a, stopped
     - 350.8 to 352.6 ps
   * - ``clk`` registers / ``clk_ctl`` registers
     - n/a, stopped
     - 521.8 to 557.1 ps / 553.2 to 559.3 ps
   * - stage run time, four threads
     - stopped after 40 minutes
     - 18 minutes

Still open after the tree stage: the slice pins read about 351 ps against the trunk's 340 ps share, since
the top's registers are still about 20 ps later than in R20 for a reason not yet read; ``clk_ctl`` ends
17 ps after the core registers' mean; and the reset registers' scan paths miss hold by up to 13.0 ps at
FF (``slice_rst_n[6]`` to ``skid_data[29]/SI``), left to the routing stage's hold repair.

Global route
------------

The routing stage of the top stopped at first when ``read_mode`` read the shift SDC over the functional
one, since the sign-off SDC helper refuses a second input delay on a port whose first had a reference pin:

::

    Error: shift.sdc, 72 s_axil_awaddr[11] already has an input delay with a reference pin, which OpenSTA
    can't replace or unset: leave the port out of the earlier set_input_delay

At the top the repairs now switch modes by case analysis (commit ``a7edb96``), and the stage ran with the
flow of that commit on the fixed tree stage of commit ``b01423d``.

.. list-table::
   :header-rows: 1

   * - figure, SS, propagated clocks, global routes
     - R21
     - R23
   * - overflow
     - 0, first pass
     - 0, after two extra iterations
   * - setup WNS / TNS before repair
     - -131.8 / -57,069.6 ps
     - -339.6 / -71,548.9 ps
   * - setup WNS / TNS after repair
     - -60.2 / -1,008.5 ps
     - -94.4 / -1,106.7 ps
   * - worst setup paths
     - request crossbar arbiter to ``u_slice3/req_in_valid``
     - destination 3's arbiter (``last_grant[1]``) to ``u_slice3``, -94.4 ps; destination 0's to
       ``u_slice0``, -67.9 ps
   * - hold after repair, functional mode
     - +8.0 ps
     - -236.6 ps, ``scan_in[8]`` into ``u_axil.reg_write_addr[4]/SI`` (clk_ctl), which 385 hold buffers did
       not mend
   * - transitions over 150 ps after repair
     - 27 data pins, 4 clock pins
     - 2 pins

The hold figure came from a session with both corners loaded. Timed one corner a session on the same
database, the path reads -56.9 ps at FF and -90.6 ps at SS: ``scan_in[8]`` arrives at the core clock's
reference (454.2 ps at SS) and is captured by a clk_ctl register clocked at 551.2 ps, so the scan input's
reference is about 97 ps ahead of the clk_ctl registers that its first flop sits on.

Detailed routing was not started, since setup misses by 94.4 ps at the row-end slices and the scan input
hold is not mended. The top's routed and signed-off figures stay those of run R15.
