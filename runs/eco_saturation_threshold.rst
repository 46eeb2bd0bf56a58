ECO: saturation flag and second residual threshold
==================================================

The change after closure (``doc/eco.rst``, and the specification's section
Change after closure) went onto the routed frozen engine as a scripted ECO:
the patched RTL was synthesized with the frozen settings, its netlist was
compared with the frozen one endpoint by endpoint, and only the changed cones
were rebuilt in the routed database. The outline, the pins and the four SRAMs
stayed where they were. All eight instances share the one master, so the top
was then timed again with the new engine views.

How the edits were found
------------------------

Synthesis restructures the whole netlist after any edit: a structural
comparison flagged 6,084 of 8,130 endpoints, and random simulation missed
real changes. Both netlists therefore go through one SAT sweep, and an
endpoint whose cone is proved equal keeps the routed logic. 223 of 8,197
endpoints changed and 69 registers were added. The edit list added 1,019
cells and removed 210; logic already in the routed engine was reused
wherever it was proved equal or complementary. New cells were spread by the
global placer with every other cell locked, since the legalizer alone moved
391 cells by up to 18.8 um and cost 170 ps of setup. Repair could touch only
the new cells, their neighbours on a net and those nets.

.. image:: ../doc/images/csu_engine_eco.png
   :alt: Cells added by the ECO, with the four SRAMs of the engine
   :width: 50%

The added cells stand in two groups: the saturation mask ahead of
``map_word`` west of ``u_map``, and the second cut at the residual registers
east of it, between ``u_map`` and ``u_norm``.

What failed on the way
----------------------

The first whole ECO run (in ``make signoff`` of commit 18e89b3) passed every
check but the clock slew:

.. code-block:: text

   fail slew/func/TT: 61.304 ps (at most 60), u_result.second_threshold_x[5]$_DFFE_PP_/CLK; 15 of 7827 pins over

Each new register took the leaf clock net of the nearest register behind the
same clock gate. The 56 second-threshold registers stand together, and 34 of
them joined one BUFx6f leaf, which went from 22 sinks to 56. Each leaf now
takes at most six new registers, the next nearest leaf taking the rest; the
worst slew at TT fell to 35.7 ps.

Before and after
----------------

All figures are from one ``make signoff`` on a clean checkout of commit
1aee30d (release 1.0) in an empty build folder, which rebuilt the frozen
and the ECO'd levels and ran every whole run; the frozen engine and top and
the ECO'd engine ran under the release bars. The layouts and views of that
run are those of the earlier runs (``make signoff`` of 18e89b3 and ``make
signoff-eco`` of 855b9ef) byte for byte, and their figures are the same.
Timing through the SRAMs, power and IR drop rest on typical-only SRAM views
and estimated SRAM power, so they are estimates.

.. list-table:: Engine (``csu_engine`` and ``csu_engine_eco``)
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Verdict
     - SIGNOFF PASS, 28 passed (``--release``)
     - SIGNOFF PASS, 29 passed (``--release``; frozen outline, pins, pin
       order, ports and placement unchanged)
   * - Cells synthesized, registers
     - 45,877, 7,758
     - 46,539, 7,827
   * - Placed cells, cell area
     - 48,754, 7,524.11 um2
     - 49,779, 7,647.91 um2
   * - Added by the ECO
     -
     - 1,235 cells added (149.30 um2), 210 removed (26.73 um2), 163 resized,
       65 moved, 2,736 nets routed again; 123.80 um2, 1.645% of the frozen
       cell area against 2% (``make csu_engine-eco-area``)
   * - Setup, SS, ``func`` and ``shift``
     - +35.2 ps, +2,960 ps
     - +35.2 ps, +2,955 ps
   * - Hold, FF, both modes
     - +14.0 ps
     - +11.3 ps (a chain hop between two new second-threshold registers)
   * - TNS
     - 0
     - 0
   * - Clock slew, TT
     - 24.0 ps
     - 35.7 ps
   * - IR drop, VDD and VSS (limit 0.5%)
     - 0.45% and 0.49%
     - 0.45% and 0.49%
   * - Power, TT
     - 42.83 mW
     - 43.01 mW
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
   * - Equivalence
     - final netlist = RTL
     - final netlist = patched RTL (``make csu_engine-eco-equiv``)

.. list-table:: Top with eight engines (``balaton_csu`` and ``balaton_csu_eco``)
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Layout
     - routed top
     - the same DEF and netlist, byte for byte (``make
       balaton_csu-eco-unchanged``): the top met timing with the new engine
       views, so no repair round ran
   * - Flow timing with the new views
     -
     - SS setup +37.2 ps, FF hold +14.6 ps
   * - Verdict
     - SIGNOFF PASS, 29 passed (``--release``)
     - SIGNOFF OPEN, 28 passed, open on ``frozen`` only (a tool row, below)
   * - Setup SS (``func``, ``shift``), hold FF
     - +39.8 ps, +854 ps, +14.3 ps
     - +39.8 ps, +854 ps, +14.3 ps
   * - TNS
     - 0
     - 0
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.36% and 1.46% (42.83 mW per engine)
     - 1.37% and 1.46% (43.01 mW per engine, the ECO'd engine's run)
   * - Power, TT, engines and SRAMs included
     - 350.6 mW
     - 352.1 mW
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - Mutants caught, all and control
     - 100% and 95%
     - 100% and 90%

.. list-table:: Flat, both levels (``make flat-timing`` and ``make flat-timing-eco``)
   :header-rows: 1

   * - Mode and corner
     - Frozen setup, hold
     - ECO setup, hold
   * - ``func``, SS
     - +24.2 ps, +31.8 ps
     - +24.2 ps, +30.3 ps
   * - ``func``, FF
     - +183.4 ps, +13.9 ps
     - +180.2 ps, +12.1 ps
   * - ``shift``, SS
     - +853.5 ps, +31.8 ps
     - +853.5 ps, +30.3 ps
   * - ``shift``, FF
     - +896.6 ps, +13.9 ps
     - +896.6 ps, +12.1 ps

Clock slew at every tree pin passed at each corner and mode (worst 55.8 ps
at TT in the ECO'd engines), the scan shift ran through all 18 chains of the
ECO'd layouts (7,873 cycles, 64,150 bits compared), and the four-state runs
of the patched RTL and of both ECO'd layout netlists passed.

Open
----

- The ECO top's ``frozen`` check stops with "frozen.start is the final layout
  itself", because the ECO left the routed top as it was; sign-off 1.6d
  stops the same way. The row ``balaton_csu_eco:frozen:run`` in
  ``signoff/pending`` keeps it open, and ``make balaton_csu-eco-unchanged``
  (passed in the same run) stands in. So the ECO top had a plain whole run,
  not a release run.
- Earlier versions of this record listed two more items, now closed: the
  ECO top's whole run, unfinished then, is the one above; and the floorplan
  and scan checks now run on the ECO'd engine's routed database in ``make
  signoff-eco`` (Vt mix 15.8% SLVT, layers, macros and chains pass; the
  ECO'd top is the frozen layout, whose checks pass).
