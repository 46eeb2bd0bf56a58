Engine ECO: saturation flag and second threshold
================================================

The change after closure adds a saturation flag (bit 16 of the control word)
and a second residual threshold per axis and bin (bits 47:20 of the norm
words). The specification gives the behaviour in its section Change after
closure, and the interface note gives the fields. This note plans how the
change reaches the routed engine.

We keep the frozen RTL and scripts as they are, so make still rebuilds the
frozen database. The RTL change is a patch that make applies to a copy, and
the ECO is a script on the frozen routed engine. All eight instances share
one master, so the ECO is made once and the top is then timed again with the
new engine views.

The second cut costs no cycle. Passing the cut with T and with S is the same
as passing it with T' = min(T, S), so the engine forms T' ahead of the
decision and runs the existing cut once per axis. A second product per axis
on the shared multiplier would also fit the schedule, but only by moving the
capture from step 11 to step 12. Every searched record would then carry a
cycles field one higher, and frozen configurations would no longer give the
same records. It would also need two more residual registers.

Units and signals
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``csu_engine_regs``
     - Register ``saturation``, written from data bit 16 with the margin and
       cleared by reset through the same write path. New output
       ``saturation``.
   * - ``csu_projection``
     - New input ``saturation``. The read data of ``u_map`` is masked on its
       way into ``map_word`` (a byte of 255 becomes 0 while the flag is set),
       and the eight full-scale bits are registered beside it as
       ``map_full``. ``full_seen`` collects them inside rows and cols and goes
       to the held set as ``held_full_seen``. Only the profile sums read
       ``map_word``. The read-back and the pairing take the data of ``u_map``
       directly, so they keep the raw map.
   * - ``csu_result``
     - New inputs ``norm_read`` and ``norm_index`` (the template read strobe
       and address), ``second_threshold`` (bits 47:20 of ``norm_data``) and
       ``held_full_seen``. ``threshold_index`` follows the pending norm read
       instead of the state. The residual is formed from
       ``cut_threshold_x`` and ``cut_threshold_y``. A job that is not
       searched gets status flagged when ``held_full_seen`` is set.
   * - ``csu_engine``
     - Connections for the signals above. No port changes.
   * - Reference model
     - Norm words keep bits 47:20, the control word keeps bit 16, the
       profiles take the mask and the cut takes T'.
   * - Case generator
     - Writes both fields, and the new cases below.

Registers added
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Bits
     - Clock
     - Reset
     - Loaded
   * - ``saturation``
     - ``csu_engine_regs``
     - 1
     - register gate
     - 0
     - control-word write
   * - ``map_full``
     - ``csu_projection``
     - 8
     - projection gate
     - none
     - every map word, with ``map_word``
   * - ``full_seen``
     - ``csu_projection``
     - 1
     - projection gate
     - cleared while idle
     - a full-scale pixel inside rows and cols
   * - ``held_full_seen``
     - ``csu_projection``
     - 1
     - projection gate
     - none
     - hand-over to the held set
   * - ``norm_pending``, ``norm_pending_axis``
     - ``csu_result``
     - 2
     - ``clk``
     - none, follows ``tmpl_read``
     - every cycle
   * - ``cut_threshold_x``, ``cut_threshold_y``
     - ``csu_result``
     - 2 x 28
     - ``clk``
     - none
     - data cycle of a shift-0 norm read of that axis

That is 69 flops, all scan flops. No clock gate is added. The registers
without reset are loaded before any use in every search, and the four-state
reset simulation must show that they never reach a control output.

Second threshold path
---------------------

1. The tracker reads {axis, bin, 0} for the first coarse one-hit hypothesis
   of each axis, with ``tmpl_read`` high and ``tmpl_index`` holding the
   address.
2. At that edge ``norm_pending`` takes ``tmpl_read`` and
   ``tmpl_index[1:0] == 0``, and ``norm_pending_axis`` takes
   ``tmpl_index[6]``.
3. In the next cycle ``u_norm`` drives the word. ``threshold_index`` is
   {``norm_pending_axis``, ``bin_x`` or ``bin_y``}, so ``csu_engine_regs``
   returns T of the same axis and bin. The compare forms T' from T and
   ``norm_data[47:20]``, and ``cut_threshold`` of that axis takes it.
4. Later shift-0 reads of the axis load the same value. The next search
   starts only after the capture, so both registers hold through the
   decision.
5. At the decision ``residual_x`` takes E_x - ``cut_threshold_x`` at the
   start and ``residual_y`` takes E_y - ``cut_threshold_y`` at step 1. Steps
   5 to 11 are unchanged.

Area
----

The limit is 2% of the frozen engine's cell area of 7,534.77 um2, which is
150.7 um2. The estimate counts ASAP7 LVT cells (SDFHx1 at 0.3645 um2, a
two-input select at 0.131 um2, NAND2 and NOR2 at 0.058 um2) and allows 30%
for timing and hold repair.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - 69 scan flops
     - 25.2
   * - Load enables of the new registers (59 selects)
     - 7.7
   * - Full-scale detect and byte mask ahead of ``map_word``
     - 5.8
   * - ``full_seen`` inside rows and cols
     - 1.0
   * - T' from S and T (zero detect, 28-bit compare, 28-bit select)
     - 9.4
   * - Residual select between the two cut thresholds
     - 3.7
   * - Status, ``threshold_index`` and pending read
     - 0.6
   * - Logic added
     - 53.4
   * - Repair allowance, 30%
     - 16.0
   * - Estimate
     - 69.4 (0.92%)
   * - Limit
     - 150.7 (2%)

These are estimates. The synthesized patch gives the first real figure, and
the ECO record gives the final one. The change adds about 350 cells before
repair to the 48,956 of the frozen engine, well under its cell limit.

Timing
------

The compare that forms T' sits between the read data pins of ``u_norm`` and
the two ``cut_threshold`` registers. We place those registers at the west
pin edge of ``u_norm``, beside the tracker's norm registers, so the new wires
stay short in the densest region. The T input arrives from the threshold
table's read select, whose index comes from flops and settles early in the
cycle. The full-scale mask sits between ``u_map`` and ``map_word``, where
the path has ample slack, and not in the pixel select behind ``map_word``,
whose profile adders hold the tightest paths of the projection.

We read these figures on the frozen engine's final layout, at SS with its
extraction. Figures through the SRAMs rest on their typical-only views under
a 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Worst start
     - Slack today
     - After the change
   * - ``u_projection.map_word``
     - ``u_map`` read data
     - +612.6 ps
     - Takes the detect and mask, about three gate levels
   * - ``u_projection.first_half_sum``
     - ``u_projection.cols_m1``
     - +51.2 ps
     - Unchanged
   * - ``u_projection.row_sum``
     - ``u_projection.cols_m1``
     - +91.9 ps
     - Unchanged
   * - ``u_tracker`` norm register (``beat1_norm``)
     - ``u_norm`` read data
     - +585.2 ps
     - The new ``cut_threshold`` registers take the same data through the
       compare and select, about 250 ps of logic
   * - ``u_result.residual_y``
     - ``u_result.state[1]``
     - +76.3 ps
     - Shorter, because the threshold side becomes a select of two
       registers in place of the 32-entry read
   * - ``u_result.residual_x``
     - ``u_regs.margin``
     - +70.4 ps
     - Unchanged
   * - ``u_result.pass_x``
     - ``u_result.step``
     - +56.6 ps
     - Unchanged

The engine's worst path stays in the solver (+21.6 ps at the final stage),
which the change does not touch. No new path needs an exception.

What is kept
------------

- The outline of 128.952 x 122.580 um.
- Every pin, with its layer and position. No port is added.
- The four macros, their positions, orientations and halos.
- The power grid.
- The clock tree and its three gates. The new flops join the nearest leaf of
  their own gated or ungated tree.
- The scan ports. Each new flop is spliced into the chain beside its
  nearest placed neighbour, so the two engine chains grow by 69 flops
  between them.
- The routing of every net that the change does not touch.

ECO steps
---------

1. Apply the patch to a copy of the RTL and synthesize the patched engine
   with the frozen settings. The netlists of the three touched units give
   the cells and connections to add.
2. Open the frozen routed engine, and take out the fill and decap cells in
   the rows beside the pin edges of ``u_norm`` and ``u_map``.
3. Add the new cells and nets, reconnect the changed pins, swap the new
   flops to their scan twins and splice them into the chains.
4. Place the new cells with every existing cell fixed, then legalize.
5. Join the new clock pins to their trees, and route the touched nets
   incrementally (global, then detailed).
6. Fill again, extract, time both modes at SS, TT and FF, and repair only
   on new and touched cells.
7. Write the engine views and GDS, time the top flat with all eight
   instances, and prove the ECO netlist equal to the patched RTL.

The ECO database is signed off at the engine, at the top and flat, with the
frozen limits.

Test plan
---------

The saturation cases form a new bench run ``saturation`` and the threshold
cases a run ``second_threshold``. Both runs are tried once on the frozen RTL,
where each must fail, and then pass on the patched RTL against the reference
model.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - Saturated pixels in several rows and columns, flag set, then the same
       clusters with the flag clear
     - Profiles and energies without the 255 pixels while the flag is set.
       Flagged records keep 255 in their maps.
   * - Both axes split, with a hit centre at 255 where masked charge would
       pick the other diagonal
     - Pairing by raw charge
   * - All pixels at 255, and all pixels 0 or 255, flag set
     - Status flagged, map as received, cycles 0, no split bits. With the
       flag clear the same clusters are searched.
   * - All pixels 0, flag set
     - Status zero charge
   * - One pixel below 255 among full-scale pixels
     - One hit at that pixel on both axes
   * - Flag changed between clusters by a control word alone, and back
     - Each cluster follows the control word before it
   * - Reset in mid-traffic with the flag set, then a reload with bit 16
       clear
     - Clusters after the reload are projected with every pixel
   * - A bin where S lies below the residual and T above it
     - Flagged, although T alone passes
   * - A bin where T lies below the residual and S above it
     - Flagged, because S never relaxes T
   * - S = 0, S = 1 and S = 2^28 - 1
     - Off, tightest, and never below T
   * - Different S on the column and row bins, and S written only in the
       words of shifts 1 to 3
     - Each axis uses its own bin. The shift 1 to 3 fields are ignored.
   * - S rewritten between clusters, and a reset followed by a reload that
       leaves out the norm table
     - The new S applies from the next cluster. After the reset, clusters
       are unconfigured until the control word, and the old S then stays in
       force, as N does.
   * - Every frozen case (workload, review_fit, small, errors, unconfigured,
       config, reset_mid, reset_min, backpressure, random) with bit 16 and
       every S written as 0
     - The same records as the frozen RTL. The workload gives the same
       ``FIGURE engine_cycles`` and ``FIGURE cluster_interval``.

The existing cases already write bit 16 and bits 47:20 as 0, so they run
unchanged. The patched RTL and the ECO netlist also get the four-state reset
simulation, the scan shift simulation through the longer chains, the
mutation run on the new logic, and the equivalence proof.

Not yet done
------------

Nothing of the ECO is built yet. The patch, the model change, the new cases
and the ECO script are still to be written, and the area and timing figures
above are estimates, except the slack of the frozen layout.
