Balaton-CSU release 1.0
=======================

Release 1.0 is the design at commit 1aee30d: the frozen RTL of ``rtl/``
with the change after closure (the saturation flag and the second residual
threshold, in ``eco/``) applied to the routed engine by the ECO stage. The
block handed to chip integration is the ECO'd one: the routed top
``balaton_csu`` with eight copies of the ECO'd ``csu_engine``. The frozen
design stays buildable from the same commit.

Every figure below comes from one ``make signoff`` on a clean checkout of
commit 1aee30d, in an empty build folder, which rebuilt both levels of both
designs to GDS from the committed files and ran the whole sign-off of each
level and the project's own checks. It ended with status 0 after 2 h 47 min.
Later commits add this note and other documents (the README's figures, the
integration notes' figures, the tool notes, the run records and the
arguments for the surviving mutants), the ECO'd top's rows of
``runs/signoff.csv`` that the same run wrote, a reworded last line of ``make
signoff``, one proofs recipe shared by both trees, a synthesis stamp of the
ECO'd engine over its patched RTL alone, and the proofs of the surviving mutants on the patched RTL
(``make proofs-eco``, run on commit 07fd607, with a third patch in ``eco/``
that changes only the proofs' copy of a miter); the design, the constraints
and the flow are those of the release commit.

What 1.0 contains
-----------------

- The specification, the interface note, the integration notes, the design
  review and the outline (``doc/``), with the change after closure in the
  specification's section Change after closure and the ECO plan in the note
  Engine ECO: saturation flag and second threshold.
- The frozen RTL (``rtl/``), the reference model (``model/``), the bench
  cases (``tests/cases/``) and the self-checking testbench (``tb/``).
- The change after closure as two patches in ``eco/``: the RTL change, and
  the model, cases and bench change with two new bench runs.
- Constraints by level and mode (``constraints/``), the layout scripts of
  both levels and of the ECO (``flow/``), and the project's checks
  (``scripts/``, ``proofs/``).
- The hand-off views, which ``make handoff`` builds into ``build/handoff``
  and which are not committed: the top's GDS, LEF abstract, Liberty at SS,
  TT and FF, netlist and SPEF per corner, the SDC of both modes, the ECO'd
  engine's LEF, Liberty at three corners, GDS and netlist, and the port
  budgets of both levels (the integration notes, section Hand-off views).

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``csu_engine``, frozen engine
     - whole run, ``--release``
     - SIGNOFF PASS, 28 checks passed
   * - ``balaton_csu``, frozen top
     - whole run, ``--release``
     - SIGNOFF PASS, 29 checks passed
   * - ``csu_engine_eco``, ECO'd engine
     - whole run, ``--release``
     - SIGNOFF PASS, 29 checks passed (frozen outline, pins, pin order,
       ports and placement unchanged)
   * - ``balaton_csu_eco``, the released block
     - whole run, ``--record``
     - SIGNOFF OPEN, 28 checks passed, open on ``frozen`` only

The release bars were applied at each level where nothing is open: the
frozen engine, the frozen top and the ECO'd engine. The ECO'd top has one
open item (below), so its whole run was a plain one and it is not released
under the sign-off command's bars. Its DEF and netlist are the frozen top's
byte for byte, and its other checks pass.

Figures
-------

Of the released block, from the same run (frozen design in brackets where
it differs). Timing through the SRAMs, power and IR drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - Clock
     - 943 ps at SS
     - met at both levels and flat
   * - Engine setup at SS, hold at FF
     - >= 0
     - +35.2 ps, +11.3 ps (+35.2 ps, +14.0 ps)
   * - Top setup at SS, hold at FF
     - >= 0
     - +39.8 ps, +14.3 ps (the same)
   * - Flat setup at SS, hold at FF, both modes
     - >= 0
     - +24.2 ps, +12.1 ps (+24.2 ps, +13.9 ps)
   * - Clock slew, TT: engine, top, worst tree pin flat
     - <= 60 ps
     - 35.7 ps, 24.9 ps, 55.8 ps (24.0 ps, 24.9 ps, 54.1 ps)
   * - Static IR drop, engine VDD and VSS
     - <= 0.5%
     - 0.45% and 0.49% (the same)
   * - Static IR drop, top grid VDD and VSS
     - <= 2.0%
     - 1.37% and 1.46% at 43.01 mW per engine (1.36% and 1.46% at
       42.83 mW)
   * - DRC, LVS, routing, both levels
     - clean
     - the checks pass, 0 router violations
   * - Power at TT, block
     - reported
     - 352.1 mW, engines and SRAMs included (350.6 mW)
   * - Engine cells synthesized, top logic cells
     - estimates 26,000 and 13,000; bars 52,000 and 26,000
     - 46,539 and 11,924 (45,877 and 11,924)
   * - Outline, engine and top
     - 15,807 and 151,111 um2
     - 128.952 x 122.580 um and 586.656 x 257.580 um
   * - Added cell area of the ECO
     - <= 2% of the engine
     - 123.80 um2, 1.645%
   * - ECO netlist against the patched RTL
     - equivalent
     - equivalent (own run and the sign-off command's ``equiv``)
   * - Scan shift, 18 chains
     - every bit
     - 7,873 cycles, 64,150 bits
   * - Cluster interval x lanes, search stage x lanes
     - <= 160, <= 1,280
     - 55.2 and 628 at 4 lanes
   * - Mutants caught, engine and top (all, control)
     - >= 85%, >= 70%
     - 86.7% and 85%; 100% and 90% (top: 100% and 95%)
   * - Coverage, engine and top (lines, branches)
     - >= 90%
     - 99.5% and 99.1%; 99.5% and 98.8%

The section Targets and results below gives the full table for both designs.

Targets and results
-------------------

Every figure below comes from the release run, ``make signoff`` on a clean
checkout of commit 1aee30d in an empty build folder (the target is ``make
signoff-1.0`` since release 1.1):

- *engine*, *top*, *ECO engine* and *ECO top*: the whole run of each level
  (``build/signoff/csu_engine.full``, ``balaton_csu.full``,
  ``csu_engine_eco.full`` and ``balaton_csu_eco.full``);
- *checks* and *ECO checks*: the project's own checks in the same call
  (``build/checks``, ``build/checks_eco``, and the floorplan and scan checks
  in the build folders of each level);
- *bench*: the bench runs of the whole runs.

Timing through the SRAMs, and every power and IR figure, rest on SRAM views
that have a typical corner only (timed with a 10% derate) and on the
specification's SRAM power estimates, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Verdict, engine
     - SIGNOFF PASS
     - PASS; ECO PASS (both with ``--release``)
     - engine; ECO engine
   * - Engine setup slack, SS (func, shift)
     - >= 0
     - +35.2 ps, +2,960 ps; ECO +35.2 ps, +2,955 ps
     - engine; ECO engine
   * - Engine hold slack, FF, both modes
     - >= 0
     - +14.0 ps; ECO +11.3 ps
     - engine; ECO engine
   * - Engine static IR drop, VDD and VSS
     - <= 0.5%
     - 0.45% and 0.49%; ECO 0.45% and 0.49%
     - engine; ECO engine
   * - Engine DRC, LVS, routing
     - clean
     - DRC, LVS and routing checks pass, 0 router violations; ECO DRC, LVS and routing checks pass, 0 router violations
     - engine; ECO engine
   * - Engine cells, synthesized
     - estimate 26,000, bar 52,000
     - 45,877; ECO 46,539
     - engine; ECO engine
   * - Engine outline
     - die at most 15,807 um2
     - 128.952 x 122.580 um, 15,806.9 um2
     - engine
   * - Engine clock slew at registers, TT
     - <= 60 ps
     - 24.0 ps; ECO 35.7 ps
     - engine; ECO engine
   * - Engine clock skew and insertion delay, SS
     - reported
     - 16.3 ps skew, 216.5 ps from the clk pin; ECO 24.6 ps, 217.3 ps
     - engine; ECO engine
   * - Engine port register skew, SS
     - <= 47.2 ps
     - 10.1 ps; ECO 17.8 ps
     - engine; ECO engine
   * - Engine power, TT (estimate)
     - reported
     - 42.83 mW; ECO 43.01 mW
     - engine; ECO engine
   * - Engine SLVT share
     - <= 32% of cells
     - 19.0% of the placed cells; ECO 15.8% of the routed cells (the ECO has no placement stage)
     - checks; ECO checks
   * - Engine mutants caught, all and control
     - >= 85% and >= 70%
     - 86.7% and 85%; ECO 86.7% and 85%
     - engine; ECO engine
   * - Engine coverage, lines and branches
     - >= 90%
     - 99.5% and 99.0%; ECO 99.5% and 99.1%
     - engine; ECO engine
   * - Verdict, top
     - SIGNOFF PASS
     - PASS (with ``--release``); ECO OPEN (open: frozen)
     - top; ECO top
   * - Top setup slack, SS (func, shift)
     - >= 0
     - +39.8 ps, +854 ps; ECO +39.8 ps, +854 ps
     - top; ECO top
   * - Top hold slack, FF, both modes
     - >= 0
     - +14.3 ps; ECO +14.3 ps
     - top; ECO top
   * - Top static IR drop, bumps to engine pins, VDD and VSS
     - <= 2.0%
     - 1.36% and 1.46% at 42.83 mW per engine; ECO 1.37% and 1.46% at 43.01 mW
     - top; ECO top
   * - Top DRC, LVS, routing
     - clean
     - DRC, LVS and routing checks pass, 0 router violations; ECO DRC, LVS and routing checks pass, 0 router violations
     - top; ECO top
   * - Top logic cells, synthesized
     - estimate 13,000, bar 26,000
     - 11,924
     - top
   * - Top outline
     - die at most 151,111 um2
     - 586.656 x 257.580 um, 151,110.9 um2
     - top
   * - Top column utilization, channels, SLVT share
     - 56% in each fence; channels under 10 um; <= 32%
     - 55.95% west, 55.96% east; widest channel 9.96 um; SLVT 8.6% of the placed cells (the ECO'd top is the same layout)
     - checks
   * - Top clock slew at registers, TT
     - <= 60 ps
     - 24.9 ps; ECO 24.9 ps
     - top; ECO top
   * - Top port register skew, SS
     - <= 47.2 ps
     - 9.8 ps; ECO 9.8 ps
     - top; ECO top
   * - Top power, TT (estimate)
     - reported
     - 350.6 mW; ECO 352.1 mW, engines and SRAMs included
     - top; ECO top
   * - Top mutants caught, all and control
     - >= 85% and >= 70%
     - 100% and 95%; ECO 100% and 90%
     - top; ECO top
   * - Top coverage, lines and branches
     - >= 90%
     - 99.4% and 98.8%; ECO 99.5% and 98.8%
     - top; ECO top
   * - Flat timing, both levels (func, shift)
     - >= 0
     - SS setup +24.2 ps, FF hold +13.9 ps in both modes; ECO SS setup +24.2 ps, FF hold +12.1 ps in both modes
     - checks; ECO checks
   * - Clock slew at every tree pin, each corner and mode (flat)
     - <= 60 ps at TT
     - worst 54.1 ps; ECO 55.8 ps
     - checks; ECO checks
   * - Scan shift through all 18 chains
     - every bit
     - pass (7,759 cycles, 63,718 bits); ECO pass (7,873 cycles, 64,150 bits)
     - checks; ECO checks
   * - Cluster interval x lanes
     - <= 160
     - 55.2 (13.79 cycles at 4 lanes)
     - top (bench)
   * - Search stage x lanes
     - <= 1,280
     - 628 (157 cycles)
     - top (bench)
   * - Four-state run after reset
     - no unknown control output
     - RTL pass, layout netlists pass; ECO RTL pass, layout netlists pass
     - checks; ECO checks
   * - Loop latency; compare
     - <= 16 cycles; one cycle
     - 14 cycles at 4 lanes; the assertions in csu_tracker hold in every bench run
     - bench
   * - ECO added cell area
     - <= 2% of the engine
     - 123.80 um2, 1.645% (PASS)
     - ECO checks (check_eco_area)
   * - Final netlist against the RTL (own equivalence run)
     - equivalent
     - equivalent; ECO against the patched RTL equivalent
     - checks; ECO checks

Listed misses
-------------

- ``balaton_csu_eco:frozen:run`` (``signoff/pending``, a tool row): the
  sign-off command's frozen check stops on "frozen.start is the final layout
  itself", because the ECO leaves the routed top as it was, its DEF and
  netlist the frozen ones byte for byte. Sign-off 1.6d stops the same way.
  ``make balaton_csu-eco-unchanged`` compares both files with the frozen top
  and stands in; it passed in the release run. Because of this row the
  released block's own level was not run under the release bars. Every
  other check of that level passed.
- Mutants 8 and 11 and the bound of 102 rest on written arguments, worked
  through for the frozen and the patched RTL, that no tool checks
  (``proofs/README.rst``).

Known limitations
-----------------

- The coarse two-hit step searches even pixels only. In the reference model
  it misses about 6% of column pairs and 7% of row pairs that lie at least
  2 px apart; about two thirds of those clusters are flagged.
- Hits within a pixel of the map edge are placed up to 0.6 px inward,
  because the template's norm counts the part of the template that lies off
  the map.
- With the saturation flag set, a saturated hit centre can split one hit
  into two (design review, row E2).
- The SRAMs have typical-only timing views (timed under a 10% derate) and no
  layout, and their power is the specification's estimate: every timing
  figure through them, every power figure and every IR figure is an
  estimate, and they are empty cells in the GDS.
- The top's IR analysis rests on the bump plan that the specification
  assumes (the integration notes, section Supplies and bumps).
- The engine's VSS drop leaves 0.015% of its 0.5% share, at the SRAM clock
  buffer beside ``u_tmpl_a``.
- The engine's minimum period in its SS view is 919 ps, 24 ps inside the
  943 ps clock.
- The top registers get the clock up to 17 ps before the engines' mean at
  SS. Flat timing passes with it. This note first gave the trunk's shared
  tracks in the row channel as the cause; the work on release 1.1 found it
  in the balance target, the middle of the earliest and latest clock paths
  of the engine's Liberty view, which lies below the engines' mean register
  arrival (``runs/compact_outline.rst``).
- 781 buffers from the router's crosstalk repair stay in the top; no limit
  asks for them.
- Eight mutants of the frozen design pass every bench run. Seven change no
  output; of those, mutants 8 and 11 and part of 102 rest on written
  arguments and the rest on proofs. Mutant 97 changes only a record latency
  that the interface leaves free (``proofs/README.rst``). The ECO'd engine's
  draw leaves the same eight at the same statements; ``make proofs-eco``
  runs the same proofs on the patched RTL.
- The sign-off command's lock check has nothing to compare in a clean
  checkout, which holds no locked limits beside it, and reads not
  applicable there.
