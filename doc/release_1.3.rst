Balaton-CSU release 1.3
=======================

Release 1.3 is the speed grade of release 1.2: the released function (the
frozen RTL with the change after closure) with release 1.2's low-power
clocking, on release 1.1's outline and pins, at 870 ps (1.15 GHz) at SS,
0.63 V, 100 C. At the bench's cluster interval of 13.79 cycles the unit
takes 83.4 million clusters per second, against 76.9 million at 943 ps.
Every record is word for word release 1.2's, the ``cycles`` field included,
so the speed grade is a drop-in for release 1.1 or 1.2 wherever the clock
can run at 870 ps. Releases 1.0, 1.1 and 1.2 stay buildable from the same
commit (``make signoff-1.0``, ``make signoff-1.1`` and ``make
signoff-1.2``).

Every figure below comes from one ``make signoff`` on a clean checkout of
commit e27e273, with the locked files beside it and an empty build folder.
It rebuilt both speed-grade levels to GDS from the committed files, ran the
whole run of each level under the release bars and every project check, and
ended with status 0 after 97 min 2 s. Its layouts, views and GDS are byte for
byte those of the record runs (``runs/fast.rst``). Between e27e273 and
bf82b81, ``git diff --stat`` lists the specification (wording on the
assertions), the run records (``runs/fast.rst``, ``runs/runs.csv``) and
``scripts/timing_survey.tcl``, whose head comment alone changed.

What 1.3 contains
-----------------

- Synthesis of both levels for 870 ps, the engine at the high search effort
  and with release 1.2's inferred clock gates. No register level is added
  and none is moved: the same RTL built for the new period meets it
  (specification, section Speed grade at 1.15 GHz (release 1.3); design
  review, row S1).
- One patch in ``fast/``: a third assertion in ``csu_tracker``
  (``step_follows``) that checks the loop's last two cycles, which the loop
  assertion left out. The synthesized netlists are the same with it.
- The constraints take the period from ``CSU_PERIOD_PS`` (943 ps unless it
  is set); the speed grade's settings, make rules and sign-off
  configurations set 870 ps, and the engine's port budgets follow at 522 ps
  outside.
- A timing survey of each routed level (``scripts/timing_survey.tcl``):
  endpoints by unit and slack band, the 100 worst paths with their depth,
  flavours and hold buffers, the spread behind each clock gate, and the
  boundary and SRAM paths. It fails a level where a hold buffer keeps less
  than 30 ps of setup slack at SS.
- Release 1.1's engine pins (compared by ``make csu_engine_fast-pins``),
  release 1.2's SRAM gates, pin buffers and inferred gates, and release
  1.1's top outline, engine places, channels, fences, bumps and grid.
- The plan, its review (rows S1 to S4 and R1 to R8), the run record
  (``runs/fast.rst``), the levels ``csu_engine_fast`` and
  ``balaton_csu_fast`` with their make rules in ``fast/fast.mk``, and the
  hand-off views from ``make handoff-fast`` (the integration notes, section
  Release 1.3).

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``csu_engine_fast``
     - whole run, ``--release``
     - SIGNOFF PASS, 29 checks passed (lock and record included)
   * - ``balaton_csu_fast``
     - whole run, ``--release``
     - SIGNOFF PASS, 30 checks passed (lock, levels and record included)

The project's checks of the same call: the engine power that the top's
configuration gives against the engine's run (34.611 mW against
34.6110 mW), equivalence of the speed-grade engine with its RTL, the
comparison of the engine's pins with release 1.1's (153 pins, no
difference), the timing surveys of both levels (no hold buffer under 30 ps
of setup slack), floorplan, scan and clock gate checks of both speed-grade
layouts on the routed databases, four-state runs of the speed-grade RTL and
of both layout netlists, scan shift through all 18 chains, flat timing in
both modes at 870 ps, clock slew at every tree pin at SS, TT and FF in both
modes, and the mutant proofs on the speed-grade RTL (``make proofs-fast``)
all passed. After the run, ``make handoff-fast handoff-fast-check`` in the
same build folder built and read back the 27 hand-off files.

Power by class
--------------

From the power checks of the whole runs at TT on the workload run at each
release's period, read by ``scripts/power_breakdown.py``. The SRAM figures
rest on the SRAMs' Liberty models and the specification's estimates (scaled
to 870 ps for release 1.3), so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Class (mW at TT)
     - Release 1.2 engine, 943 ps
     - Release 1.3 engine, 870 ps
     - Release 1.2 top's own cells
     - Release 1.3 top's own cells
   * - SRAM models
     - 4.01
     - 4.29
     - none
     - none
   * - SRAM estimates (full rate)
     - 14.00
     - 15.19
     - none
     - none
   * - Flops
     - 6.28
     - 6.98
     - 4.62
     - 4.98
   * - Clock tree
     - 2.58
     - 2.67
     - 2.26
     - 2.40
   * - Clock gates
     - 0.04
     - 0.05
     - none
     - none
   * - Other logic
     - 4.78
     - 5.43
     - 1.04
     - 1.14
   * - Total
     - 31.69
     - 34.61
     - 7.93
     - 8.52
   * - Leakage, inside the above
     - 0.68
     - 0.73
     - 0.05
     - 0.04

The engine's cells (all but the SRAM estimates) draw 19.42 mW, against
17.69 x 943/870 = 19.18 mW for release 1.2's at the new rate: the speed grade
costs 0.24 mW per engine (SLVT leakage and upsizing), of the 2.3 mW that the
plan budgets. The block is eight engines at their own run's figure and the
top's own cells: 8 x 34.611 + 8.52 = 285.41 mW, against the goal of
303 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2
     - Release 1.3
   * - Clock period at SS
     - 1.3: 870 ps
     - 943 ps
     - 870 ps
   * - Power at TT, engine
     - 1.2: at most 34.0 mW; 1.3: 36.8 mW
     - 31.69 mW
     - 34.61 mW
   * - Power at TT, block
     - 1.2: at most 280 mW; 1.3: 303 mW
     - 261.49 mW
     - 285.41 mW
   * - Die, engine and top
     - 1.1: at most 14,226 and 136,000 um2
     - 14,184.4 and 135,034.1 um2
     - 14,184.4 and 135,034.1 um2
   * - Engine pins against release 1.1
     - equal
     - 153 pins, no difference
     - 153 pins, no difference
   * - Engine setup at SS, hold at FF
     - >= 0
     - +26.9 ps, +12.6 ps (943 ps)
     - +26.5 ps, +13.1 ps (870 ps)
   * - Top setup at SS, hold at FF
     - >= 0
     - +70.1 ps, +11.6 ps (943 ps)
     - +58.7 ps, +13.6 ps (870 ps)
   * - Flat setup at SS, hold at FF, both modes
     - >= 0
     - +16.6 ps, +11.6 ps (943 ps)
     - +22.6 ps, +9.4 ps (870 ps)
   * - Hold buffers with under 30 ps of setup slack at SS, engine and top
     - none
     - not surveyed at 943 ps
     - none (lowest +37.7 and +59.9 ps)
   * - Hold buffers on the 100 worst setup paths, engine and top
     - recorded
     - 17 and 315 (at 870 ps)
     - 0 and 145
   * - Clock slew at a tree pin, flat: SS, TT
     - 60 ps
     - 56.5 ps, 45.0 ps
     - 57.2 ps, 48.6 ps
   * - SRAM clock pins after the registers' mean, SS and FF
     - recorded
     - +8.1 to +14.5 ps, +5.3 to +8.6 ps
     - +1.4 to +24.7 ps, -0.5 to +16.4 ps
   * - Leaf spread behind the tracker's gate, SS
     - recorded
     - 12.0 ps
     - 24.2 ps
   * - Static IR drop, engine VDD and VSS
     - <= 0.5%
     - 0.22% and 0.21%
     - 0.23% and 0.24%
   * - Static IR drop, top grid VDD and VSS
     - <= 2.0%
     - 0.71% and 1.07%
     - 0.77% and 1.16%
   * - SLVT share, engine and top
     - <= 32% of cells
     - 19.5% and 6.9%
     - 29.6% and 4.1%
   * - Engine utilization (synthesized, with scan)
     - the outline's
     - 61.85%
     - 61.36%
   * - Scan shift, 18 chains
     - every bit
     - 7,829 cycles
     - 7,829 cycles
   * - Mutants caught, engine and top (all, control)
     - >= 85%, >= 70%
     - 93.3% and 85%; 100% and 90%
     - 93.3% and 85%; 100% and 90%
   * - Bench: cluster interval, engine cycles, loop latency
     - 160, 1,280 (lane products), 16 cycles
     - 13.79 cycles, 157 cycles, 14 cycles
     - 13.79 cycles, 157 cycles, 14 cycles

Listed misses and known limitations
-----------------------------------

- Release 1.3 has no listed miss of its own; ``signoff/pending`` holds only
  release 1.0's tool row.
- No register level was added, so the plan's review rows about new levels
  (a third hypothesis in flight, reset with new registers, the loop at 16
  of 16) held without a change. The design description of each speed-grade
  level is release 1.2's with its file list replaced and its clock at
  0.870 ns: the sign-off command passes the description's period to every
  bench run, and its power check wants the workload at the signed-off
  period.
- The leaves behind the tracker's gate spread over 24.2 ps at SS (release
  1.2: 12.0 ps), since the tree builder spends skew on the data paths within
  its 25 ps limit. A tree bounded to 12 ps balanced them to 7.1 ps at the
  same setup slack but took SLVT over the 32% limit (33.5%), so it was not
  kept (review row S2).
- The engine's SLVT share is 29.6% of cells, 2.4 points under the limit;
  the SRAM clock pins lie up to 24.7 ps after the registers' mean at SS
  (release 1.2: 14.5 ps); the clock input of ``u_tmpl_a``'s SRAM gate reads
  57.2 ps at SS, 2.8 ps under the limit; flat hold at FF is +9.4 ps
  (release 1.2: +11.6 ps).
- The top's own registers are still not gated; the block meets its goal by
  17.6 mW without them.
- Every power figure rests on the SRAMs' Liberty models and the
  specification's SRAM estimates, scaled by 943/870.
- Release 1.0's known limits of the design, the SRAM estimates and the
  mutants that rest on written arguments hold for release 1.3 as well
  (``doc/release_1.0.rst``, section Known limitations; ``proofs/README.rst``,
  section On the speed-grade RTL).
