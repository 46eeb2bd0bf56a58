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

Release 1.1: compact outline
----------------------------

The plan for the compact outline (Outline and RTL freeze, section Release
1.1: compact outline) was reviewed before any compact layout was judged. The
first five cases were worked on the plan's figures and release 1.0's
sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's goal binds first. A 65% engine (14,221 um2) meets its own
       goal of 14,226 um2, but the top built from it with release 1.0's
       channels and fences is about 137,600 um2. An engine core of 2,191
       sites x 424 rows (die 120.474 x 116.64 um, 14,052 um2) gives a top of
       554.58 x 245.16 um (135,961 um2), under 0.1% inside the goal of
       136,000 um2.
     - serious
     - The headroom comes from the top: vertical channels of 7.992 um
       instead of 9.96 um and column fences at 60% instead of 56%. The
       engine keeps a core of 2,212 x 424 sites and rows (14,184.4 um2), and
       the top is 550.8 x 245.16 um (135,034.1 um2, 0.71% inside).
     - Outline note, section Release 1.1; the outline goals of the whole
       runs of csu_engine_compact and balaton_csu_compact
   * - C2
     - On release 1.0's engine grid the drops scale to about 0.55% (VSS) and
       0.52% (VDD) at the new density, against 0.5%. The worst cell is the
       SRAM clock buffer beside ``u_tmpl_a``, at the end of a row cut by the
       SRAM and fed from one side only, 3.5 um from the nearest strap
       (0.49% at 56%). It sits in the congested correlator band.
     - serious
     - An M5 strap pair runs over every row end beside an SRAM that the grid
       leaves more than 1 um from a strap of either rail, where the SRAM
       clock buffers stand (see C6). The regular straps keep release 1.0's
       pitch, so no grid track in the band is taken away to relieve routing.
     - The ir group of csu_engine_compact's whole run (the run at placement
       could not read IR, see C7), read with the route stage's congestion
       report
   * - C3
     - A clean checkout with no locked files beside it reports the lock
       check as not applicable, so a release run there would not see a
       changed testbench.
     - serious
     - The 1.1 release run is made from a clean checkout with the locked
       files beside it.
     - The lock check, which must pass in both compact levels' release
       runs
   * - C4
     - An outline derived from a fixed utilization moves over its goal when
       the cell area grows by 0.1%.
     - minor
     - Both outlines are fixed in sites, rows and microns after the patched
       copy was synthesized, and utilization follows from them.
     - Outline note, section Release 1.1; ``flow/csu_engine/compact.tcl``
       and ``flow/balaton_csu/compact.tcl``
   * - C5
     - A rotated SRAM would put its M4 signal pins across the preferred
       direction and its M4 supply pins parallel to the M5 straps.
     - minor
     - The SRAMs keep release 1.0's orientations (``u_tmpl_a`` MY, the
       others R0); only R0, MY, MX and R180 are used.
     - Macro check (orientation and pin side) on the compact engine

A second set of cases was worked through the plan by reading the
requirements, the specification's floorplan sections and the plan, with
static analyses of release 1.0's sign-off runs and of the compact engine's
clock-stage database. IR figures of these analyses take each cell's power
as the mean of its master in release 1.0's sign-off run, so they are
estimates (the same analysis reads release 1.0's worst cell at 3.53 mV where
sign-off read 3.40 mV).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C6
     - The compact outline puts the east edge of ``u_map`` at 60.804 um,
       over a regular M5 strap centred at 60.78 um, which lies in the
       macro's 1 um row halo and reaches no row. The row ends east of
       ``u_map`` (from 61.83 um, y 73.5 to 115.5 um) are fed from straps
       4.35 and 4.54 um away, the geometry of release 1.0's hotspot beside
       copy A. The compact tree put four clock buffers there, two of them
       BUFx8 leaves. The estimate gives 0.45% (VDD) and 0.44% (VSS) at mean
       powers, and 0.61% and 0.59% with those leaves at the largest BUFx8
       clock-buffer power of release 1.0, against 0.5%.
     - serious
     - The grid treats every row end beside an SRAM as the SRAM clock
       buffers' ends: where no strap of either rail that reaches the rows
       lies within 1 um of it, a pair runs over it, the full core height.
       The compact grid gets pairs east of ``u_tmpl_a``, west of
       ``u_tmpl_b`` and ``u_norm``, and on both sides of ``u_map``.
     - The ir group of csu_engine_compact's whole run; the grid stage's log
       gives each row end's distance to the grid
   * - C7
     - The early IR read that the plan names cannot run. The ir check on the
       placed engine (``-D stage=place``) stopped after 925 s on
       "extraction found no routed net". The placed layout also holds none
       of the 431 tree buffers or the 4 SRAM clock buffers, where the drop
       peaks.
     - serious
     - The engine's IR is read on the routed layout, together with the route
       stage's congestion report, and the grid stage reports the distance
       from every row end beside an SRAM to the grid (C6).
     - The ir group of csu_engine_compact's whole run
   * - C8
     - At the compact density the global route of the clock-stage database
       ends with 10 gcell edges over the adjusted capacity (release 1.0: 4).
       The correlator band holds (M4 at 57% of its derated tracks against
       53% in 1.0, 1 of the 10 edges). The other 9 lie along the south edge
       and south-west corner of ``u_map`` (M4 at 67% against 59%), where
       none of the plan's routing levers acts.
     - minor
     - Congestion is read at ``u_map`` as well as in the correlator. The
       route stage leaves 8 gcell edges over the adjusted capacity, all with
       free tracks, and the detailed route ends with no violation, so no
       blockage was added at ``u_map``.
     - ``make csu_engine_compact-route`` (congestion report and detailed
       route violations); the routing group of csu_engine_compact's whole
       run
   * - C9
     - The utilization check holds every level to 56% within one point. On
       the compact engine's floorplan it reads 64.77% and fails, and the
       compact fences (59.70% and 59.95%) would fail too. No make target ran
       the floorplan and scan checks on the compact levels.
     - minor
     - The check takes the outline's figure from the make target
       (``CHECK_UTILIZATION``: 64.8% for the compact engine, 60% for the
       compact fences), and ``make csu_engine_compact-checks`` and
       ``balaton_csu_compact-checks`` run every floorplan and scan check on
       the compact layouts.
     - The two check targets; the utilization check was seen to fail on the
       compact floorplan with the 56% default

The cases worked that passed: the strap pairs over the SRAM clock buffers
(the estimate at copy A's buffer falls from 3.74 to 0.67 mV), the top's IR
with 84 and 78 bumps on the smaller die (about 1.5% and 1.6% scaled from
release 1.0), the 7.992 um vertical channels (release 1.0's routed cuts
carry 37 to 79 wires against 166 M5 and 124 M7 tracks), the bus repeater
spans at the 129.6 um pitch, the trunk's equal arms, the west fence's fill
after repair (about 74.5%), hold at FF in both modes at the clock stage
(+14.8 and +15.0 ps on estimated wires), and the pin sides and chains of
the compact databases.

Release 1.2: low-power derivative
---------------------------------

The low-power plan (specification, section Low-power clocking) was reviewed
before the first low-power layout was judged. The first four cases were
worked on the plan's figures, the engine's clock script and release 1.1's
sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A wrapper gate cannot drive an SRAM clock pin. Only ICGx1 is allowed,
       and the macro pin is 25 fF: about 290 ps of slew at SS and 187 ps at
       TT, and about 144 ps of delay at SS against 45 ps for release 1.1's
       pin buffer. Every read path would lose about 100 ps at SS (engine
       setup +41.9 ps), and a late SRAM clock raises the hold cost on the
       SRAM inputs, as in release 1.0 (1,207 hold buffers against 902).
     - serious
     - Each gate drives one clock buffer (BUFx8) at the SRAM's pin edge and
       is fed from the tree one level above release 1.1's SRAM feed, so
       that gate and buffer take the places of a tree buffer and a leaf.
       The views stage records each SRAM pin's latency against the
       registers' mean at every corner.
     - SRAM pin latencies in the engine's views stage; clock slew at every
       tree pin at SS, TT and FF; the engine's whole run (setup at SS, hold
       at FF)
   * - P2
     - The engine's clock script disconnects every SRAM clock pin before the
       tree and hangs it on an ungated leaf afterwards. On the low-power
       netlist it would leave each wrapper gate without a load and clock the
       SRAMs on every cycle again.
     - serious
     - The script finds each SRAM's gate from the SRAM's clock pin, stops
       with an error where it is not a gate of the SRAM's own wrapper, and
       buffers the gated net. ``scripts/check_clock_gates.tcl`` fails a
       layout where an SRAM clock pin is not driven through its own
       wrapper's gate.
     - The check, seen to fail on release 1.1's routed engine (four SRAMs
       on the ``clk`` port) and passing on the low-power engine; equivalence
       of the routed engine with the low-power RTL
   * - P3
     - An inferred gate on a small bank misses the slew limit: ten flops and
       about 8 fF give about 96 ps at SS and 62 ps at TT, and the tree
       builder may leave a net of ten sinks or fewer without a tree.
     - serious
     - Inference takes banks of 32 bits and more (a bank that synthesis
       splits keeps at least 19 flops behind a gate). A gate whose net the
       tree builder leaves bare gets a BUFx4f (none was needed). The slew
       check lists every gate output, and fails where one lies outside the
       traced tree.
     - Clock slew at every tree pin at SS, TT and FF (``make
       clock-slew-lp``); the clock stage's log
   * - P4
     - The budget's arithmetic. The SRAM saving is 2.853 mW per macro clock
       times the share of cycles with the enable low (about 7.95 mW per
       engine), the expected engine is about 31.9 mW, and an engine at
       exactly 34.0 mW leaves the block 0.05 mW (8 x 34.0 + 7.95 =
       279.95 mW).
     - minor
     - The figures are corrected in the specification's power budget, and
       the coupling of the two goals is stated there.
     - Both whole runs' power goals; the power by class before and after in
       the run record

A second set of cases was worked through the plan by a review that had no
part in it, reading the requirements, the specification's clocking, reset
and scan sections and the plan, the patch, the clock script and the first
low-power layout. It ran a bench of the gated wrapper against an ungated
macro (Icarus and Verilator, directed cases and 20,000 random cycles), the
four-state bench on the low-power RTL and synthesized netlist, a scan-shift
probe of the first routed netlist, and static timing of that layout with
its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P5
     - Synthesis ties the test enable of every gate that it infers low. In
       scan shift the flops behind the 120 inferred gates of the first
       layout saw a clock edge only when their functional enable was high
       (a four-state shift run: two gates passed no edge in 400 cycles), so
       every chain through them shifted wrong. The equivalence check holds
       ``scan_en`` at 0 and cannot see it.
     - serious
     - The scan swap after the floorplan puts the test enable of every gate
       on ``scan_en``. The clock gate check fails any gate whose test
       enable is not driven from ``scan_en``.
     - The clock gate check, seen to fail on the first low-power layout
       (120 gates); scan shift through every chain of the low-power layouts
       (``make scan-sim-lp``)
   * - P6
     - Each SRAM clock buffer took the cell of the nearest leaf. Beside
       ``u_tmpl_b`` that was a BUFx4f, which gave 81.6 ps of slew at SS at
       its output and 61.3 ps at the SRAM pin.
     - serious
     - Every SRAM clock buffer is a BUFx8, as in release 1.1
       (``sram_buffer_cell``).
     - Clock slew at every tree pin at SS, TT and FF
   * - P7
     - Synthesis put 28 gates on the 896 threshold bits of
       ``csu_engine_regs``, which kept their multiplexers. They sit behind
       the registers' own gate, open on 0.5% of the cycles, so they save
       nothing.
     - minor
     - The thresholds get no inferred gate (``LP_GATE_EXCEPT``): synthesis
       makes 92 gates for 2,625 bits, none with a kept multiplexer.
     - The synthesis log; equivalence of the routed engine
   * - P8
     - The budget's 3 mW from inferred gates is a ceiling, not an estimate:
       the banks that synthesis gates drew 2.69 mW of flop power and
       1.02 mW of leaf buffers in release 1.1, only 308 of ``u_result``'s
       881 flops are gated, and the gates and the larger tree (643 buffers
       against 431) are not priced. The review's estimate was 32.4 to
       32.9 mW per engine.
     - minor
     - The saving is taken from the measured power by class, not from the
       plan. The engine's whole run measured 31.69 mW: the SRAM models fell
       by 7.94 mW, flops and clock tree by 3.34 mW, and gates and other
       logic rose by 0.13 mW.
     - The power check of the engine's whole run; the power by class in the
       run record
   * - P9
     - The plan judges each change at placement with the power check. The
       check cannot judge a placed layout: on the placed low-power engine it
       stopped after 1,062 s on "extraction found no routed net", as the IR
       read did in C7.
     - minor
     - Power is judged on the routed engine, which routes in under ten
       minutes; paths, slew and pictures are read at placement and after
       the tree.
     - The power check of the first routed low-power engine (31.77 mW)

The cases worked that passed: an access in the first cycle after the gate
opens, back-to-back accesses, read data held through idle cycles, reset
entry and exit with unknown latches (four-state runs on the RTL and the
synthesized netlist), the end of scan shift (no glitch: the latch is closed
while ``clk`` is high), the gates' enables at SS (worst 183 ps of slack on
an inferred gate and 254 ps on the map's gate, whose enable is about 11
cells deep) and SRAM input hold at FF (worst +21 ps, SRAM pins 0 to 18 ps
after the registers' mean), all on the first routed layout with its own
extraction, so estimates.

Release 1.3: speed grade at 1.15 GHz
------------------------------------

The speed-grade plan (specification, section Speed grade at 1.15 GHz
(release 1.3)) was reviewed in two passes. Rows S1 to S4 are the faults that
the plan's first review found, worked on release 1.2's routed layouts timed
at 870 ps. Rows R1 to R8 come from an independent review of the plan as
written (a reviewer with no part in it), which worked the requested cases
through the plan, the RTL and the timing surveys.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The correlator products, the solver's first product stage and the
       look-ahead are all on the loop from template address to best
       update, 14 cycles at 4 lanes, so three added levels make it 17
       against the limit of 16. One level alone does not reach 870 ps on
       release 1.2's netlist, whose ten worst endpoints lie at -47.6 to
       -56.4 ps in at least three loop stages.
     - serious
     - No level is added. Release 1.2's netlist was built for 943 ps; the
       same RTL synthesized for 870 ps at the high effort and laid out on
       release 1.2's floorplan meets 870 ps with +22.6 ps in the engine,
       +59.9 ps at the top and +22.6 ps flat. The loop stays 14 cycles, the
       compare and select one cycle, and a third assertion (``step_follows``)
       covers the loop's last two cycles (row R6).
     - The tracker's three assertions in every bench run of the whole runs;
       the timing surveys of both routed levels; flat timing
   * - S2
     - The worst path's launch and capture flops are on the tracker's gated
       net, so balancing gated against free branches gains nothing there;
       the leaves were said to differ by about 20 ps.
     - serious
     - Measured on release 1.2's engine: the two leaves arrive at 262.4 and
       260.1 ps late and 220.1 and 218.8 ps early, so they differ by 2.3 ps.
       The 43.6 ps between the report's launch (late) and capture (early)
       is the early and late spread of one tree, of which the reconvergence
       credit gives 22.9 ps back. The spread behind each gate is reported
       at SS (tracker 12.0 ps in release 1.2, 24.2 ps in release 1.3, where
       the tree builder spends skew on the data paths within its 25 ps
       limit). A tree bounded to 12 ps of skew was tried: the tracker's
       spread fell to 7.1 ps at the same setup slack, but SLVT rose to
       33.5% of cells, over the 32% limit, and one hold buffer kept only
       27.5 ps of setup slack, so the builder's tree stays.
     - The timing surveys (spread per gated net at SS); the trial in the
       run record
   * - S3
     - The top's worst path, ``out_ready`` to the merger's output register,
       carries 119 ps of hold buffers, one on the port net that every
       ``out_ready`` endpoint shares; moving the output register or
       shortening the net recovers nothing.
     - serious
     - Hold buffers must keep 30 ps of setup slack through them, and the
       timing survey fails a level where one does not (release 1.2's engine
       and top at 870 ps fail it, with 7 and 9 such buffers). The top
       repaired at 870 ps meets setup by +59.9 ps; its worst paths, from
       ``out_ready`` to the spare entry, carry two hold buffers (63 ps),
       and its lowest setup slack through any hold buffer is +59.9 ps. The
       output register and its spare entry are clocked 1.3 to 4.4 ps after
       the top registers' mean at SS (release 1.2: -0.2 to +3.9 ps, not
       26 ps before it; the report's capture is the early arrival, the port
       reference the late one), so no skew is kept on purpose.
     - The timing surveys of both levels (the hold buffers on the 100
       worst setup paths, before and after); the top's whole run
   * - S4
     - The block goal binds: with every engine at 36.8 mW the block is
       8 x 36.8 + 8.6 = 303.0 mW, so the cost of speed has 2.3 mW per
       engine and 0.8 mW at the top's own cells.
     - minor
     - The budget is in the plan. The measured engine and block power at
       870 ps are in the run record against it.
     - The power checks of both whole runs
   * - R1
     - Only the engine was shown to close: release 1.2's top fails at
       870 ps on 22 endpoints, and the top must be balanced again to the
       new engines' earlier registers.
     - serious
     - The top was synthesized for 870 ps and laid out with the speed-grade
       engines' views, balanced to their mean (west column -4.4 ps, east
       +8.1 ps by the clock stage's estimate): setup +59.9 ps, hold
       +14.4 ps, flat +22.6 and +9.4 ps.
     - The top's timing survey and whole run; flat timing
   * - R2
     - The hold rule had no figure and could not fail: setup-critical was
       not defined, and the count covered only the 100 worst paths.
     - serious
     - A hold buffer is on a setup-critical segment when its setup slack at
       SS is under 30 ps. The survey lists every hold buffer under that and
       fails the level (``make csu_engine_fast-survey``,
       ``balaton_csu_fast-survey``).
     - The survey, seen to fail on release 1.2's engine and top at 870 ps
       and on release 1.2's engine at 943 ps (two buffers at 16.6 ps),
       and to pass on both speed-grade levels
   * - R3
     - The plan said that no stage holds slack and left failing groups out
       of its counts.
     - minor
     - The plan gives every failing unit and names the two registers that
       hold slack ahead of failing stages.
     - The worst slack of every register group in the run record
   * - R4
     - The trial's area was smaller only at synthesis.
     - minor
     - Both figures are given: 8,713.9 against 8,768.7 um2 synthesized,
       9,893 against 9,852 um2 routed.
     - The synthesis and final logs
   * - R5
     - The spread behind each gate had no limit, and the SRAM pin
       latencies of the speed-grade engine were not measured.
     - minor
     - The tree builder's 25 ps skew limit bounds the spread, and the plan
       says so. The views stage records the SRAM pin latencies against the
       registers' mean at SS, TT and FF.
     - The surveys; the views stage's SRAM latency files
   * - R6
     - The loop assertion checks only the twelve cycles from the address
       stage to the compare stage. A mutant that delays the step end by a
       register (a 15-cycle loop) passes every record of the bench and both
       assertions.
     - minor
     - ``fast/0001-tracker-step-follows-assertion.patch`` adds
       ``step_follows``: one cycle after the last hypothesis of a step
       leaves the compare stage, its track offers the next step or is done.
       The synthesized netlists are unchanged by it.
     - The assertion in every bench run; seen to fail 141 times on that
       mutant in the bench run ``test=small`` (engine cycles 157 to 159),
       where the records passed
   * - R7
     - In the power arithmetic 17.69 x 1.084 is 19.18 mW, not 19.17, and
       the 17.69 mW holds the SRAM models' 4.01 mW; the cost of speed was
       not measured.
     - minor
     - The plan is corrected, and the measured breakdown at 870 ps is in
       the run record.
     - The power checks of both whole runs
   * - R8
     - The SLVT share of the top at 870 ps was not known, and the engine's
       29.6% lies close to the limit.
     - minor
     - Both shares are measured on the routed databases: engine 29.6%, top
       4.1%.
     - The Vt mix checks of both speed-grade layouts

The cases worked that held: a best update in the last cycle of the loop
(the loop is 14 cycles with no stall between address and compare), a third
hypothesis in flight (the look-ahead holds the references for the best and
for the two hypotheses ahead, and no stage is added), reset in mid-search
(every valid, phase and best register is reset, and nothing depends on the
period), scan shift and the first functional cycle (every gate opens through
``scan_en``, and a reset follows every scan test, which the plan now says),
the ``cycles`` field at its bound (unchanged, at most 320 of 511), and hold
at FF behind the new SLVT cells (worst +13.6 ps in the speed-grade engine,
17 of the 113 cells of the 100 worst hold paths SLVT).

Release 1.4: ECO-ready base and metal-only change
-------------------------------------------------

The plan for the base and the raw readout change (specification, section
ECO-ready base and raw readout (release 1.4)) was reviewed in two passes.
Rows M1 to M5 are the faults that the plan's first review found. Rows V1 to
V9 come from an independent review of the plan as written (a reviewer with no
part in it), which worked the requested cases through the plan, the RTL patch
and release 1.3's routed engine, with bench runs of its own on a copy.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A readout term after the decision register changes the status alone,
       not the record length or the choice between hit words and the map:
       a 4-row cluster that passes the cut would get status flagged, length
       3 and two hit words, where the model gives length 9 and eight map
       words.
     - serious
     - The term goes into ``capture_flagged`` in ``csu_result``, ahead of
       the decision register, so status, length and read-back follow one
       decision. In the netlist the ECO feeds the ``held_search`` input of
       the OR4 that forms the decision, whose loads are the status and
       length registers.
     - The readout case on the patched RTL and in both ECO levels' whole
       runs (records compared word by word); the timing of the decision
       registers before and after the ECO (``runs/metal_eco.rst``)
   * - M2
     - A register beside the control word in ``csu_engine_regs`` sits on
       that block's gated clock, while the ECO builds it from a spare flop
       on the free-running tree with a load mux of spare gates, so no
       synthesis hint maps one to the other.
     - serious
     - The RTL patch writes ``readout`` on the free-running clock with its
       load enable (the control-word write) and reset as logic, the next
       state that the spare gates form.
     - Equivalence of the ECO'd engine with the patched RTL, and the sign-off
       command's equivalence and RTL checks in the ECO level's whole run
   * - M3
     - If the ECO'd block's top ran the top flow again, fill, repeaters or
       top spares could move, and nothing would check that the top is the
       base's.
     - serious
     - ``balaton_csu_metal_eco`` names the base top's routed DEF itself as
       its layout, with the ECO'd engines' views and a GDS streamed with
       their GDS. The ECO'd engine's abstract is the base's byte for byte.
       A change that needs the top's cells would get its own ECO stage,
       database and frozen table against the base top.
     - The top level's whole run; ``make csu_engine_metal_eco-abstract`` and
       ``-pins``; the ECO engine's frozen check on base layers and clock tree
   * - M4
     - The plan said that readout records set the rate on the output.
     - minor
     - The interface note gives the rate from the word counts, corrected by
       row V2.
     - Row V2
   * - M5
     - Reset and a framing error clear the configured flag, and only a
       control-word write sets it again, which also loads ``readout``, so the
       register's reset value cannot be seen at the ports. A mutant of it
       cannot be killed by a bench.
     - minor
     - A proof on the engine registers (``proofs/README.rst``, section On
       raw readout).
     - ``make proofs-readout``
   * - V1
     - A used and an unused spare share a tie cell. Disconnecting a pin from
       the tie net leaves the tie net's routed wire on that pin, so unless
       that wire is routed again the new net is shorted to the tie output.
     - serious
     - The ECO stage removes the wires of every net whose pins changed,
       those that lost a pin included, and routes them again. The tie nets
       of both groups that the change uses are among its 12 rerouted nets.
     - The sign-off command's routing and LVS checks in the ECO level's
       whole run; the ECO log's list of rerouted nets
   * - V2
     - The rate arithmetic was wrong in both terms. A cluster of r rows
       takes 2r + 1 cycles of the word bus, and a record of n words takes
       n + 1 cycles of the merger, which picks the next engine a cycle after
       the last word. A readout record of 2r + 1 words therefore takes
       2r + 2 cycles against 2r + 1 at the input. The reviewer's bench runs
       on a copy gave 18.06 output cycles per record for 8 x 1 clusters
       against 17.00 at the input.
     - minor
     - The interface note states the rate from these counts: sustained
       readout of clusters that search faster than their record streams
       runs at about one cluster per 2r + 2 cycles. The goals are judged
       with the flag clear, and removing the idle cycle would change the
       top's RTL, which this release keeps.
     - Not run by a project case: the readout case measures no rate
   * - V3
     - A clocked spare flop draws more than the plan's 1.2 uW: an idle
       free-running SDFHx1 drew 1.32 to 1.44 uW in release 1.3's power
       check, and about 2.1 uW with its share of the tree.
     - minor
     - The base's power is measured with the spares in it.
     - The power checks of the base levels' whole runs
       (``runs/spare.rst``)
   * - V4
     - The plan gave no group contents, count, pitch or distance.
     - minor
     - The specification gives the group (13 cells, 1.429 um2), the grids,
       the counts (59 and 24 groups) and the area, and the run record the
       measured distances.
     - ``make csu_engine_spare-spares`` and ``balaton_csu_spare-spares``
   * - V5
     - After scan shift the reset synchronizer and the boundary registers
       hold shifted bits, so ``in_ready`` and ``out_valid`` follow shifted
       state in the first functional edges, and the readout flop holds its
       shifted bit until the reset reaches it.
     - minor
     - The interface note says that after a scan test ``rst_n`` is held low
       for the minimum reset with ``scan_en`` low, and that the outputs are
       undefined until then. This predates release 1.4.
     - Not run: the scan bench stops at the unload
   * - V6
     - The plan judged the readout term against the result unit's
       multiplier (+24 ps), but the decision registers keep +218 to
       +529 ps at SS in release 1.3.
     - minor
     - No spare group is sized for setup. The taps are found by query from
       register names, since repair renames buffers in a new layout.
     - The ECO level's slack check and the survey before and after
   * - V7
     - A dont-touch spare flop stops the tree builder, so the flops cannot be
       kept from repair that way, and their scan hops need hold repair.
     - minor
     - Spare gates and tie nets are dont-touch, spare flops are free, and a
       check compares every spare's master, place and ties at the routed base
       with the stage that placed it.
     - ``make csu_engine_spare-spares``, seen to fail on a copy of the routed
       DEF with one spare moved
   * - V8
     - A readout case that writes the bit only through the usual packet
       lets a mutant survive that loads ``readout`` on every register write.
     - minor
     - The readout case also writes thresholds with bit 17 set after a
       control word, control words with bits 16 and 17 different and
       reserved bits set, and a control word in a packet that then ends
       early.
     - The readout case on the patched RTL and its mutants
       (``runs/metal_eco.rst``)
   * - V9
     - The documents still called bit 17 reserved.
     - minor
     - The interface note (control word, status table, Readout) and the
       specification give the bit.
     - This review
