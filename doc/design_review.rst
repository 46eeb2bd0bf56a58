Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each
finding below was shown by a failing case. The table gives the fix that the
specification now carries and the test or run that covers it. Nothing was run
for the review itself; the last column names where the case is exercised now.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A norm table indexed by lag alone with 16-bit values gets C = 0 for a
       flat 10-sample template with hits 6 px apart (true value 4), so the
       residual goes negative and both amplitudes read 1.4 instead of 1.0. A
       template of two 255 samples overflows N and turns det negative. One N
       per bin makes quarter-pixel positions tie.
     - serious
     - One exact 20-bit norm per template profile in ``u_norm``. C is formed
       from the two held templates at the hits' lag.
     - Bench run review_fit (hits 6 px apart with a wide template, one wide
       hit, full-scale template, a hit at 1.5 px with a one-pixel template),
       compared with the reference model
   * - R2
     - A coarse pair whose fine steps meet gives det = num = 0, a tie that
       freezes the tracker. A 1 x 12 cluster has no row pair and a 1 x 1 map
       no hypothesis at all.
     - serious
     - Hits at least one pixel apart, det <= 0 never wins, strict compare,
       each axis starts with one-hit hypotheses, the grid includes the last
       pixel, zero-charge clusters are answered without a search.
     - Bench run small (1 x 1, 1 x 12 with hits at columns 2 and 8, 2 x 2,
       all-zero map, hits 1 px apart)
   * - R3
     - Without a packet end marker, a reset in mid-cluster makes the next row
       read as a header, which can write pixels into every template store, and
       framing never returns. An unknown type or more than 8 rows overruns a
       map slot.
     - serious
     - ``in_last``, malformed packets dropped to ``in_last`` with an error record,
       resynchronization after reset, record length in the header,
       configuration addresses past a target dropped.
     - Bench runs errors and reset_mid
   * - R4
     - Registered scan ports delay the shift enable by one or two edges per
       level, so every capture lands a shift late.
     - serious
     - Scan ports are not registered. ``scan_en`` is a buffered tree, set to 0
       by case analysis in ``func`` and timed in ``shift``.
     - Scan shift simulation through all 18 chains with a capture cycle, on
       the final netlists (``make scan-sim``)
   * - R5
     - Registers behind clock gates miss the synchronous reset, so the control
       word keeps its power-up value and gated state stays unknown in
       four-state simulation.
     - serious
     - Reset is ORed into every functional gate enable. The minimum reset
       length counts the gate's latch.
     - Bench run reset_min; four-state reset simulation of the RTL and the
       netlists (``make xcheck``, ``make xcheck-netlist``)
   * - R6
     - Clusters before configuration let SRAM contents of unknown value reach
       num, det and the compare, so record length and the merger lock go
       unknown. A reset during a template load leaves a half-written store.
     - serious
     - Configured flag, cleared by reset, set by the control-word write.
       Unconfigured clusters are answered from control state alone.
     - Bench runs unconfigured and reset_mid (reset in mid-configuration, then
       clusters, then reload); four-state simulation with clusters before
       configuration (``make xcheck``)
   * - R7
     - About 400 um of unbuffered trunk to each engine clock pin gives 90 to
       330 ps of slew against 60 ps.
     - serious
     - The row channel holds the trunk's buffers, bus repeaters and taps.
     - Top clock tree run; clock slew at every pin of the tree at every corner
       (``make clock-slew``)
   * - R8
     - Two mantissa multiplies, a compare and the select do not fit one cycle
       at SS, and quarter-pixel ranking needs about 16-bit mantissas.
     - serious
     - Look-ahead cross-products against the best three hypotheses earlier and
       against every hypothesis in flight. 16-bit mantissas.
     - Assertions in ``csu_tracker`` (16-cycle loop, one-cycle compare) in every
       bench run; placed timing of the engine at SS; run review_fit
       (consecutive improving hypotheses)
   * - R9
     - 215 mW over 0.094 mm2 fed at one point per bump 40 um apart gives about
       2.5% of drop against the top's 1.75%.
     - serious
     - Bumps modelled as 16 um pads on a 40 um grid per rail, fed along the
       M9 straps under each pad.
     - IR check of the engine and of the top in their sign-off runs, with
       the pads as sources at the top
   * - R10
     - 5 to 7 lanes give fractional cycles per hypothesis.
     - minor
     - ``LANES`` is 4 or 8.
     - First synthesis records the cell counts; the bench prints
       ``FIGURE lanes``
   * - R11
     - At 4 lanes the accumulate grows by two cycles and a 16-cycle loop
       becomes 18.
     - minor
     - At 4 lanes the other stages fit in 12 cycles.
     - Loop assertion at the ``LANES`` chosen
   * - R12
     - A 16 x 16-bit threshold table in flops for the later change exceeds 2%
       of engine cell area.
     - minor
     - The second threshold is a reserved norm-table field and the flag a
       reserved control bit.
     - ``make csu_engine-eco-area`` (fails above 2% of the frozen cell area),
       and the ECO record (``runs/eco_saturation_threshold.rst``)
   * - R13
     - With row 0 in the south row, R0 would put its clock pin on the die edge.
     - minor
     - North row R0, south row MX.
     - Floorplan check script (orientation and pin sides)
   * - R14
     - With ready registered on both sides two words arrive after ready falls,
       and a two-entry skid buffer loses one.
     - minor
     - Skid buffers of three entries, made four so that a flagged record
       streams at one word per cycle.
     - Bench run backpressure (toggled every cycle, held long, random)
   * - R15
     - The residual cut needs the profile energy, which no unit formed.
     - minor
     - The projection unit forms it per axis.
     - Model comparison of flagged and split clusters in every bench run

Second round
------------

A second reading of the plan found six more cases. All six held for the plan
as written, and the specification was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two tracks share row 2, so the row profile has one peak. With template
       (1, 2, 1) and profile (0, 10, 20, 10, 1, 0, 0, 0), one hit at row 2
       scores 600 and the pair (2, 4) scores 600.7 with amplitudes 9.9 and
       0.3. A second template never lowers a least-squares score, so almost
       any noise splits the axis and one track gets a wrong row.
     - serious
     - The one-hit score carries a configured margin M (num = d^2 + M N), so a
       pair wins only by explaining more than M. Pairs with an amplitude of 0
       or below never win. An axis whose coarse best is a one-hit fit is
       refined as one hit and both hits take its coordinate.
     - Bench run review_fit (shared row with noise)
   * - S2
     - Two clusters with hits at (1, 3) and (6, 12), and at (1, 12) and
       (6, 3), have the same row and column profiles, so every score matches
       and one of the two records is wrong.
     - serious
     - When both axes split, the engine reads the four pixels nearest the
       candidate hits and keeps the pairing with more charge, straight pairing
       on a tie.
     - Bench run review_fit (both clusters)
   * - S3
     - The unit and the builder leave reset together and the builder sends
       the template packet first. The ingress drops it as the fragment before
       the first ``in_last``, the control word then sets the configured flag, and
       every engine searches unwritten templates.
     - serious
     - A one-beat null packet, dropped without a record, which the builder
       sends first after every reset.
     - Bench runs reset_mid and reset_min (resets between and within packets)
   * - S4
     - With ``out_ready`` registered at its pin, the output register cannot tell
       whether the word on the pins was just taken, so a word is sent twice or
       lost, or the output runs at one word in two cycles, which a 17-word
       record cannot afford.
     - serious
     - ``out_ready`` steers a two-entry output buffer directly and is the one
       functional port not registered. 445 ps remain for that path.
     - Bench run backpressure; placed timing of the top
   * - S5
     - A 2-pixel grid that includes the last pixel has 9 column and 5 row
       positions, so the coarse steps need 36 and 10 pairs, and the search
       stage 170 cycles against 160.
     - serious
     - With an even length the last pixel pairs only with the grid position
       before it: 29 and 7 pairs. Hits on the last two pixels stay reachable.
     - Bench run review_fit (hits on the last two columns and rows); the
       cycles bound checked on every searched record
   * - S6
     - A template packet that ends early has already written part of every
       engine's store, while the configured flag stays set, so later clusters
       are searched with mixed templates.
     - serious
     - A configuration packet with an early or late ``in_last`` clears the
       configured flag of every engine. Its earlier writes stay.
     - Bench run errors (configuration framing errors, then clusters, then
       reload)

Change after closure
--------------------

The engine ECO for the saturation flag and the second residual threshold was
reviewed before any patch was written. The cases were worked with the
reference model, on the frozen engine's final netlist, and by static timing of
its final layout at SS with its extraction. Six cases failed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - S is taken from {axis, bin, 0}, the same 32 {axis, bin} entries that
       index T, and the cut is monotone in its threshold. Every pair (T, S)
       therefore gives the records of T = min(T, S) with S = 0, and the
       second threshold adds no dependence on size. Columns of 13 and 16
       pixels in one angle class share bin {a, 3}, so neither threshold can
       cut them apart.
     - serious
     - S of an axis of length n comes from the word {axis, bin, s}, with
       s = (n - 1) mod 4 for columns and (n - 1) mod 2 for rows, which gives
       one S per angle class and exact length. Fine one-hit reads every
       shift of the bin (q = p - 4 to p + 4), and an axis without a one-hit
       best has no result to cut, so the capture compares ``tmpl_index[1:0]``
       with s and needs no extra read or cycle. If one value per bin was
       meant, T already holds it and the second threshold should be dropped.
     - Run second_threshold (13 x 4 and 16 x 4 clusters of one angle class,
       different S in words {0, a, 3, 0} and {0, a, 3, 3})
   * - E2
     - A 3 x 5 map with rows (0, 4, 41, 4, 0), (0, 52, 255, 52, 0) and
       (0, 4, 41, 4, 0), angles 0, the bench's templates, T = 4,000 and
       M = 3,000. With the flag clear the record holds one hit at x = 8,
       y = 4. With the flag set the column profile is (0, 60, 82, 60, 0) and
       the record holds two hits, at x = 4 and x = 10 with y = 3. With
       M = 6,000 it stays one hit, but at x = 6. The specification treats a
       saturated hit centre only in the pairing.
     - serious
     - The arithmetic stays, because the requirement removes full-scale
       pixels from both profiles. The section Saturation flag must state
       that a full-scale hit centre leaves a dip that the two-hit fit can
       take for a second hit and that moves a one-hit position. The flag
       then suits stuck or noisy pixels away from hits, and stays clear
       where real hits saturate.
     - Run saturation (this map with the flag set and clear, records from
       the model)
   * - E3
     - Step 1 expects netlists of the three touched units, but the engine is
       synthesized flat. The frozen netlist is one module, and 37,885 of its
       cells have generated names. Among the 93 nets that depend only on
       ``u_result.state``, ``bin_x`` and ``bin_y``, nets equal to bits 1, 2
       and 4 of ``threshold_index`` exist, but none equals bit 0 or 3,
       which the 32-entry select merges with the state decode. A second
       28-bit read of the thresholds takes about 868 two-input selects
       (114 um2 at 0.131 um2) and breaks the 2% limit with the rest. The 58
       D pins of ``residual_x`` and ``residual_y`` are driven by cells that
       merge the load select with E - T.
     - serious
     - The ECO adds logic only at named pins and leaves the threshold read
       and ``threshold_index`` as they are. Registers
       ``second_threshold_x`` and ``second_threshold_y`` take bits 47:20 of
       the norm word as planned, without a compare (these read pins of
       ``u_norm`` have no load today). In decision step 2 for x and step 3
       for y, when S is not 0 and E - S exceeds the residual register, which
       holds E - T, the register takes E - S through a select ahead of its
       D pins. That gives E - min(T, S) exactly and adds no cycle. The mask
       goes ahead of the ``map_word`` D pins, which ``u_map`` drives
       directly, and status and length get selects at their 8 D pins. With
       one shared subtract and compare, their operand selects and the 66
       selects at D pins, the estimate is about 92 um2 (1.2%) after 30%
       repair.
     - Equivalence proof of the ECO netlist against the patched RTL, every
       frozen case and both new runs on the ECO netlist, ECO record with
       cell area before and after
   * - E4
     - The timing table takes ``u_norm`` read data (+585.2 ps) as the start
       of the compare and says that T settles early. On the frozen layout
       the read data arrives at 505 ps, but T leaves the 32-entry select at
       625 ps from the bin flops and 655 ps from ``u_result.state[1]``, at
       (14.6, 77.2) um, about 124 um from the read pins of ``u_norm`` at
       x = 111.2 um. T' registers at that pin edge sit about 80 um from
       ``residual_x`` and ``residual_y``. Because the frozen E - T logic
       stays in an ECO, the path into ``residual_y`` gains a select instead
       of getting shorter.
     - minor
     - The table is redone for the paths that E3 leaves: ``u_norm`` read
       data to the S registers, and the S, energy and residual registers
       through subtract, compare and select to the residual D pins. The
       +76.3 ps path into ``residual_y`` also passes the new select and is
       timed again.
     - ECO timing of both modes at SS, TT and FF with reports to the S and
       residual registers, flat timing of the top
   * - E5
     - For one pixel below 255 among full-scale pixels the plan expects one
       hit at that pixel. An 8 x 16 map of 255 with 200 at row 3, column 7
       (angles 0, the bench's templates, T = 4,000, M = 3,000, flag set)
       gives a column one-hit at x = 28 with a residual of 7,992, so the
       record is flagged. A 3 x 3 map with 200 in the centre gives the
       expected hit at (4, 4).
     - minor
     - The case uses the 3 x 3 map, and the expected records of both new
       runs come from the model rather than from the plan's table.
     - Run saturation
   * - E6
     - ``map_full`` is registered for all eight bytes of a word, so
       ``full_seen`` must apply the column range. A 2 x 3 map that is 0
       inside cols, with 255 in column 3 of both rows, must give zero charge
       with the flag set, and a ``full_seen`` without the range gives
       flagged. No planned case has 255 beyond cols with the flag set, since
       the random run writes such bytes with the flag clear.
     - minor
     - The saturation run adds this map, and the same map with one pixel of
       255 inside cols, which gives flagged.
     - Run saturation

The fixes of E1 to E6 are in the specification, section Change after
closure, in the interface note and in the ECO note.
