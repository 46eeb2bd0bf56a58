Compact outline: engine and top floorplans of release 1.1
=========================================================

The compact levels were laid out from scratch on the outlines of the
outline note (section Release 1.1: compact outline): the engine on a core of
2,212 sites x 424 rows at 64.77%, the top with vertical channels of 7.992 um
and column fences at 60%. The flow is fast (about 3 minutes for the engine
and 2 for the top from synthesis to GDS), so every floorplan below was taken
through detailed routing and extraction and judged there as well as at
placement and global route. The figures are the flow's own, at SS for setup
and FF for hold on extracted wires, unless a sign-off run is named.

Engine, first floorplan
-----------------------

Release 1.0's arrangement on the compact core: ``u_tmpl_a`` (MY) and
``u_tmpl_b`` in the south corners with the correlator between their pin
edges, ``u_norm`` above ``u_tmpl_b``, ``u_map`` on the north edge in the west
half, soft blockages of 3 um along every pin edge. The grid kept release
1.0's M5 pitch of 5.4 um and added an M5 pair of each rail over the clock
buffer of ``u_tmpl_a``, of ``u_tmpl_b`` (shared with ``u_norm``) and of
``u_map``, where release 1.0's worst drop had been (review row C2).

.. code-block:: text

   Design area 9944 um^2 73% utilization.                     (placed)
   u_tracker.u_solver.stage1_p1_high[31]$_DFF_P_/D ... 15.01 (MET)
   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The congestion report put the edges at the south-west corner and south edge
of ``u_map`` and one in the correlator band. The routed engine met setup by
+36.8 ps and hold by +13.7 ps.

The IR analysis of the sign-off command on the placed layout (``signoff run
signoff/csu_engine_compact.toml --only ir -D stage=place``) failed after
925 s: "extraction found no routed net". The command reads IR only on a
routed layout, so the grid was judged on the routed engine instead (review
row C7). The review then found the row ends east of ``u_map`` fed from
straps 4.35 and 4.54 um away, with two BUFx8 clock leaves there (row C6).
This floorplan's whole run was stopped before its IR check.

Flat clock slew at SS, read on this layout with the top built around it,
was 65.0 ps at the inputs of the engines' ``u_tmpl_b`` clock buffers (60 ps
is the limit at TT, where the same pins read 46.6 ps).

Engine, second floorplan
------------------------

The grid now adds a pair over every row end beside an SRAM that its regular
straps leave more than 1 um away, on either rail:

.. code-block:: text

   pdn: row ends west of u_tmpl_b get a pair at 101.280 um from the core edge (the grid's is 4.228 um away)
   pdn: row ends west of u_norm share a pair added before
   pdn: row ends west of u_map get a pair at 41.568 um from the core edge (the grid's is 3.904 um away)
   pdn: row ends east of u_tmpl_a get a pair at 18.000 um from the core edge (the grid's is 4.372 um away)
   pdn: row ends east of u_map get a pair at 61.008 um from the core edge (the grid's is 4.568 um away)

The placement was the same as the first one. Global routing left 8 gcell
edges over the adjusted capacity, all with free tracks, and the detailed
route none. The routed engine met setup by +31.7 ps and hold by +13.6 ps.
Its whole run was stopped for the clock change below.

Engine, third floorplan
-----------------------

The SRAM clock buffers hang on the nets that feed the nearest ungated leaf.
Those nets were driven by BUFx4f tree buffers 55 to 82 um of wire away,
with 7 to 9 loads, which gave the 65 ps at SS. Their three drivers now take
BUFx12f:

.. code-block:: text

   sram clock: clkbuf_4_3__f_clk from BUFx4f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   sram clock: clkbuf_4_9__f_clk from BUFx4f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   sram clock: clkbuf_4_10__f_clk from BUFx4f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L

Global routing left 17 and then 16 gcell edges over the adjusted capacity,
all with free tracks, and the detailed route no violation. The routed engine
meets setup by +33.9 ps and hold by +13.5 ps, and the flat clock slew at SS
is at most 47.7 ps in the engines and 51.1 ps in the top (the top's trunk
buffer ``clk_trunk_west_buf``). This is the floorplan of the whole runs.

.. image:: ../doc/images/csu_engine_compact.png
   :alt: Routed compact engine

Top
---

The top derives its floorplan from the engine's abstract with the fixed
channel and fence numbers:

.. code-block:: text

   outline: engines 121.608 x 116.640 um, channels 7.992 and 9.720 um, fences 98.010 um high from 73.440 to 171.450 um
   outline: columns 9.720 and 26.136 um wide for 568.8 and 1535.8 um2, die 550.800 x 245.160 um
   outline: west fence utilization 59.70%
   outline: east fence utilization 59.95%

Placement met setup on estimated wires, global routing left 529 and then
564 gcell edges over the adjusted capacity, all with free tracks (release
1.0: 477 and 462), and the detailed route no violation. The first top,
around the first engine, met setup by +41.0 ps and hold by +13.0 ps in the
sign-off command's slack check (``--only slack,electrical``).

The top registers are balanced to the engines' registers at placement, and
the final stage now reads the balance on extracted wires at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - West column against the engines (ps)
     - East column (ps)
     - Engine clock pins (ps)
   * - Release 1.0, frozen
     - -9.4
     - -0.1
     - 290.2 to 303.8
   * - Compact, second engine
     - -3.4
     - -4.0
     - 287.4 to 293.4
   * - Compact, third engine
     - +8.9
     - +0.3
     - 285.2 to 290.9

These figures compare the top registers with the target that the balance
used: the engine clock pin's arrival plus the middle of the earliest and
latest clock paths of the engine's Liberty view. Flat timing of the layouts
with the third engine (``make flat-timing-compact``) showed that target to be
low:

.. code-block:: text

   clock: group      registers   least (ps)    mean (ps)    most (ps)
   clock: top             3529        493.7        498.9        506.4
   clock: u_engine0       7831        502.1        516.0        524.6
   clock: u_engine3       7831        496.7        510.6        519.2

The top registers were 12 to 17 ps early against the engines' means at SS,
as in release 1.0. The view's earliest path is timed with the early derate,
and the middle of the two paths is not the mean of the engine's registers:
in the compact engine's SS session the registers are reached at 207.2 ps at
the earliest, 221.1 ps on average and 228.7 ps at the latest, with no slew on
the clk pin. The engine's views stage now writes that mean
(``csu_engine_clock.txt``), and the compact top balances to it, moved to the
pin's slew by the view's latest path (225.3 ps at 14.2 ps). Release 1.0 keeps
its target. With the new target the balance added one delay buffer to each
column feed, and the routed top reads:

.. code-block:: text

   clock: west column registers mean arrival 523.9 ps, engine registers 516.8 ps (225.3 ps inside), +7.1 ps
   clock: east column registers mean arrival 522.0 ps, engine registers 516.8 ps (225.3 ps inside), +5.2 ps

The residue is the delay buffer's step (18.9 ps) and the move from estimated
to extracted wires. Top setup on extracted wires rose from +40 ps to
+86.5 ps, since the worst paths end at the merger's output registers, and
hold is +13.2 ps.

A spacing rule of twice the layers' spacing on every trunk wire was tried,
to keep the bus wires a track off the trunk. It made the trunk faster than
the balance at placement had assumed and left the east column 10.7 ps early
(west 2.3 ps), so it was dropped. The trunk's rows (the channel's middle row
and the rows on either side) hold no repeaters, as in release 1.0.

.. image:: ../doc/images/balaton_csu_compact.png
   :alt: Routed compact top

Checks seen to fail
-------------------

The checks added for the compact levels were each run once on a bad input:

- The keep-out check on a copy of the compact engine with one buffer moved
  beside ``u_map``, and on a copy of the compact top with one moved into the
  channel east of ``u_engine0``:

  .. code-block:: text

     FAIL _052306_ (BUFx4_ASAP7_75t_L) lies in the keep-out of u_map.u_macro
     FAIL input1 (BUFx2_ASAP7_75t_L) lies in the keep-out of channel u_engine0-u_engine1

- The clock slew check with the 60 ps limit at SS on release 1.0's frozen
  layouts (``SLEW_LIMIT_CORNERS=SS make clock-slew``):

  .. code-block:: text

     FAIL 60.6 ps at u_engine0/clkbuf_sram_u_tmpl_b_u_macro/A
     FAIL 60.4 ps at clk_trunk_column1_buf/A
     CLOCK SLEW func SS FAIL

- The utilization check with its 56% default on the compact engine's
  floorplan: ``FAIL utilization 64.77% is not within 1.0 points of 56.0%``.

Other runs
----------

The whole runs of both compact levels are in ``runs/compact_signoff.rst``.
Two earlier whole runs of the compact engine were stopped by hand, on the
first floorplan after the review found the row ends east of ``u_map`` and
on the second for the SRAM clock feeds, so neither reached a verdict. Release 1.0 was not rebuilt by these changes
except to check that its engine and top layouts stay the same: a build of
the frozen engine and top in a scratch folder gave the committed release's
final DEF, netlist and SPEF byte for byte.
