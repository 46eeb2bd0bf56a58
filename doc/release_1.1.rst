Balaton-CSU release 1.1
=======================

Release 1.1 is the released function of release 1.0 on a compact outline:
the frozen RTL with the change after closure (the saturation flag and the
second residual threshold, the patches in ``eco/``), synthesized from a
patched copy and laid out from scratch at both levels. The block is
550.8 x 245.16 um (135,034.1 um2, 89.4% of release 1.0's 151,110.9 um2) with
engines of 121.608 x 116.64 um (14,184.4 um2, 89.7% of 15,806.9 um2). The
function, ports, clock, modes, port budgets and limits are release 1.0's.
Release 1.0 stays buildable from the same commit (``make signoff-1.0``),
and release 1.1 from later commits with ``make signoff-1.1``.

Every figure below comes from one ``make signoff`` on a clean checkout of
commit ddca84d, with the locked files beside it and an empty build folder.
It rebuilt both compact levels to GDS from the committed files, ran the
whole run of each level under the release bars and every project check, and
ended with status 0 after 89 min 31 s. Its layouts, views and GDS are byte
for byte those of the record runs (``runs/compact_signoff.rst``).

Later commits change more than documents. Commit 09dcbe6 wrote the stage
rules of the Makefile and ``compact.mk`` as shared templates, changed the
channel and keep-out checks (their engine neighbours come from one
procedure) and the README's table script; ``make -n`` printed the same
commands before and after, and both checks printed the same lines. The last
commit whose tree was rebuilt and signed off as a whole is eadff8a: ``make
signoff`` on a clean checkout, with the locked files beside it and an empty
build folder, ended with status 0 after 57 min, SIGNOFF PASS under the
release bars at both compact levels, every project check passing and the
figures of this note. Release 1.2's commits then changed shared flow scripts
(settings files as a list, the scan swap, the chain reorder, the SRAM clock
step and the views stage) and the Makefile (``make signoff`` now builds
release 1.2, ``make signoff-1.1`` this release). Release 1.1's layouts
rebuilt from commit a9672ee in a scratch folder (synthesis to GDS and views
of both levels) are byte for byte those of the release build
(``runs/lp_power.rst``).

What 1.1 contains
-----------------

- The outline of both levels fixed in numbers (the note Outline and RTL
  freeze, section Release 1.1: compact outline) and set in the levels'
  settings files ``flow/csu_engine/compact.tcl`` and
  ``flow/balaton_csu/compact.tcl``, which the levels' own flow scripts read
  over their defaults. No flow script, constraint file or check is copied.
- The plan's review, rows C1 to C9 of the design review (section Release
  1.1: compact outline), with each fix and the run that covers it.
- The compact engine's grid, which adds an M5 pair over every row end beside
  an SRAM that the regular straps leave more than a micron away, and its
  SRAM clock feeds driven by the strongest tree buffer, so that the clock
  keeps 60 ps of slew at SS as well as at TT.
- The compact top's clock balance to the engines' mean register insertion,
  which the engine's views stage writes.
- The levels ``csu_engine_compact`` and ``balaton_csu_compact`` with their
  configurations in ``signoff/``, their make rules in ``compact.mk``, and
  the hand-off views from ``make handoff-compact`` (the integration notes,
  section Release 1.1).

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``csu_engine_compact``
     - whole run, ``--release``
     - SIGNOFF PASS, 29 checks passed (lock and record included)
   * - ``balaton_csu_compact``
     - whole run, ``--release``
     - SIGNOFF PASS, 30 checks passed (lock, levels and record included)

The project's checks of the same call: equivalence of the compact engine
with the patched RTL, floorplan and scan checks of both compact layouts
(utilization, channels, keep-outs, Vt mix, layers, macros, chains, on the
routed databases), four-state runs of the patched RTL and of both layout netlists,
scan shift through all 18 chains, flat timing in both modes, clock slew at
every tree pin at SS, TT and FF in both modes (60 ps at SS and TT), and the
mutant proofs on the patched RTL (``make proofs-eco``) all passed. After the
run, ``make handoff-compact handoff-compact-check`` in the same build
folder built and read back the 27 hand-off files.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (released block)
     - Release 1.1
   * - Die, engine
     - 1.1: at most 14,226 um2
     - 15,806.9 um2
     - 14,184.4 um2 (121.608 x 116.640 um)
   * - Die, top
     - 1.1: at most 136,000 um2
     - 151,110.9 um2
     - 135,034.1 um2 (550.800 x 245.160 um)
   * - Engine setup at SS, hold at FF
     - >= 0
     - +35.2 ps, +11.3 ps
     - +41.9 ps, +12.5 ps
   * - Top setup at SS, hold at FF
     - >= 0
     - +39.8 ps, +14.3 ps
     - +87.0 ps, +11.7 ps
   * - Flat setup at SS, hold at FF, both modes
     - >= 0
     - +24.2 ps, +12.1 ps
     - +30.6 ps, +11.6 ps
   * - Clock slew at a tree pin, flat: TT, SS
     - 60 ps at TT (1.1: also at SS)
     - 55.8 ps, 62.4 ps
     - 43.9 ps, 51.8 ps
   * - Top registers against the engines' means, SS (flat)
     - reported
     - 3 to 17 ps early
     - within 4 ps
   * - Static IR drop, engine VDD and VSS
     - <= 0.5%
     - 0.45% and 0.49%
     - 0.34% and 0.34%
   * - Static IR drop, top grid VDD and VSS
     - <= 2.0%
     - 1.37% and 1.46%
     - 0.96% and 1.44% (84 and 78 bumps)
   * - Power at TT, engine and block
     - reported
     - 43.01 mW, 352.1 mW
     - 42.85 mW, 350.8 mW
   * - Scan shift, 18 chains
     - every bit
     - 7,873 cycles
     - 7,829 cycles
   * - Mutants caught, engine and top (all, control)
     - >= 85%, >= 70%
     - 86.7% and 85%; 100% and 90%
     - 86.7% and 85%; 100% and 90%

Listed misses and known limitations
-----------------------------------

- Release 1.1 has no listed miss of its own; ``signoff/pending`` holds only
  release 1.0's tool row.
- The top registers are balanced to the engines' mean register insertion in
  steps of one delay buffer (18.9 ps at SS), so each column's mean may lie
  up to half a step from the target. On extracted wires the columns read
  -7.2 ps and +5.4 ps, and flat timing puts the top's mean within 4 ps of
  every engine's mean.
- A spacing rule on the trunk wires, to keep the bus wires a track off
  them, was tried and dropped (``runs/compact_outline.rst``). The trunk's
  rows hold no repeaters, as in release 1.0.
- The pins keep their edges and layer, but their places along each edge
  differ from release 1.0's (the integration notes, section Release 1.1).
- The sign-off command reads IR only on a routed layout, so the compact
  grid was judged on the routed engine rather than at placement (review
  row C7).
- The route stages of both levels leave gcell edges over the adjusted
  capacity (16 in the engine, 564 in the top), every one with free tracks,
  and the detailed routes end with no violation.
- Release 1.0's known limits of the design, the SRAM estimates and the
  mutants that rest on written arguments hold for release 1.1 as well
  (``doc/release_1.0.rst``, section Known limitations).
