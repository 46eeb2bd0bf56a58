Balaton-CSU release 1.2
=======================

Release 1.2 is release 1.1 with less power: the released function (the
frozen RTL with the change after closure) on release 1.1's outline and pins,
with the SRAM clocks gated in their wrappers and clock gates that synthesis
infers on the register banks that load rarely. An engine draws 31.69 mW at
TT on the workload run (release 1.1: 42.85 mW, goal 34.0 mW) and the block
261.49 mW (release 1.1: 350.75 mW, goal 280 mW). The outline, ports, pins,
clock, modes, port budgets and every other limit are release 1.1's, so a
low-power engine or block is a drop-in for release 1.1's. Releases 1.0 and
1.1 stay buildable from the same commit (``make signoff-1.0`` and ``make
signoff-1.1``).

Every figure below comes from one ``make signoff`` on a clean checkout of
commit 5b7f8af, with the locked files beside it and an empty build folder.
It rebuilt both low-power levels to GDS from the committed files, ran the
whole run of each level under the release bars and every project check, and
ended with status 0 after 94 min 56 s. Its layouts, views and GDS are byte
for byte those of the record runs (``runs/lp_power.rst``).

Later commits change more than documents. Between 5b7f8af and 69618e0,
``git diff --stat`` lists the README, this note, the integration notes, the
specification, the run records (``runs/lp_power.rst``,
``runs/release_1.0.rst``, ``runs/runs.csv``), ``scripts/release_table.py``,
and four files of the build: commit 16f450d wrote the layout-check rules of
``compact.mk`` and ``lp/lp.mk`` as one template, the hand-off targets of
``handoff.mk`` as another, and made ``flow/csu_engine/views.tcl`` read the
register arrivals once. The last commit whose tree was rebuilt and signed
off as a whole is 69618e0: ``make signoff`` on a clean checkout, with the
locked files beside it and an empty build folder, ended with status 0 after
69 min, SIGNOFF PASS under the release bars at both low-power levels (29
and 30 checks passed), every project check passing and the figures of this
note. Between 69618e0 and 8553c96, ``git diff --stat`` lists the Makefile
(``make signoff`` now builds release 1.3 and ``make signoff-1.2`` this
release), the three functional and shift constraints files (the period is
read from ``CSU_PERIOD_PS``, 943 ps unless it is set), ``handoff.mk``,
``scripts/lp_design.py``, ``tools/synth.tcl`` (an effort setting that this
release leaves unset), ``tools/README.rst``, the outline note and the
specification, and release 1.3's own files (``fast/``, its settings, sign-off
configurations, locked limits and ``scripts/timing_survey.tcl``). This
release's layouts rebuilt from a clean checkout of 8553c96 in a scratch
folder (synthesis to GDS and views of both levels) are byte for byte those
of the release build (``runs/fast.rst``).

What 1.2 contains
-----------------

- The low-power patch (``lp/0001-sram-wrapper-clock-gates.patch``), applied
  to a copy of the patched RTL: a ``csu_clock_gate`` in each SRAM wrapper,
  enabled by the SRAM's chip enable and opened by ``scan_en`` in scan shift.
  No other RTL changes.
- Clock gates inferred by synthesis on banks of 32 bits and more (92 gates,
  2,625 flops), but not on the thresholds behind the engine registers' own
  gate, with the hints that the equivalence check takes. The scan swap puts
  their test enables on ``scan_en``.
- The engine's clock step: each SRAM's gate is found from the SRAM's clock
  pin, joins the tree one level above release 1.1's SRAM feed and drives a
  BUFx8 at the pin edge; every SRAM pin lies within 15 ps after the
  registers' mean at every corner.
- Release 1.1's engine pins, placed from a table of release 1.1's abstract
  and compared with it by ``make csu_engine_lp-pins``; release 1.1's top
  outline, engine places, channels, fences, bumps and grid.
- The plan (specification, section Low-power clocking (release 1.2)), its
  review (design review, rows P1 to P9) and the run record
  (``runs/lp_power.rst``).
- The levels ``csu_engine_lp`` and ``balaton_csu_lp`` with their
  configurations in ``signoff/``, their make rules in ``lp/lp.mk``, the
  check of the engine power that the top's configuration gives, and the
  hand-off views from ``make handoff-lp`` (the integration notes, section
  Release 1.2).

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``csu_engine_lp``
     - whole run, ``--release``
     - SIGNOFF PASS, 29 checks passed (lock and record included)
   * - ``balaton_csu_lp``
     - whole run, ``--release``
     - SIGNOFF PASS, 30 checks passed (lock, levels and record included)

The project's checks of the same call: the engine power that the top's
configuration gives against the engine's run (31.695 mW against
31.6949 mW), equivalence of the low-power engine with its RTL, the
comparison of the engine's pins with release 1.1's (153 pins, no
difference), floorplan, scan and clock gate checks of both low-power
layouts (utilization, channels, keep-outs, Vt mix, layers, macros, chains,
test enables and SRAM gates, on the routed databases), four-state runs of
the low-power RTL and of both layout netlists, scan shift through all 18
chains, flat timing in both modes, clock slew at every tree pin at SS, TT
and FF in both modes (60 ps at SS and TT), and the mutant proofs on the
low-power RTL (``make proofs-lp``) all passed. After the run, ``make
handoff-lp handoff-lp-check`` in the same build folder built and read back
the 27 hand-off files.

Power by class
--------------

From the power checks of the whole runs, read by
``scripts/power_breakdown.py``. The SRAM figures rest on the SRAMs' Liberty
models and the specification's estimates, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Class (mW at TT)
     - Release 1.1 engine
     - Release 1.2 engine
     - Release 1.1 top's own cells
     - Release 1.2 top's own cells
   * - SRAM models
     - 11.95
     - 4.01
     - none
     - none
   * - SRAM estimates (full rate)
     - 14.00
     - 14.00
     - none
     - none
   * - Flops
     - 8.85
     - 6.28
     - 4.63
     - 4.62
   * - Clock tree
     - 3.35
     - 2.58
     - 2.28
     - 2.26
   * - Clock gates
     - 0.00
     - 0.04
     - none
     - none
   * - Other logic
     - 4.69
     - 4.78
     - 1.05
     - 1.04
   * - Total
     - 42.85
     - 31.69
     - 7.95
     - 7.93
   * - Leakage, inside the above
     - 0.67
     - 0.68
     - 0.05
     - 0.05

The block is eight engines at their own run's figure and the top's own
cells: 8 x 31.695 + 7.93 = 261.49 mW (release 1.1: 350.75 mW). 91.2% of the
engine's flops stand behind a gate (release 1.1: 75.6%). The SRAM gates are
open on 34.8%, 34.8%, 33.4% and 18.3% of the workload's cycles (templates,
norm table, map buffer), the inferred gates of ``u_ingest``, ``u_result``,
``u_projection`` and ``u_tracker`` on 0.0% to 2.6%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
   * - Power at TT, engine
     - 1.2: at most 34.0 mW
     - 42.85 mW
     - 31.69 mW
   * - Power at TT, block
     - 1.2: at most 280 mW
     - 350.75 mW
     - 261.49 mW
   * - Die, engine and top
     - 1.1: at most 14,226 and 136,000 um2
     - 14,184.4 and 135,034.1 um2
     - 14,184.4 and 135,034.1 um2
   * - Engine pins against release 1.1
     - equal
     - (the table)
     - 153 pins, no difference
   * - Engine setup at SS, hold at FF
     - >= 0
     - +41.9 ps, +12.5 ps
     - +26.9 ps, +12.6 ps
   * - Top setup at SS, hold at FF
     - >= 0
     - +87.0 ps, +11.7 ps
     - +70.1 ps, +11.6 ps
   * - Flat setup at SS, hold at FF, both modes
     - >= 0
     - +30.6 ps, +11.6 ps
     - +16.6 ps, +11.6 ps
   * - Clock slew at a tree pin, flat: SS, TT
     - 60 ps
     - 51.8 ps, 43.9 ps
     - 56.5 ps, 45.0 ps
   * - SRAM clock pins after the registers' mean, SS and FF
     - recorded
     - not recorded
     - +8.1 to +14.5 ps, +5.3 to +8.6 ps
   * - Static IR drop, engine VDD and VSS
     - <= 0.5%
     - 0.34% and 0.34%
     - 0.22% and 0.21%
   * - Static IR drop, top grid VDD and VSS
     - <= 2.0%
     - 0.96% and 1.44%
     - 0.71% and 1.07%
   * - Engine utilization (synthesized, with scan)
     - the outline's
     - 64.77%
     - 61.85%
   * - Scan shift, 18 chains
     - every bit
     - 7,829 cycles
     - 7,829 cycles
   * - Mutants caught, engine and top (all, control)
     - >= 85%, >= 70%
     - 86.7% and 85%; 100% and 90%
     - 93.3% and 85%; 100% and 90%

Listed misses and known limitations
-----------------------------------

- Release 1.2 has no listed miss of its own; ``signoff/pending`` holds only
  release 1.0's tool row.
- The engine's setup margin at SS fell from +41.9 to +26.9 ps. The gated
  tree is deeper (registers' mean insertion 253 ps against 221 ps at SS), so
  its derate and the skew between gated and free branches cost margin. Vt
  recovery (SLVT to LVT on paths with slack) and the sizing of the tree's
  buffers on gated nets, the plan's levers after the gates, were not tried:
  both goals are met without them, leakage is 0.68 mW of the engine, and
  recovery would take setup margin.
- The top's own registers are not gated. In release 1.1's run the merger's
  2,555 flops toggled on 0.26% of the clocks and the ingress's 796 on 1.4%;
  they draw 4.62 mW of flops and most of the top's 2.26 mW of clock tree.
  The block meets its goal by 18.5 mW without them.
- The clock input of ``u_tmpl_a``'s SRAM gate, 33 um from its BUFx12f
  driver, is each engine's worst tree pin at SS (56.5 ps of 60 ps).
- The sign-off command's power check cannot judge a placed layout (review
  row P9), so power was judged on routed engines.
- Every power figure rests on the SRAMs' Liberty models and the
  specification's SRAM estimates, and the SRAM saving on the models' charge
  per clock edge.
- The route stages leave gcell edges over the adjusted capacity (5 in the
  engine, 529 in the top), every one with free tracks, and the detailed
  routes end with no violation.
- Release 1.0's known limits of the design, the SRAM estimates and the
  mutants that rest on written arguments hold for release 1.2 as well
  (``doc/release_1.0.rst``, section Known limitations; ``proofs/README.rst``,
  section On the low-power RTL).
