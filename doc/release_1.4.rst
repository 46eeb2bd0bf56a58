Balaton-CSU release 1.4
=======================

Release 1.4 is release 1.3 with raw readout for calibration runs, made as a
change of metal and vias alone on an ECO-ready base. The base is release
1.3's synthesized netlists laid out again with groups of spare cells at both
levels, on release 1.3's outline, engine pins, clocking and period (870 ps
at SS). The released block is the base with raw readout wired from four
spare cells in each engine. Bit 17 of the control word, reserved so far,
sets it; with the bit clear, every record is word for word release 1.3's, so
release 1.4 is a drop-in for releases 1.1 to 1.3 wherever the clock runs at
870 ps. Releases 1.0 to 1.3 stay buildable from the same commit (``make
signoff-1.0`` to ``make signoff-1.3``).

Every figure below comes from one ``make signoff`` on a clean checkout of
commit 125e4d9, with the locked files beside it and an empty build folder.
It rebuilt release 1.3's synthesized netlists, the base at both levels and
the ECO on the base engine to GDS from the committed files, ran the whole
run of each of the four levels under the release bars and every project
check, and ended with status 0 after 1 h 43 min 32 s. Its layouts, views and
GDS are byte for byte those of the record runs (``runs/spare.rst``,
``runs/metal_eco.rst``). The commits after 125e4d9 change, as ``git diff
--stat`` lists, the README, ``doc/``, ``runs/``, a comment of the Makefile
and ``scripts/timing_survey.tcl``, whose named-endpoint query
(``SURVEY_ENDPOINTS``, which ``make signoff`` does not set) now finds its
pins by name; its reports of the ECO'd engine are byte for byte as before.

What 1.4 contains
-----------------

- Raw readout (specification, section ECO-ready base and raw readout
  (release 1.4); interface note, section Readout): while bit 17 is set, every
  searched cluster is answered with status flagged and its map, with
  ``cycles``, ``x_split`` and ``y_split`` as fitted. The RTL patch
  ``readout/0001-engine-raw-readout.patch`` adds the register on the
  free-running clock and the term ahead of the decision register; the
  model-and-cases patch adds the readout case, and a proof shows that the
  register's reset value cannot be seen (``proofs/README.rst``, section On
  raw readout).
- The ECO-ready base (levels ``csu_engine_spare`` and ``balaton_csu_spare``,
  ``spare/spare.mk``): 59 spare groups in the engine and 24 in the top's
  fences, 13 LVT cells each, tied low, the flops on the free-running tree and
  in the scan chains; 1.14% and 1.22% of the levels' cell area. Hold repair
  keeps 45 ps of setup slack where it pads, and SRAM gates far from their
  feed get a buffer of their own (``runs/spare.rst``).
- The metal-only ECO (levels ``csu_engine_metal_eco`` and
  ``balaton_csu_metal_eco``, ``readout/readout.mk``): a stage on the routed
  base engine that takes four spares by query, rewires them and routes the
  12 touched nets again, with a frozen check on base layers, clock tree,
  outline, pins, pin order and ports against the base. The ECO'd block's top
  is the base top's routed database itself (``runs/metal_eco.rst``).
- The plan and its review (rows M1 to M5 and V1 to V9), the run records, and
  the hand-off views of the ECO'd block from ``make handoff-metal-eco``:
  after the release run, ``make handoff-metal-eco handoff-metal-eco-check``
  in the same build folder built and read back 27 files (the integration
  notes, section Release 1.4).

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``csu_engine_spare`` (base)
     - whole run, ``--release``
     - SIGNOFF PASS, 29 checks passed (lock and record included)
   * - ``balaton_csu_spare`` (base)
     - whole run, ``--release``
     - SIGNOFF PASS, 30 checks passed (lock, levels and record included)
   * - ``csu_engine_metal_eco`` (released)
     - whole run, ``--release``
     - SIGNOFF PASS, 30 checks passed (lock, frozen and record included)
   * - ``balaton_csu_metal_eco`` (released)
     - whole run, ``--release``
     - SIGNOFF PASS, 30 checks passed (lock, levels and record included)

The project's checks of the same call all passed: the engine power that
each top's configuration gives against its engine's run (34.979 mW against
34.9788 and 34.9793 mW), equivalence of the base engine with release 1.3's
RTL and of the readout RTL's synthesized netlist with the readout RTL, the
spare checks of both base levels and of the ECO'd engine, the pins of both
engines against release 1.1's (153 pins, no difference) and the ECO'd
engine's abstract against the base's (byte for byte), the timing surveys
(no hold buffer under 30 ps of setup slack), floorplan, scan and clock gate
checks of the base and ECO'd layouts, four-state runs of both RTLs and of
the base and ECO'd netlists, scan shift through all 18 chains (7,887
cycles), flat timing in both modes and clock slew at every tree pin at SS,
TT and FF for the base and for the ECO'd block, and the mutant proofs on the
readout RTL with the readout register's reset proof.

Figures
-------

From the whole runs of the four levels and the project checks (record runs
and release run alike, since the layouts are the same; ``runs/spare.rst``,
``runs/metal_eco.rst``). Power, IR and timing through the SRAMs rest on the
SRAM models and estimates and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3
     - Base
     - Release 1.4
   * - Engine setup at SS, hold at FF
     - >= 0
     - +26.5 ps, +13.1 ps
     - +37.7 ps, +10.9 ps
     - +37.7 ps, +10.9 ps
   * - Top setup at SS, hold at FF
     - >= 0
     - +58.7 ps, +13.6 ps
     - +42.2 ps, +13.4 ps
     - +42.2 ps, +13.4 ps
   * - Flat setup at SS, hold at FF, both modes
     - >= 0
     - +22.6 ps, +9.4 ps
     - +27.6 ps, +10.8 ps
     - +27.6 ps, +10.8 ps
   * - Power at TT, engine and block
     - 36.8 mW and 303 mW
     - 34.61 and 285.41 mW
     - 34.98 and 288.44 mW
     - 34.98 and 288.44 mW
   * - Static IR drop, engine and top (VDD, VSS)
     - 0.5% and 2.0%
     - 0.23/0.24% and 0.77/1.16%
     - 0.23/0.23% and 0.78/1.18%
     - 0.23/0.23% and 0.78/1.18%
   * - Engine SLVT share
     - 32%
     - 29.6%
     - 25.6%
     - 25.6%
   * - Spare cells, engine and top
     - at most 2% of cell area
     - none
     - 84.3 um2 (1.14%) and 34.3 um2 (1.22%)
     - 4 of 767 engine spares used
   * - Clock slew at a tree pin, flat SS
     - 60 ps
     - 57.2 ps (``u_tmpl_a``'s SRAM gate input)
     - 48.9 ps (the top's trunk)
     - 48.9 ps
   * - SRAM gate clock inputs, flat SS
     - 60 ps
     - 36.4 to 57.2 ps
     - 11.7 to 25.0 ps
     - 11.7 to 25.0 ps
   * - Hold buffers under 30 ps of setup slack, engine and top
     - none
     - none
     - none (lowest +51.9 and +45.7 ps)
     - none (lowest +51.9 ps in the engine)
   * - Scan shift through all 18 chains
     - every bit
     - 7,829 cycles
     - 7,887 cycles
     - 7,887 cycles
   * - ECO's frozen check against the base
     - no change
     - none
     - none
     - 0 changes in six items, 21 nets rerouted
   * - Engine pins against release 1.1
     - equal
     - 153 pins, no difference
     - 153 pins, no difference
     - 153 pins, no difference

Power by class
--------------

From the power checks of the whole runs at TT on the workload at 870 ps
(bit 17 clear), read by ``scripts/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - Class (mW at TT)
     - Release 1.3 engine
     - Release 1.4 engine
     - Release 1.3 top's own cells
     - Release 1.4 top's own cells
   * - SRAM models and estimates
     - 4.29 and 15.19
     - 4.29 and 15.19
     - none
     - none
   * - Flops
     - 6.98
     - 7.14
     - 4.98
     - 5.01
   * - Clock tree
     - 2.67
     - 2.96
     - 2.40
     - 2.46
   * - Clock gates and other logic
     - 5.48
     - 5.39
     - 1.14
     - 1.14
   * - Total
     - 34.61
     - 34.98
     - 8.52
     - 8.61

The spares cost 0.37 mW per engine: 85 uW in the spare flops' own cells
(1.44 uW each), and a tree that reaches them with 25 more buffers. The
block is 8 x 34.979 + 8.61 = 288.44 mW against the goal of 303 mW. The ECO
changes the engine's power by 0.5 uW, since its gates hold still with the
bit clear.

Departures, said plainly
------------------------

- The spares are not listed under ``[[allow]]``: the sign-off command's
  structure check finds nothing to list in them, and it fails an entry that
  matches no finding (``runs/spare.rst``).
- The direct proof of the ECO netlist against the readout RTL gave no answer
  with either synthesis's hints; the proof is the two steps of
  ``runs/metal_eco.rst``.
- The hand-off views are the released block's alone (``make
  handoff-metal-eco``); the base's top views would be written to the same
  folder, and its GDS differs only in the engines' metal.
- The top record runs were started before the engines' runs had passed, so
  their levels checks failed; the release run judged them again.
- The interface note's rate for readout: a flagged or readout record of r
  rows takes 2r + 2 output cycles against 2r + 1 for its cluster at the
  input, so sustained readout of tall clusters runs at about one cluster per
  2r + 2 cycles (review row V2), not the plan's even match. No project case
  measures a sustained readout rate.
