Engine ECO: saturation flag and second threshold
================================================

The change after closure adds a saturation flag (bit 16 of the control word)
and a second residual threshold per axis, angle class and length (bits 47:20
of the norm words). The specification gives the behaviour in its section Change after
closure, and the interface note gives the fields. This note plans how the
change reaches the routed engine.

We keep the frozen RTL and scripts as they are, so make still rebuilds the
frozen database. The RTL change is a patch that make applies to a copy, and
the ECO is a script on the frozen routed engine. All eight instances share
one master, so the ECO is made once and the top is then timed again with the
new engine views.

The second cut costs no cycle. Passing the cut with T and with S is the same
as passing it with T' = min(T, S). The residual register already holds E - T
after the first decision steps, so the engine replaces it with E - S in a
free decision step when that is larger, and runs the existing cut once per
axis. A second product per axis on the shared multiplier would also fit the
schedule, but only by moving the capture from step 11 to step 12. Every searched record would then carry a
cycles field one higher, and frozen configurations would no longer give the
same records. It would also need two more residual registers.

The engine is synthesized flat, so the frozen netlist is one module and most
of its cells have generated names. The 32-entry threshold select is merged
with the state decode there, and no net carries bits 0 and 3 of
``threshold_index``. We therefore leave the threshold read and
``threshold_index`` as they are, and add logic only at pins that the frozen
netlist names: register pins, macro pins and the engine's ports.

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
       ``held_full_seen``. The threshold read and ``threshold_index`` are
       unchanged. ``second_threshold_x`` and ``second_threshold_y`` take S,
       and the residual registers take E - S in decision steps 2 and 3 where
       that is larger. A job that is not searched gets status flagged and
       length 2 * rows + 1 when ``held_full_seen`` is set.
   * - ``csu_engine``
     - Connections for the signals above. No port changes.
   * - Reference model
     - Norm words keep bits 47:20, the control word keeps bit 16, the
       profiles take the mask, each axis takes S from {axis, bin, s} and the
       cut takes T'.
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
   * - ``second_threshold_x``, ``second_threshold_y``
     - ``csu_result``
     - 2 x 28
     - ``clk``
     - none
     - data cycle of a read of that axis with shift s

That is 69 flops, all scan flops. No clock gate is added. The registers
without reset are loaded in every search before a use that reaches a record,
and the four-state reset simulation must show that they never reach a
control output. Note that ``second_threshold`` of an axis without a one-hit
best can hold a stale or unknown value at its decision step. That axis has
no result, so its cluster is flagged from the valid bits alone.

Second threshold path
---------------------

We count decision steps from the cycle that starts the decision (step 0),
with the capture at step 11.

1. At every template read, ``norm_pending`` takes ``tmpl_read`` ANDed with a
   match of ``tmpl_index[1:0]`` and s of the axis in ``tmpl_index[6]``, and
   ``norm_pending_axis`` takes ``tmpl_index[6]``. s is
   (``held_len_x`` - 1) mod 4 for x and (``held_len_y`` - 1) mod 2 for y.
2. In the next cycle ``u_norm`` drives the word, and when ``norm_pending``
   is set the ``second_threshold`` register of that axis takes
   ``norm_data[47:20]`` (these read pins of ``u_norm`` have no load in the
   frozen netlist). The fine one-hit step reads all four shifts of the
   bin, positions outside the axis included, so every axis with a one-hit
   best loads S at least once. Other reads of the same word load the same
   value.
3. ``residual_x`` takes E_x - T at step 0 and ``residual_y`` takes E_y - T at
   step 1, through the frozen threshold read.
4. At step 2 one shared subtractor forms E_x - ``second_threshold_x`` and
   compares it with ``residual_x``. When S is not 0 and the difference is
   greater (signed, strict), a select ahead of the D pins of ``residual_x``
   loads it. Step 3 does the same for y with the same subtractor.
5. Steps 5 to 11 are unchanged: M is added for one hit, the cut products are
   formed and compared, and the decision is captured.

The status of a job that is not searched is changed by selects at the 8 D
pins of ``status`` and ``length``. When ``held_full_seen`` is set on a
configured, well-formed job without a search, they take flagged and
2 * rows + 1. The mask for the profiles sits ahead of the D pins of
``map_word``, which ``u_map`` drives directly.

Area
----

The limit is 2% of the frozen engine's cell area of 7,534.77 um2, which is
150.7 um2. The estimate counts ASAP7 LVT cells (SDFHx1 at 0.3645 um2, a
two-input select and a majority cell at 0.131 um2, a full adder at
0.204 um2, NAND2 and NOR2 at 0.058 um2) and allows 30% for timing and hold
repair. The scan flops have only an inverted output, so the subtract and
compare need no extra inverters.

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
   * - Shift match and pending read
     - 0.6
   * - Operand selects of E, S and the residual register by axis (84 selects)
     - 11.0
   * - Shared subtract E - S (29 full adders)
     - 5.9
   * - Compare with the residual register (29 majority cells)
     - 3.8
   * - Zero detect of S, step and status conditions
     - 1.1
   * - Selects at the D pins of ``residual_x``, ``residual_y``, ``status``
       and ``length`` (66)
     - 8.6
   * - Logic added
     - 70.7
   * - Repair allowance, 30%
     - 21.2
   * - Estimate
     - 91.9 (1.2%)
   * - Limit
     - 150.7 (2%)

These are estimates. The synthesized patch gives the first real figure, and
the ECO record gives the final one. The change adds about 400 cells before
repair to the 48,956 of the frozen engine, well under its cell limit.

Timing
------

The new logic sits on three groups of paths: the ``u_map`` read data into
``map_word``, the ``u_norm`` read data into the S registers, and the S,
energy and residual registers through the subtract, compare and select into
the residual D pins. The frozen paths into the residual, ``status`` and
``length`` D pins also pass the new selects.

The residual registers sit at about (68, 86) um, 75 um from the west pin
edge of ``u_norm`` (x = 111.2 um) and 60 um from the energy registers
(x = 8 um). We place the S registers beside the residual registers, because
the read data of ``u_norm`` has far more slack than the subtract path.

We read these figures on the frozen engine's final layout, at SS, with the
extraction that its final stage writes. The layout checks' extraction is
older than that database and misses 440 of its nets, so it was not used.
Figures through the SRAMs rest on their typical-only views under a 10%
derate, and every figure after the change is worked out from the frozen
cells' delays. Both are estimates. TT and FF were not timed for this plan.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Worst start
     - Slack today
     - After the change
   * - ``u_projection.map_word``
     - ``u_map`` read data (484 ps)
     - +614.7 ps
     - About +510 ps with the detect and mask, three gate levels
   * - ``second_threshold_x``, ``second_threshold_y`` (new)
     - ``u_norm`` read data (504 ps)
     - +585.0 ps at ``u_tracker`` ``beat1_norm``
     - About +460 ps with 75 um of wire and the load select
   * - ``u_result.residual_x`` and ``residual_y``, new path
     - ``u_projection.held_energy_x`` and ``held_energy_y``
     - +332.9 ps through E - T, whose result is ready at 673 ps
     - About +140 ps. E - S is ready at about 675 ps, the compare takes
       about 200 ps like the frozen carry chain, and the fan-out to 58
       selects and the select about 100 ps
   * - ``u_result.residual_x``, frozen path
     - ``u_result.state[1]``
     - +87.1 ps
     - About +57 ps with the new select (about 30 ps)
   * - ``u_result.residual_y``, frozen path
     - ``u_result.state[1]``
     - +93.1 ps
     - About +63 ps with the new select
   * - ``u_result.residual_x``, margin add
     - ``u_result.residual_x``
     - +108.4 ps
     - About +78 ps with the new select
   * - ``u_result.status``, ``length``
     - ``u_result.state[0]``
     - +375.5 ps
     - About +335 ps with the select
   * - ``u_projection.first_half_sum``
     - ``u_projection.cols_m1``
     - +71.6 ps
     - Unchanged
   * - ``u_result.pass_x``
     - ``u_result.step[1]``
     - +59.4 ps
     - Unchanged

The frozen path into the residual D pins passes the output of the 32-entry
threshold select at 655 ps from ``u_result.state[1]``. It stays, because the
ECO keeps E - T, so that path gains a select instead of getting shorter. The
engine's worst path stays in the tracker (+24.2 ps at
``u_tracker.look1_left``), which the change does not touch. No new path
needs an exception.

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
   with the frozen settings, for the area figure and the equivalence
   reference. The flat netlist has no unit netlists to copy, so the ECO
   script adds its cells at the named pins of Second threshold path.
2. Open the frozen routed engine, and take out the fill and decap cells in
   the rows around the residual registers and beside the pin edge of
   ``u_map``.
3. Add the new cells and nets, reconnect the changed pins, swap the new
   flops to their scan twins and splice them into the chains.
4. Place the new cells with every existing cell fixed, then legalize.
5. Join the new clock pins to their trees, and route the touched nets
   incrementally (global, then detailed).
6. Fill again, extract, time both modes at SS, TT and FF, and repair only
   on new and touched cells.
7. Write the engine views and GDS, time the top flat with all eight
   instances, and prove the ECO netlist equal to the patched RTL. The timing
   reports include the paths to the S and residual registers in both modes
   at SS, TT and FF.

The ECO database is signed off at the engine, at the top and flat, with the
frozen limits.

Test plan
---------

The saturation cases form a new bench run ``saturation`` and the threshold
cases a run ``second_threshold``. Both runs are tried once on the frozen RTL,
where each must fail, and then pass on the patched RTL. The expected records
of both runs come from the reference model. The table says what those
records must show.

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
   * - 3 x 5 map with rows (0, 4, 41, 4, 0), (0, 52, 255, 52, 0) and
       (0, 4, 41, 4, 0), angles 0, the bench's templates, T = 4,000, with
       the flag clear and set, at M = 3,000 and M = 6,000
     - Flag clear, one hit at x = 8, y = 4. Flag set, two hits at x = 4 and
       x = 10 (y = 3) at M = 3,000, and one hit at x = 6 at M = 6,000
   * - All pixels at 255, and all pixels 0 or 255, flag set
     - Status flagged, map as received, cycles 0, no split bits. With the
       flag clear the same clusters are searched.
   * - All pixels 0, flag set
     - Status zero charge
   * - 3 x 3 map of 255 with 200 in the centre, flag set
     - One hit at the centre pixel, x = 4 and y = 4
   * - 2 x 3 map, 0 inside cols and 255 in column 3 of both rows, flag set,
       then the same map with one pixel of 255 inside cols
     - Status zero charge, then status flagged
   * - Flag changed between clusters by a control word alone, and back
     - Each cluster follows the control word before it
   * - Reset in mid-traffic with the flag set, then a reload with bit 16
       clear
     - Clusters after the reload are projected with every pixel
   * - Clusters of 13 and 16 columns (4 rows) in one angle class a, with
       different S in the words {0, a, 3, 0} and {0, a, 3, 3}
     - Each cluster is cut by the S of its own length
   * - Clusters of 3 and 4 rows in one angle class b, with different S in
       the words {1, b, 1, 0} and {1, b, 1, 1}
     - Each cluster is cut by the S of its own length
   * - A bin where S lies below the residual and T above it
     - Flagged, although T alone passes
   * - A bin where T lies below the residual and S above it
     - Flagged, because S never relaxes T
   * - S equal to T
     - The records of S = 0
   * - S = 0, S = 1 and S = 2^28 - 1
     - Off, tightest, and never below T
   * - Different S on the column and row bins, and S written only in words
       whose shift does not match the cluster's length (row words of
       shifts 2 and 3 included)
     - Each axis uses its own word. The other fields are ignored.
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
unchanged. The 3 x 5 figures above are the model's when the plan was
reviewed, and the run compares with the model's records, not with this
table. The patched RTL and the ECO netlist also get the four-state reset
simulation, the scan shift simulation through the longer chains, the
mutation run on the new logic, and the equivalence proof. The ECO netlist
runs every frozen case and both new runs, and the ECO record gives the cell
area before and after.

Status
------

The change is built and signed off at the engine. The patch, the model
change and the new cases are in ``eco/``; the ECO stage, its area check and
its make rules are in ``flow/csu_engine/eco.tcl``, ``scripts/`` and
``eco/eco.mk``. The ECO run record (ECO: saturation flag and second residual
threshold, in ``runs/``) gives the figures of each run and what failed on
the way. Two steps differ from the list above:

- Step 4: the legalizer alone moved 391 existing cells by up to 18.8 um and
  cost 170 ps of setup, so the new cells are spread by the global placer
  with every existing cell locked, and then legalized.
- Step 5: each new register joins the leaf net of a register behind the
  same clock gate, at most six new registers to a leaf; the first build put
  34 on one leaf and failed the clock slew limit.

The area and timing figures in the sections above are the estimates made
before the patch was written; the measured ones are in the ECO run record
and in the release note (Balaton-CSU release 1.0, section Targets and results).
