Engine at four lanes: synthesis and placement
=============================================

With ``LANES`` at 4 the engine was rebuilt from synthesis through placement
at the SS corner, with the scan flops swapped in after the floorplan, both
chains stitched after the first placement, the three clock gates of the RTL,
5% OCV derates and 28 ps of setup uncertainty. Clocks are ideal at this
stage.

Synthesis and floorplan
-----------------------

.. code-block:: text

   Note: [FLOW-040] 45881 cells, 7758 of them registers, area 9009.8
   outline: cells 7167.4 um2 with scan, macros 2467.9 um2, core 126.792 x 120.420 um, utilization 55.99%
   swap_scan_flops: 7758 flops take their scan twins
   stitch_scan_chains: chain 0 holds 3879 flops

The core is 126.792 x 120.420 um, against 128.3 x 122.0 um at 8 lanes,
because four lanes save only about 1,700 cells. The die is 128.952 x
122.58 um with four rows of margin on each side.

Placed timing
-------------

Timing-driven placement left 331 endpoints failing before repair, the worst
in the correlator's product registers. Repair met every endpoint by sizing,
Vt swap and 413 buffers, with 1.0% more area:

.. code-block:: text

   0     | ... | -156.147 |   -11803.9 |    331 | u_tracker.u_correlator.product\[2\]\[19\]$_DFF_P_/D
   final | ... |   29.656 |        0.0 |      0 | u_tracker.u_solver.stage1_shared_low\[31\]$_DFF_P_/D
   u_tracker.u_solver.stage1_shared_low[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.97  861.66   24.31 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 lanes (earlier build)
     - 4 lanes
   * - Synthesized cells
     - 47,542
     - 45,881
   * - Placed WNS before repair (SS)
     - -347.6 ps
     - -156.1 ps
   * - Placed WNS after repair (SS)
     - +13.6 ps
     - +24.3 ps
   * - Placed TNS after repair
     - 0
     - 0

The worst paths after repair all lie in the solver's cross-term and
determinant stages (``stage1_shared``, ``stage1_det``, ``stage3_partial1``).
The path from ``u_result.state[1]`` to ``u_result.residual_x`` and
``residual_y``, which failed by 348 ps before repair at 8 lanes, is no longer
among the worst, so no RTL change is needed for placement.

Placement gives the same DEF on 4 and on 8 threads. An earlier run, before
the map buffer was moved one grid step down into the core, reached -168.9 ps
before repair (at ``u_result.pass_x``) and +12.5 ps after.
