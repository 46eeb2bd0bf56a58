Balaton-CSU specification
=========================

Balaton-CSU splits merged pixel clusters for the vertex-detector track
trigger. A cluster that two tracks have merged arrives as a header and a pixel
map of up to 8 x 16 pixels. The unit fits one and two hit templates to the row
and column charge profiles of the map, keeps the best fit on each axis, pairs
the hits and sends their positions and amplitudes to the track fitter. A
cluster whose best fit leaves too large a residual is passed through with its
map. The ASIC holds four units, one per detector quadrant.

The unit is eight identical splitting engines (``csu_engine``, hardened
partitions ``u_engine0`` to ``u_engine7``) and top logic that distributes
clusters and merges records. It is built in ASAP7 and runs at 1.06 GHz
(943 ps) at the SS corner (0.63 V, 100 C). The ports, packet and record
formats and the order rules are in the interface note. This document gives
the architecture, the arithmetic, the search schedule and the physical plan.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``csu_ingress``
     - Input registers, a beat FIFO behind the registered ``in_ready``, header
       decode and framing checks, tag counter, beat to word conversion
   * - ``csu_distributor``
     - Credit counter per engine, round-robin choice, word bus to the engines
   * - ``csu_config_decoder``
     - Configuration packets to broadcast writes
   * - ``csu_merger``
     - Skid buffer per engine, round-robin arbitration per record, output
       FIFO and the two-entry output buffer behind ``out_*``
   * - ``csu_reset_ctrl``
     - ``rst_n`` synchronizer and the registered reset fan-out

We convert every beat to 64-bit words for a word bus shared by all engines. A
header beat gives one header word and a map or configuration beat two words.
The bus carries one word per cycle, with a valid per engine (``dist_valid``),
start and end markers (``dist_sop``, ``dist_eop``) and the configuration
strobe (``cfg_valid``, ``cfg_sel``, ``cfg_addr``).

Header word on the word bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - tag
   * - 47:38
     - module
   * - 37:29
     - origin_row
   * - 28:19
     - origin_col
   * - 18:17
     - angle class x, ``angle_x[7:6]``
   * - 16:15
     - angle class y, ``angle_y[7:6]``
   * - 14:12
     - rows - 1
   * - 11:8
     - cols - 1
   * - 7
     - malformed
   * - 6:0
     - reserved, 0

Map words follow, two per row, columns 0 to 7 first. ``dist_eop`` marks the
last word of a job.

Distribution and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each engine owns 16 map-buffer slots, and the distributor holds a credit count
per engine, 16 after reset. A job (a cluster or an error job) goes to the first
engine with a credit, searching from the engine after the one that took the
previous job, starting at engine 0 after reset. Sending the header word takes
a credit; the engine returns it with a one-cycle ``dist_credit`` pulse when the
job's record has left the engine.

Framing errors are found by the ingress while the packet streams through, so a
malformed packet is also sent to an engine as a job, and the engine answers it
with a header-only error record. The rules are:

- a header error (unknown type, bad size, bad target, count 0, null without
  ``in_last``) gives a job of one header word with the malformed bit set and
  ``dist_sop`` and ``dist_eop`` both high;
- an early ``in_last`` on a cluster ends the job at that beat, so the engine
  sees fewer than 2 * rows map words;
- a late ``in_last`` on a cluster ends the job with one extra word (zero data,
  ``dist_eop`` high) right after map word 2 * rows, and the ingress then drops
  beats up to ``in_last``;
- an early or late ``in_last`` on a configuration packet ends the broadcast
  writes, issues a clear of the configured flag (``cfg_sel`` = 3) and then
  sends a one-word error job.

The engine treats a job as malformed when the malformed bit is set or when
``dist_eop`` is not on map word 2 * rows. Every job sent gets the next tag.

Configuration
~~~~~~~~~~~~~

A configuration packet is held in the ingress until all engines hold 16
credits, so that configuration lands between clusters. The decoder then turns
each data word into one write per cycle: ``cfg_valid``, ``cfg_sel``
(0 template store, 1 norm table, 2 engine registers, 3 clear the configured
flag), ``cfg_addr`` and the data on ``dist_data``. Words whose address lies
past the target are not written.

Records
~~~~~~~

Each engine sends its records on ``res_valid``, ``res_last`` and ``res_data``
under ``res_ready``. Both sides register the handshake, so ready takes one
cycle each way and an engine may send up to two words after ready falls. The
merger's skid buffers therefore need three words per engine to lose nothing,
and hold four, so that an engine can stream a 17-word flagged record at one
word per cycle across the four-cycle round trip. With three entries an engine
streams three words in four cycles, and a run of flagged clusters then takes
21 cycles each. The merger
picks the next engine in round-robin order that has a word waiting, and stays
with it up to ``res_last``, so records are never interleaved. Its output FIFO
feeds the two-entry output buffer that drives ``out_*``.

Engine
------

The engine is a three-stage pipeline over clusters: while cluster k is
searched, cluster k + 1 is projected and the record of cluster k - 1 is
built and sent.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``csu_ingest``
     - Writes map words into a free slot of ``u_map``, keeps a 16-entry job
       queue, returns credits
   * - ``csu_projection``
     - Reads a slot back and forms both profiles and their energies into the
       idle half of a double buffer
   * - ``csu_template_addr``
     - Angle and size to bins, template and norm addresses
   * - ``csu_correlator``
     - ``LANES`` lanes, two products each per cycle, adder trees into d1 and d2
   * - ``csu_solver``
     - Cross term, numerator, determinant, amplitude numerators, normalization
   * - ``csu_tracker``
     - Search schedule, look-ahead cross-products, one-cycle compare and best
       per axis
   * - ``csu_result``
     - Residual cut, hit pairing, amplitudes by a shared sequential divider,
       record building and map read-back
   * - ``csu_engine_regs``
     - Thresholds, control word and the configured flag

Engine ports
~~~~~~~~~~~~

Every engine port is registered at the engine boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Clock
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset from the top's fan-out, active low
   * - ``dist_valid``
     - in
     - 1
     - west
     - A job word for this engine is on ``dist_data``
   * - ``dist_sop``, ``dist_eop``
     - in
     - 1
     - west
     - First and last word of a job
   * - ``dist_data``
     - in
     - 64
     - west
     - Word bus, shared by jobs and configuration data
   * - ``dist_credit``
     - out
     - 1
     - west
     - One-cycle pulse: a slot has been freed
   * - ``cfg_valid``
     - in
     - 1
     - west
     - A configuration write is on the word bus
   * - ``cfg_sel``
     - in
     - 2
     - west
     - 0 template store, 1 norm table, 2 engine registers, 3 clear the
       configured flag
   * - ``cfg_addr``
     - in
     - 8
     - west
     - Word address in the target
   * - ``res_valid``, ``res_last``
     - out
     - 1
     - east
     - A record word, the last of its record
   * - ``res_data``
     - out
     - 64
     - east
     - Record word
   * - ``res_ready``
     - in
     - 1
     - east
     - The merger can take words. The engine stops sending within two
       cycles of its fall
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable
   * - ``scan_in``
     - in
     - 2
     - west
     - Chain inputs
   * - ``scan_out``
     - out
     - 2
     - east
     - Chain outputs

``res_ready`` is registered inside the engine, and ``res_valid`` leaves a
register, so a word sent in the cycle that ``res_ready`` falls at the pin and
one more can still arrive at the merger. The engine sends a word in a cycle
only when its registered copy of ``res_ready`` is high.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Address
   * - ``u_tmpl_a``, ``u_tmpl_b``
     - ``fakeram_256x64``
     - Identical template stores, 128 profiles of 16 samples, two words each
     - {axis, bin, shift, half}
   * - ``u_norm``
     - ``fakeram7_128x64``
     - Squared norm N of each profile (20 bits, exact), the second threshold
       of Change after closure and reserved fields
     - {axis, bin, shift}
   * - ``u_map``
     - ``fakeram_256x64``
     - 16 slots of 16 words, one map each
     - {slot, row, half}

The search reads half 0 of a template from ``u_tmpl_a`` and half 1 from
``u_tmpl_b`` in the same cycle, with its norm from ``u_norm``, so a whole
template arrives in one cycle. Each macro sits behind a wrapper
(``csu_sram_256x64``, ``csu_sram_128x64``). Configuration writes reach the
template and norm macros only while the engine holds no cluster, so they never
meet a search read. The map buffer serves at most 48 accesses per cluster
(16 ingest writes, 16 projection reads and up to 16 read-back reads), and
ingest writes win, because the word bus has no back-pressure.

Profiles
~~~~~~~~

For a cluster of R rows and L columns with charges q[r][c] (columns at or
beyond L count as 0):

- column profile P_x[c] = sum over r of q[r][c], 16 samples of 11 bits;
- row profile P_y[r] = sum over c of q[r][c], 8 samples of 12 bits;
- energies E_x = sum of P_x[c]^2 and E_y = sum of P_y[r]^2, 27 bits each.

When the saturation flag of Change after closure is set, pixels of charge 255
count as 0 in these sums.

A cluster with E_x = 0 is not searched and gets status zero charge, unless
the saturation flag removed its charge (Change after closure). A cluster that
arrives while the configured flag is clear gets status unconfigured and is
not searched; the flag is sampled when its header word arrives.

Bins
~~~~

Each axis has 16 bins, an angle class and a size class:

- column axis: bin = {``angle_x[7:6]``, (L - 1) >> 2};
- row axis: bin = {``angle_y[7:6]``, (R - 1) >> 1}.

Engine arithmetic
-----------------

Every quantity below is an exact integer until it is normalized. The axis
length is n (L on the column axis, R on the row axis) and P[i] is the axis's
profile, 0 for i >= n.

Hit positions
~~~~~~~~~~~~~

A hit position p is counted in quarter pixels from the centre of pixel 0, and
is split as p = 4k + s with pixel k and sub-pixel shift s (0 to 3). A position
is in range when 0 <= p <= 4n - 1. T_s[j] (j = 0 to 15) is the axis's template
of the cluster's bin at shift s, and T_s[j] = 0 outside 0 to 15. The template
is anchored at sample 8, so sample j lies under profile sample k + j - 8.

Correlation
~~~~~~~~~~~

d(p) = sum over i = 0 to 15 of P[i] * T_s[i - k + 8], 24 bits.

Cross term
~~~~~~~~~~

For two hits p1 = 4k1 + s1 and p2 = 4k2 + s2,
C = sum over j = 0 to 15 of T_s1[j] * T_s2[j + k1 - k2], 20 bits. C counts the
whole overlap of the two templates, inside and outside the cluster, just as N
counts the whole template.

Two-hit hypothesis
~~~~~~~~~~~~~~~~~~

With d1 = d(p1), d2 = d(p2), N1 and N2 the norms of the two templates read from
``u_norm``:

- num = N2 * d1^2 + N1 * d2^2 - 2 * C * d1 * d2 (70 bits, never negative),
- det = N1 * N2 - C^2 (40 bits, never negative),
- a1 = N2 * d1 - C * d2 and a2 = N1 * d2 - C * d1 (signed, 45 bits).

The fit explains num / det of the profile energy, and the amplitudes are
a1 / det and a2 / det. The hypothesis is valid when det > 0, a1 > 0 and
a2 > 0. Two hits with one negative amplitude describe no pair of tracks, and
rejecting them keeps noise from splitting a single hit.

One-hit hypothesis
~~~~~~~~~~~~~~~~~~

With d = d(p) and N the template's norm:

- num = d^2 + M * N, det = N, a1 = d, a2 = 0.

It is valid when N > 0. M is the margin from the control word. A two-hit fit
always explains at least as much energy as a one-hit fit at either of its
hits, so without M any noise would split every cluster. Adding M to the
one-hit score makes a two-hit fit win only when it explains more than M
(in units of profile charge squared) beyond the best one-hit fit.

Normalization
~~~~~~~~~~~~~

A value v >= 0 is normalized to a W-bit mantissa and an exponent by
truncation: if v < 2^W, m = v and e = 0; otherwise e = bitlength(v) - W and
m = v >> e. Two widths are used:

- narrow (W = 16): num, det, a1 and a2 of every hypothesis, for the ranking
  inside the tracker's one-cycle compare;
- wide (W = 32): num and det of the two bests of each axis, for the final
  choice between one and two hits, the residual cut and the amplitudes.

The narrow width keeps the one-cycle compare and its look-ahead products
small, and its error (below 2^-15 of a score) does not matter when
neighbouring positions are ranked. The choice between one and two hits
compares scores near 10^8 whose difference must be resolved to the margin M,
so it needs the wide width. Only valid hypotheses are ranked, so a1 and a2 are
positive where they are used.

Compare
~~~~~~~

For normalized values at one width, hypothesis h beats hypothesis b when h is
valid and either b is not valid or

  m_num(h) * m_det(b) * 2^(e_num(h) + e_det(b)) >
  m_num(b) * m_det(h) * 2^(e_num(b) + e_det(h)),

compared exactly. The compare is strict, so the earlier hypothesis wins a
tie, and an invalid hypothesis never wins.

Search
------

Each axis is searched on its own, and keeps two bests: the best one-hit
hypothesis S and the best two-hit hypothesis B. Both start empty (not valid).
One-hit hypotheses are ranked against S and two-hit hypotheses against B,
each in the order below, with the narrow compare. The two tracks are
independent, so the schedule may interleave them freely.

1. Coarse grid. The grid holds the even pixels 0, 2, 4 and so on below n, and
   the last pixel n - 1 when n is even. Shift 0 throughout the coarse steps.
2. Coarse one-hit: a one-hit hypothesis at 4g for each grid position g, in
   increasing order.
3. Fine one-hit: with p the position of S after step 2, one-hit hypotheses
   at q = p - 4 to p + 4, q not p, in increasing order. Skipped when S is
   empty.
4. Coarse two-hit: every pair (4g, 4h) of even grid positions with g < h, in
   increasing order of g and then h, hit 1 at g. When n is even and at least
   2, then the pair (4(n - 2), 4(n - 1)). The last pixel pairs only with its
   neighbour: this keeps the step at 29 pairs for 16 columns and still lets
   two hits reach the last two pixels.
5. Fine hit 1: with (p1, p2) the positions of B after step 4, two-hit
   hypotheses (q, p2) for q = p1 - 4 to p1 + 4, q not p1, in increasing order.
   Then fine hit 2: with p1' the hit 1 of B after fine hit 1, hypotheses
   (p1', q) for q = p2 - 4 to p2 + 4, q not p2. Skipped when B is empty.
6. A hypothesis with a position out of range, or with two hits less than one
   pixel (4 quarter pixels) apart, is invalid.
7. Choice: with num and det of S and B at the wide width, the axis takes B
   (two hits) when B beats S, and S (one hit) otherwise. An axis with both
   empty has no result.

Both fits are refined before they are compared. A single hit between two
grid pixels is thereby compared at its own position, and not at a grid
pixel where a pair of coarse templates could fit it better than one. The
margin M in the one-hit num makes B win only when the second hit explains
more than M of profile energy. Hit 1 stays below hit 2 by at least one pixel.

Cycle budget
~~~~~~~~~~~~

A hypothesis that needs one new correlation uses both product banks of the
lanes for its one template, so it takes 8 / ``LANES`` cycles of the correlator
on the column axis and one cycle on the row axis. The coarse
two-hit hypotheses need no new correlation: both their d values are those of
the coarse one-hit hypotheses at the same grid positions, which the engine
keeps, so they only need the solver and issue one per cycle. The fine steps
depend on the step before, so the schedule interleaves the axes and the
tracks: one issues while another waits for its loop. The worst cluster
(16 columns, 8 rows) at 8 lanes:

.. list-table::
   :header-rows: 1

   * - Step
     - Hypotheses, x + y
     - Cycles at 8 lanes
   * - coarse one-hit
     - 9 + 5
     - 14
   * - fine one-hit
     - 8 + 8
     - 16
   * - coarse two-hit
     - 29 + 7
     - 36
   * - fine hit 1
     - 8 + 8
     - 16
   * - fine hit 2
     - 8 + 8
     - 16
   * - loop waits not hidden
     -
     - about 30
   * - choice and residual decision
     -
     - about 6
   * - search stage
     -
     - about 134 of 160

The search stage runs from the first hypothesis issued to the residual
decision, and its length is reported in the record header (cycles). It must
stay within 160 * 8 / ``LANES`` cycles for every cluster. Projection and
record output overlap the neighbouring clusters and are not counted.

Loop latency
~~~~~~~~~~~~

The fine window depends on the coarse result, so the loop from a template
address to the best update that the next dependent address reads is at most
16 cycles. The first cut at 8 lanes is address register (1), SRAM read (1),
template register and alignment (1), lane multiply (2), adder tree and
accumulate (2), solver (4), look-ahead cross-products (2), compare and select
(1), best update and next address (1), 15 in all. At 4 lanes the accumulate
takes two more cycles, so the other stages must fit in 12.

The compare must finish in one cycle, and two 16-bit
products, their alignment and a compare do not fit in 943 ps. The tracker
therefore forms the cross-products of each hypothesis against the best of its
track as it stood three hypotheses earlier and against every hypothesis of the
same axis and track still ahead of it in the look-ahead stages, and compares
them there. The one-cycle stage only selects the result that belongs to the
best actually held, and updates the best. Assertions in ``csu_tracker`` check
both the 16-cycle loop and the one-cycle compare in every simulation.

Residual cut and record
~~~~~~~~~~~~~~~~~~~~~~~

The result unit makes the choice of step 7 and the cut, both at the wide
width, with one shared multiplier. For each axis, with T the threshold of its
axis and bin (T' of Change after closure once the second threshold is in) and
its chosen best, V = E - T for two hits and V = E - T + M for one hit (num
carries M there). The axis passes when V <= 0 or when

  m(V) * m_det * 2^(e(V) + e_det) <= m_num * 2^(e_num),

with V, num and det normalized at the wide width (V needs no truncation).
The cut applies to the fit that the axis chose: an axis that keeps one hit is
cut on its one-hit residual, even where a two-hit fit of that axis would
pass. The cluster is flagged when either axis fails or has no result, or,
from release 1.4, when the readout flag is set (section ECO-ready base and
raw readout (release 1.4)). A flagged cluster's record carries its map read
back from ``u_map``. The status of a job
is decided in this order: malformed, unconfigured, zero charge (or full scale
only, see Change after closure), then the search.

Otherwise the record holds the hits. With x1 < x2 the column positions and
y1 < y2 the row positions of the two-hit axes:

- neither axis split: one hit (x1, y1), amplitude of the column axis;
- only the column axis split: hits (x1, y1) and (x2, y1), column amplitudes;
- only the row axis split: hits (x1, y1) and (x1, y2), row amplitudes;
- both split: the profiles cannot tell which x belongs to which y, so the
  engine reads the four pixels nearest the candidate hits from ``u_map``. The
  nearest pixel of position p is min((p + 2) >> 2, n - 1). With q(y, x) the
  charge of the pixel nearest (x, y), the straight pairing (x1, y1), (x2, y2)
  is kept unless q(y2, x1) + q(y1, x2) > q(y1, x1) + q(y2, x2), in which case
  the hits are (x1, y2) and (x2, y1). Amplitudes are the column axis's, a1 with
  x1 and a2 with x2.

An amplitude a / det is sent as min(65535, floor(m_a * 2^(e_a + 8) /
(m_det * 2^e_det))), unsigned 8.8, with a at the narrow width and det at the
wide width. The record header and hit words are as in the interface note,
with x = 4 * origin_col + p_x and y = 4 * origin_row + p_y.

Engine registers and configured flag
------------------------------------

``csu_engine_regs`` holds 32 thresholds of 28 bits, the 16-bit margin, the
saturation flag of Change after closure and the configured flag, and from
release 1.4 the readout flag, which stands on the free-running clock. Their clock
gate opens only on a write to them, and reset is ORed into its enable so that
reset clears them. The configured flag is set by the write to the control
word, and cleared by reset and by ``cfg_sel`` = 3. A cluster is
marked unconfigured from the flag alone, so template and norm contents of
unknown value never reach the search control or the record length.

Clock, reset and test
---------------------

There is one clock, ``clk``. Every engine builds its own tree from its clock
pin on the south edge. The top trunk runs from the ``clk`` pin to the middle of
the row channel and branches at equal length to the eight engine clock pins.
Top registers are balanced to the engines' insertion delay, taken from their
timing views.

Clock gates (``csu_clock_gate``, an ICGx1 cell whose test enable is
``scan_en``) stop the correlator, solver and tracker between clusters, the
projection unit while idle, and the engine registers between writes. The
engine's reset is ORed into every functional enable.

``rst_n`` passes the two-flop ``csu_sync`` in ``csu_reset_ctrl`` and a registered
fan-out: one register stage at the top and one at each engine's boundary. The
minimum reset of 8 cycles covers the synchronizer (2), the fan-out (2), the
clock gate's latch (1) and one clearing cycle, with 2 cycles of margin. The
ingress takes no beat until the engines have left reset, and then drops beats
up to the first ``in_last``.

Scan chains are inserted after the floorplan and stitched by location after a
first placement: two per engine and two in the top logic, ``scan_in[17:0]`` to
``scan_out[17:0]``. Once the clock tree is built, each chain is laid again
leaf by leaf, so that no hop launches from a flop that the clock reaches
clearly before the next one. A chain keeps its flops, ports and length. Scan ports are not registered. ``scan_en`` is buffered as a
tree, case-analysed to 0 in ``func`` and timed in ``shift``. No chain ends on the
first stage of a synchronizer.

Configuration is reloaded after every reset and every scan test.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Use
   * - ``func``
     - 943 ps
     - Functional, ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - Scan shift, ``scan_en`` = 1

Both modes are timed at SS, TT and FF. Setup uncertainty is 28 ps, hold
uncertainty 8 ps, with 5% OCV derates on cells and nets and 10% on the SRAMs,
whose views are typical only. Timing figures through the SRAMs are therefore
estimates. Port budgets in ``func``:

- ``in_*``: 380 ps outside the unit (input delay on ``in_valid``, ``in_last``,
  ``in_data``, output delay on ``in_ready``);
- ``out_*``: 470 ps outside (output delay on ``out_valid``, ``out_last``,
  ``out_data``, input delay on ``out_ready``);
- minimum delays 0, inputs driven by ``BUFx4_ASAP7_75t_R``, 5 fF on ``in_ready``
  and 10 fF on the ``out_*`` outputs.

Each engine port is registered at its boundary, with 60% of the period outside
the engine and 40% inside in the engine's own constraints.

The functional period stands once in each functional constraints file (and in
the shift file for the reset's bound), as ``csu_period``: 943 ps, or the value
of ``CSU_PERIOD_PS`` in the environment. Release 1.3 sets 870 ps there
(section Speed grade at 1.15 GHz (release 1.3)); the engine's port budgets
follow as 522 ps outside and 348 ps inside, and the top's stay 380 and 470 ps.

Floorplan
---------

The die is a rectangle: a 4 x 2 array of engines with the ingress in a column
on the west edge and the egress in a column on the east edge. The north row
holds ``u_engine0`` to ``u_engine3`` in R0 and the south row ``u_engine4`` to
``u_engine7`` in MX, so every engine's macro band and clock pin face the 10 um
row channel. The row channel holds the clock trunk's buffers, bus repeaters
and tap cells. Vertical channels are 10 um wide and hold no cells. The word bus
and the record buses run over the engines on M6 and M7, which the engines
leave free.

In an engine (R0), ``u_tmpl_a`` sits at the south-west corner, mirrored so that
its pins face east, and ``u_tmpl_b`` at the south-east corner facing west, with
the correlator in the band between their pin edges. ``u_norm`` sits above
``u_tmpl_b`` facing west toward the solver and the compare logic, and ``u_map`` on
the north edge in the west half, facing west toward ingest and projection.
The ``dist_`` and ``cfg_`` pins, ``rst_n``, ``scan_en`` and ``scan_in`` are on the west
edge above ``u_tmpl_a``, the ``res_`` pins and ``scan_out`` on the east edge above
``u_norm``, and ``clk`` on the south edge at the middle.

Utilization is standard-cell area (synthesized, with scan, before the tree
and repair) over core area less macro area. Engines and the top columns start
at 56%. Engine signals use M1 to M5, top signals up to M7, and power M8 and M9.

Release 1.1 lays the same function out on the compact outline that the note
"Outline and RTL freeze" fixes in its section Release 1.1: compact outline.
Its engines are 121.608 x 116.64 um at 64.8%, its vertical channels 7.992 um
wide and its column fences at 60%. The die is at most 14,226 um2 for the
engine and 136,000 um2 for the top. Every other rule of this section holds.
Release 1.2 keeps this outline and release 1.1's engine pins.

Power
-----

The engine grid has M1 and M2 followpins and M5 straps that also cross the
SRAMs' M4 supply pins; the engine's supply pins are on M5. The top grid is an
M8 and M9 mesh with via stacks down to the engines' M5 straps and to the top
columns. Static IR drop is limited to 2.5% per rail, shared as 2.0% in the
top grid (bumps to engine pins) and 0.5% in the engine (pins to cells). The
top is fed at bumps on M9, modelled as 16 um pads on a 40 um grid per rail
with VDD and VSS offset by 20 um; this pad model is an assumption. For IR
analysis each 256x64 SRAM draws 4 mW and each 128x64 2 mW, both estimates.

Vt mix
------

LVT is the base for logic, flops and clock buffers. SLVT is used only where
timing needs it, and stays at or under 32% of cells at each level.

Change after closure
--------------------

After closure, physics asked for two more settings: a saturation flag, which
leaves pixels at full scale out of the fit, and a second residual threshold
that follows the angle class and the exact length of each axis. Both take
fields that the frozen design reserves (bit 16 of the control word and bits
47:20 of the norm words), so the existing configuration packets load them. No
packet type, port, memory or register table is added.

The frozen design ignores both fields. It stays buildable from its own RTL,
and the change is applied to it as an RTL patch and an ECO on the routed
engine, which the note "Engine ECO: saturation flag and second threshold"
plans.

Saturation flag
~~~~~~~~~~~~~~~

When the saturation flag is set, every pixel of charge 255 inside rows and
cols counts as 0 in both profiles. With q'[r][c] = 0 where q[r][c] = 255 and
q'[r][c] = q[r][c] elsewhere, P_x, P_y, E_x and E_y are formed from q' as in
Profiles. The correlations, fits, amplitudes and the residual cut therefore
all work on the cluster without its full-scale pixels. When the flag is
clear, q' = q.

The mask also acts on a hit whose centre pixel saturates. That pixel leaves a
dip in both profiles, which the two-hit fit can take for two hits, one on each
side of the centre, and which moves a one-hit position off the centre. A
3 x 5 map with a single saturated centre, for example, gives one hit with the
flag clear and two hits 6 quarter pixels apart with it set. The flag is
therefore meant for stuck or noisy pixels away from hits, and the builder
should keep it clear where real hits saturate.

Two steps still see the map as received:

- A flagged record carries the raw map, with its full-scale pixels at 255.
- The pairing of a cluster that splits on both axes reads the four nearest
  pixels with their raw charge. The pairing only asks which diagonal holds
  more charge, and a pixel at full scale holds at least 255. Counting it as 0
  could reverse the choice where the centre pixel of a hit saturates.

With the flag set, a cluster whose pixels inside rows and cols are all 0 or
255, with at least one at 255, has E_x = 0 after the mask. It is not
searched. It gets status flagged with its map, cycles 0 and both split bits
0. Such a cluster holds real charge that the engine cannot fit, and status
zero charge would tell the fitter that there was none. A cluster whose pixels
inside rows and cols are all 0 still gets status zero charge.

A cluster uses the flag of the last control word written before its packet
arrived. Configuration lands only between clusters, so the flag never changes
while a cluster is in an engine.

Second threshold
~~~~~~~~~~~~~~~~

The second threshold S is a 28-bit field of the norm word (bits 47:20), in
the units of T (profile charge squared). An axis of length n takes S from the
norm word {axis, bin, s} of its own bin, with

- s = (n - 1) mod 4 on the column axis,
- s = (n - 1) mod 2 on the row axis.

The bin carries the size class (n - 1) >> 2 or (n - 1) >> 1, and s supplies
the rest of the length, so every angle class has one S for each exact length.
Columns of 13 and 16 pixels in angle class a, for example, share bin {a, 3}
and take S from the words {0, a, 3, 0} and {0, a, 3, 3}. The field in the row
words of shifts 2 and 3 is never used.

An axis passes when it passes the cut of Residual cut and record with T and,
when S is not 0, also with S. Both cuts compare the same residual with a
threshold, and a larger threshold never fails a fit that a smaller one
passes. Passing both is therefore the same as passing one cut with

  T' = min(T, S) when S > 0, and T' = T when S = 0.

The engine runs the cut once, with T' in place of T, so V = E - T' for two
hits and V = E - T' + M for one hit. The result is exact, and the cut still
takes one product of the shared multiplier per axis. The decision steps, the
search stage and the cycles field do not change.

A field value of 0 turns the second cut off. A configuration that writes
bit 16 of the control word and bits 47:20 of every norm word as 0 gives the
same records as the frozen design, word for word.

S reaches the cut without an extra read or cycle. The fine one-hit step reads
the templates at q = p - 4 to p + 4, positions outside the axis included, so
it reads the norm words of all four shifts of the bin. In the data cycle of a
read of the axis whose shift field equals s, ``csu_result`` registers bits
47:20 of the word (``second_threshold_x``, ``second_threshold_y``). Every read
of that word in one cluster returns the same value. An axis without a one-hit
best after the coarse step skips the fine step and may never read the word,
but it then has no result, and its cluster is flagged whatever the register
holds.

The threshold read is kept as it is. The residual register of each axis takes
E - T in the first decision steps, as in the frozen design. Counting the cycle
that starts the decision as step 0, in step 2 for the column axis and step 3
for the row axis, when S is not 0 and E - S is greater than the register, the
register takes E - S. It then holds E - T', because E - S > E - T exactly
when S < T, and equal values give the same result either way. The margin is
added and the cut product is formed in the later steps as before. The next
cluster's search starts only after the result unit has captured its decision,
so S holds through the decision steps.

Reset and reload
~~~~~~~~~~~~~~~~

The saturation flag is a register of ``csu_engine_regs`` and behaves like
the margin. S is stored in ``u_norm`` and behaves like N. The registers
``second_threshold_x`` and ``second_threshold_y`` are loaded by every search
that reaches a cut of their axis, so they need no reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Saturation flag
     - Second threshold S
   * - Power-up
     - Unknown until reset
     - Unknown
   * - Reset
     - Cleared
     - Kept, but invalid until the configuration is reloaded
   * - Write of the control word
     - Takes bit 16
     - Unchanged
   * - Write of a norm word
     - Unchanged
     - Takes bits 47:20 of that word
   * - Configuration framing error (``cfg_sel`` = 3)
     - Kept
     - Kept, with every word written before the error
   * - Scan test
     - Undefined
     - Undefined, as the rest of the norm table

Reset and a framing error clear the configured flag, so no cluster is
searched with a stale flag or threshold. The builder reloads the whole
configuration after every reset and every scan test, and that rewrites both
fields.

Frozen design
~~~~~~~~~~~~~

Before the change, the engine treats bit 16 of the control word and bits
63:20 of the norm words as reserved and ignores them. ``csu_engine_regs``
keeps no bit 16, the projection sums every pixel, and the cut uses T alone. A
cluster whose pixels are all 0 or 255, with at least one at 255, is searched
like any other. A builder that has written anything but 0 in those bits must
write 0 there to keep its results after the change.

Units touched
~~~~~~~~~~~~~

- ``csu_engine_regs`` gets one register for bit 16, written and reset with
  the margin.
- ``csu_projection`` masks full-scale pixels in the map read data before it
  is registered, and records whether a full-scale pixel lay inside rows and
  cols, for the status.
- ``csu_result`` registers S of each axis from the norm read data, replaces
  the residual by E - S in a free decision step where that is larger, and
  gives the status of a cluster with full-scale pixels only.
- ``csu_engine`` only gains connections.

The ECO note gives the added registers, the area against the limit of 2% of
the engine's cell area, and the timing of the added paths.

Low-power clocking (release 1.2)
--------------------------------

Release 1.2 gives the released function (the frozen design with Change after
closure) the same outline, pins, clock and limits as release 1.1, and less
power: at most 34.0 mW per engine and 280 mW for the block at TT on the
workload run, as the sign-off command measures it. Only the clocking changes.
Every port and every register of the RTL behaves as in release 1.1 on every
cycle. The change is a patch (``lp/``) applied to the patched copy after the
patches of Change after closure, so the frozen RTL and releases 1.0 and 1.1
build as they are.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper (``csu_sram_256x64``, ``csu_sram_128x64``) holds a
``csu_clock_gate`` (``u_clock_gate``) between ``clk`` and the macro's clock pin.
Its enable is the wrapper's ``enable``, the chip enable of the same cycle,
and its test enable is the wrapper's ``test_enable``, which the engine ties to
``scan_en``. The macro therefore sees a rising edge only in a cycle in which
it is accessed. The macro's own chip enable stays connected, so the access is
the same as in release 1.1:

- A read in cycle n opens the gate at the edge that ends cycle n; the read
  data are valid in cycle n + 1, as before, and stay while the enable is low,
  since the macro sees no edge until its next access.
- A write behaves the same way; the macro has no other state.
- The gate's latch takes the enable while ``clk`` is low, so the enable must
  reach the gate before the rising edge at the gate, which comes about one
  buffer earlier than at the macro. The template and norm enables come from
  the registered ``tmpl_read`` and the configuration writes. The map's enable
  is the deepest, about 11 cells from the result unit's word index through
  the grant logic.

Inferred gates on register banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register banks that share an enable of at least 32 bits get a clock gate
from synthesis (the kit's ICGx1), which replaces the bank's hold
multiplexers. Synthesis ties the test enables of these gates low, and the
scan swap after the floorplan puts them on ``scan_en``. The thresholds in
``csu_engine_regs`` get no inferred gate: they sit behind the registers' own
gate, which opens on configuration writes alone, so a second gate would
save nothing. A gate for a smaller bank would leave too
little load for a tree of its own, and an ICGx1 driving ten flops misses the
clock slew limit (about 96 ps at SS). The gates written in the RTL stay, and
inferred gates may stand behind them (the tracker's and the projection
unit's banks behind their gates).
The equivalence check of each netlist against the low-power RTL takes the
synthesis's hints for these gates.

Clock tree
~~~~~~~~~~

Every gate is a node of the tree, and the tree is built for each gated net.
Each SRAM's gate drives one clock buffer at the SRAM's pin edge (the buffer of
release 1.1), and is fed one tree level above release 1.1's SRAM feed, so
that gate and buffer together bring the SRAM's clock pin near the registers'
mean insertion delay. The SRAM clock pin latencies against that mean are
recorded at SS and FF. A gate whose net the tree builder leaves bare gets one
buffer. Every tree pin holds 60 ps of slew at SS and TT, every gate's output
included. The engine's pins stay at release 1.1's names, layers and
rectangles, and a project check compares them with release 1.1's abstract.

Reset
~~~~~

The library has no reset flop, so every reset is synchronous. An inferred
gate's enable includes the synchronous reset of its bank (synthesis keeps the
register's function, and the equivalence check proves it), so a bank behind
a gate is cleared by reset as before. An SRAM gate needs no reset: its latch
takes the enable of each cycle, so it holds a known value after the first
low phase of the clock in which the enable's sources are known, well inside
the minimum reset. The macro's content is unknown
after reset as before, and the configured flag still keeps it from control
until configuration has written it. The minimum reset of 8 cycles is
unchanged: it already counts one cycle for a gate's latch, and the reset
reaches an inferred gate's enable in the same cycle as it reaches the bank.

Scan
~~~~

In scan shift every gate is open through its test enable, so every chain and
every SRAM sees every clock edge. A reset follows scan shift, as before.

Power budget
~~~~~~~~~~~~

The budget comes from release 1.1's release run (its power check at TT, read
by ``scripts/power_breakdown.py`` into classes of cells). The engine drew
42.85 mW: 11.95 mW in the SRAMs' Liberty models, 14.00 mW of SRAM estimates
that the run adds at full rate (4 + 4 + 4 + 2 mW, which no design change
moves), 8.85 mW in flops, 3.35 mW in the clock tree and 4.69 mW in other
logic; leakage, 0.67 mW, is inside these. The SRAM models charge 1.345 pJ on
each clock edge whatever the chip enable does, so each macro's clock costs
2 x 1.345 pJ x 1.0604 GHz = 2.853 mW. The chip enables were high on 34.8%
(both template copies), 33.4% (norm table) and 18.3% (map buffer) of the
workload's cycles, so the SRAM gates save about
2.853 x (0.652 + 0.652 + 0.666 + 0.817) = 7.95 mW. The banks that load
rarely (``u_ingest``, 944 flops, and ``u_result``, 881, both ungated, and the
tracker's held cluster and best hypotheses behind its gate, open 83%) save
about 3 mW with their leaf buffers. The expected engine is then about
42.85 - 7.95 - 3 = 31.9 mW, 2.1 mW under the goal, which the gates, their
enables, the SRAM pin buffers and a changed tree share. The top's own cells
drew 7.95 mW (flops 4.63, clock tree 2.26, other logic 1.07). An engine at
exactly 34.0 mW gives a block of 8 x 34.0 + 7.95 = 279.95 mW, so the block
goal binds unless the engines land below theirs or the top's own banks are
gated too; at the expected engine the block is about 263 mW. Every power
figure rests on the SRAM models and estimates and is an estimate.

Speed grade at 1.15 GHz (release 1.3)
-------------------------------------

Release 1.3 is a faster speed grade of release 1.2: the same function,
outline, engine pins, modes and low-power clocking, at 870 ps (1.15 GHz) at
SS, 0.63 V, 100 C, with the uncertainties, derates, shift period and the
top's port budgets as before. At the bench's cluster interval of 13.79
cycles the unit takes 83.4 million clusters per second (76.9 at 943 ps).
Registers may move inside the units, as patches in ``fast/`` applied to a copy
of the low-power RTL, so that the frozen RTL and releases 1.0 to 1.2 build as
they are.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Release 1.2's routed engine, timed at 870 ps in the flow's setup (SS, its
extracted parasitics), fails on 405 endpoints by 7.98 ns in all, the worst by
56.4 ps; 405 endpoints also lay within 73 ps of the limit at 943 ps. By unit,
218 lie in ``u_solver`` (every product stage, the cross term, the weights and
the numerator), 81 in the tracker's own stages (the look-ahead products and
compare, and the address stage), 36 in the correlator's products, 47 in the
result unit (its shared multiplier, the choice and the cut) and 23 in the
projection (its square and sums). A few registers ahead of failing stages
hold slack (the lag shifter's, 145 ps ahead of the cross term's quarters, and
the correlator's operand register, 100 ps ahead of its products), but each
stands behind one shift or select, while the failing stages are whole
multipliers and adders that synthesis built just to 943 ps. Release 1.2's top
fails at 870 ps on 22 endpoints, the worst by 7.9 ps, all from ``out_ready``
to the merger's output register (``runs/fast.rst``).

Register levels
~~~~~~~~~~~~~~~

No register level is added and none is moved. The same RTL synthesized for
870 ps (with the high search effort) and laid out on release 1.2's floorplan
and settings meets 870 ps with about 23 ps of setup slack in the engine and
60 ps at the top (``runs/fast.rst``), so an added level would cost loop
cycles, flops and their clock power for no timing that the release needs.
The loop from template address to best update stays 14 cycles of the limit
of 16, the best-residual compare and select stays in one
cycle, and the loop and compare assertions in ``csu_tracker`` hold in
every bench run as before. The ``cycles`` field of every record is therefore release 1.2's, and
the bench's cluster interval and engine cycles are unchanged; only the
period shortens. The one patch in ``fast/`` adds a third assertion to
``csu_tracker``: one cycle after the last hypothesis of a step leaves the
compare stage, its track offers the next step or is done. The loop assertion
checks the twelve cycles from the address stage to the compare stage, and
this one the rest, so a loop that grows past 14 cycles fails a bench run.
No register or logic changes, and synthesis gives the same netlists with
it as without it.

Reset and scan
~~~~~~~~~~~~~~

Reset and scan are release 1.2's, as no register is added. Every gate opens
through ``scan_en`` in scan shift, and a reset follows every scan test:
``rst_n`` is asserted before ``scan_en`` falls, because the fall of
``scan_en`` is timed only in shift mode (10 ns), not at 870 ps.

Clock tree
~~~~~~~~~~

The tree is release 1.2's: a node for every gate, a tree for each gated net,
each SRAM's gate one level above release 1.1's feed with its buffer at the
SRAM's pin edge, and 60 ps of slew at SS and TT at every tree pin. The tree
builder balances every gated net against the whole tree within its skew
limit of 25 ps, and may spend that skew on the data paths. The spread of
register clock arrivals behind each gate is recorded at SS for each routed
level, the SRAM clock pins' latencies against the registers' mean at SS, TT
and FF, and the top registers are balanced to the new engines' mean
insertion.

Hold repair
~~~~~~~~~~~

Hold delay belongs on the branches of the hold-critical endpoints alone,
never on a net segment that a setup-critical path shares. We take a hold
buffer to be on such a segment when the setup slack through it at SS is
under 30 ps, about one BUFx2's delay there, since that buffer is the first
one that would limit the period. The timing survey
(``scripts/timing_survey.tcl``) lists every such buffer and fails the level
where one exists, and it counts the hold buffers on the 100 worst setup
paths, with their delay, before and after.

Threshold flavours
~~~~~~~~~~~~~~~~~~

LVT stays the base; SLVT goes only where the period needs it, within 32% of
cells at each level. The leakage that it adds is judged against the power
budget below.

Power budget
~~~~~~~~~~~~

Power is measured at TT on the workload run at the signed-off period. The
SRAM estimates are full-rate figures at 943 ps, so at 870 ps they scale by
943/870 = 1.084, to 4.34 mW per 256x64 and 2.17 mW per 128x64: 15.19 mW per
engine against 14.00. The goals keep release 1.2's energy per cycle: at most
36.8 mW per engine and 303 mW for the block. From release 1.2's measured
breakdown, its 17.69 mW of engine cells (the SRAM models' 4.01 mW included)
become 19.18 mW at 870 ps, so an engine draws about 34.4 mW before the cost
of speed (SLVT leakage, upsizing,
new flops and their clock); the top's own cells become 7.93 x 1.084 = 8.6 mW.
With every engine at 36.8 mW the block would be 8 x 36.8 + 8.6 = 303.0 mW, so
the block goal binds: the cost of speed is budgeted at 2.3 mW per engine and
0.8 mW at the top's own cells (8 x 36.7 + 9.4 = 303.0 mW). A new pipeline flop
behind the tracker's gate would cost about 1 uW at 870 ps with its clock, so
100 of them would take 0.1 mW of that budget. The top's own registers are not
gated; gating them is the top's first lever if its share runs out. Every
power figure rests on the SRAM models and estimates and is an estimate.


ECO-ready base and raw readout (release 1.4)
--------------------------------------------

Release 1.4 is two layouts at each level. The base is release 1.3 laid out
again with spare cells designed in: the same RTL, synthesized netlists, outline,
engine pins, engine places, channels, fences, bumps, grid, SRAM gates and
clocking, at 870 ps. The released block is the base with one functional
change, raw readout, made by a change to metal and vias alone. Releases 1.0
to 1.3 build as they are.

Raw readout
~~~~~~~~~~~

Calibration runs need the raw maps of the clusters that the engines search,
beside the engines' decisions. Bit 17 of the control word, reserved so far,
becomes ``readout``. While it is set, every cluster that is searched gets
status flagged and carries its map as received (2 x rows words), with
``cycles``, ``x_split`` and ``y_split`` as fitted. Clusters that are not
searched (unconfigured, zero charge, saturated only) and malformed packets
keep their records. Reset clears the bit, every control-word write loads it,
and a framing error leaves it as written. It cannot be read back, and it takes
effect between clusters, like the rest of the configuration.

In the engine the change is one register and one term. The register
``u_regs.readout`` is written on the free-running clock, with the control-word
write as its load enable and the engine's reset as a synchronous clear, both
as logic, because the spare flop that holds it after the ECO is clocked from
the free-running tree. Its output is ORed into ``capture_flagged`` in
``csu_result``, ahead of the decision register, so that the status, the
record length and the choice between hit words and map read-back follow one
decision, fixed when the cluster is decided. The top passes bits 27:0 of the
control word to every engine already, so the top's logic does not change.
The RTL patch is ``readout/0001-engine-raw-readout.patch``, applied after the
low-power and speed-grade patches to a copy.

Reset and a framing error both clear the configured flag, and only a
control-word write sets it again, which also loads ``readout``. The register's
value is therefore seen at the ports only through the last control word
written since reset or the last framing error, and its reset value cannot be
seen at all. A reset still clears it, so that a unit that is reset and then
configured without the bit never depends on it.

Spare cells
~~~~~~~~~~~

A metal-only change can rewire cells but cannot add, move or resize them, so
the base carries groups of spare cells. The kinds are those that a fix of this
netlist needs, in the drive that synthesis used most for each function in
release 1.3's engine netlist (41,829 cells):

.. list-table::
   :header-rows: 1

   * - Kind
     - In a group
     - Area (um2)
     - Use
     - Netlist's own use
   * - INVx1
     - 2
     - 0.044
     - polarity, a constant 1
     - 8,058 (INVx2: 341)
   * - NAND2x1
     - 2
     - 0.087
     - AND and OR terms with an inverted input
     - 370
   * - NOR2x1
     - 2
     - 0.087
     - as NAND2, and a synchronous clear
     - 573
   * - XOR2x2
     - 1
     - 0.160
     - parity and compare
     - 431 (XNOR2x2: 313)
   * - AO21x1
     - 1
     - 0.087
     - an OR into an existing term
     - 980
   * - AO22x1
     - 1
     - 0.131
     - a two-input mux, such as a load enable
     - 42 (AO222x2: 902)
   * - OA21x2
     - 1
     - 0.102
     - an AND into an existing term
     - 618
   * - BUFx4
     - 1
     - 0.102
     - a wire that crosses a unit
     - 42
   * - SDFHx1
     - 1
     - 0.365
     - a register, with its scan input
     - 7,718 (as DFFHQNx1)
   * - TIELOx1
     - 1
     - 0.044
     - holds every input of the group low
     -

A group is 13 cells in one row, 5.29 um long, of 1.429 um2. Every spare is LVT,
because a metal-only change cannot swap a threshold flavour, and SLVT stays
within its 32%.

- Every input of a group, the flop's D included, is tied to the group's own
  TIELOx1 (net ``spare_gNN_low``). A spare that the ECO uses leaves that net
  pin by pin, and the spares that stay on it keep their outputs constant.
- A spare flop is clocked from the free-running tree, never behind a unit's
  gate, so that any unit can use it. Its scan enable is ``scan_en``, and it is
  stitched into the nearest chain with its D tied, so that an ECO that uses it
  changes neither the tree nor a chain. The tree is built with the spare flops
  among its sinks.
- Groups are placed and fixed on the powered rows before any other cell is
  placed. Every spare but the flops is dont-touch, and their tie nets too, so
  that repair, the tree and hold fixing leave them alone. The flops stay free
  for the tree builder, which cannot connect a dont-touch cell, and
  ``make csu_engine_spare-spares`` checks that every spare keeps its master,
  place and ties at the routed base.
- Spares are instances with tied inputs and outputs that no net reads. Their
  names (``spare_gNN_KIND_N``, the tie ``spare_gNN_tie``) match the pattern
  ``spare_g*`` alone. The sign-off command's structure check finds nothing to
  list in them, and it fails an ``[[allow]]`` entry that matches no finding,
  so the sign-off configurations list none.

In the engine the groups stand on a grid of 16.2 um (60 rows) over the core,
from its lower left corner, with a second grid offset by half a pitch where
release 1.3 placed the register block, the result unit and the tracker, so
that those regions have twice the density. A grid point that falls on an SRAM
takes the nearest free span within 4 um or is dropped. The engine has 59
groups (767 cells, 84.3 um2, 1.14% of release 1.3's 7,371 um2 of cells against
the limit of 2%, 147 um2). At the top the logic lies in the two column fences,
so the grid covers each fence at 12.15 um (45 rows): one column of eight groups
in the west fence and two columns of eight in the east one, 24 groups
(312 cells, 34.3 um2, 1.22% of 2,815 um2 against 56 um2). Each top group
joins its fence. The largest distance from a placed cell to the nearest group,
which holds every kind, is given for each routed base in ``runs/spare.rst``.

The plan took a clocked spare flop at about 1.2 uW at 870 ps (release 1.1's
1.11 uW scaled by 943/870), which would put the engine's 59 at 0.07 mW of its
2.19 mW of headroom (36.8 against 34.61 mW). Measured on the base, the 59
spare flops draw 1.44 uW each in their own cells, and the tree that reaches
them draws 0.29 mW more than release 1.3's, so the base engine draws
0.37 mW more in all, 34.98 mW (``runs/spare.rst``).

The feed of ``u_tmpl_a``'s SRAM gate ran about 60 um from its driving buffer
in release 1.3, and its clock input read 57.2 ps of slew at SS against the
limit of 60 ps. In the base, an SRAM gate that stands more than 30 um from the
buffer that drives its feed gets a BUFx12f of its own halfway along, so that
the long wire has one load and a strong driver, and the feed net loses that
branch.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The ECO is a stage of its own on the routed base engine
(``flow/csu_engine/metal_eco.tcl``, with the change's edits in
``readout/edits.tcl``), which writes its own database. It finds every tap by
query from register and cell names of the netlist, takes the nearest free
spare of each kind to the cells that it must reach, moves the spare's inputs
off their tie net and connects them, removes the wires of the nets whose pins
changed, and routes them again incrementally. It runs no placement, sizing,
buffering or fill command, so the base layers, the clock tree, the outline,
the pins and the ports stay as they were, which the ECO level's frozen check
compares with the base's routed database.

The readout register takes a spare SDFHx1 beside the logic that it reads.
Its QN gives the inverse of the register, so an AO22 forms the inverse of the
load mux from the control-word write, the inverted data bit, the saturation
flag's hold term (neither reset nor write) and QN, and a NOR2 with the reset
gives the next state at D. Synthesis folded ``capture_flagged`` and the
searched term into one OR4 of inverted valid, ``held_search``, ``pass_y``
and ``pass_x`` terms, ahead of the status and length registers. The ECO feeds
its ``held_search`` input with a NAND2 of ``held_search`` and the register's
QN instead, which gives ``!held_search | readout``. Where the register and the
NAND2 lie more than 40 um apart, the register's output passes a spare BUFx4
at the group nearest the middle. A hold fix would be a spare buffer, never a
new cell.

The ECO'd engine must keep the base engine's abstract, so the top's layout is
the base top's routed database itself, with the ECO'd engines' views and a GDS
merged with their GDS. The sign-off command's frozen check refuses a start
that is byte for byte the final layout, so the ECO'd top has no frozen table
while its layout is the base's.
