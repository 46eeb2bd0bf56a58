Compact levels: whole runs that recorded release 1.1's figures
==============================================================

Each compact level had one plain whole run with ``--record`` on the layouts
of the third engine floorplan and the top balanced to the engines' mean
register insertion (``runs/compact_outline.rst``). The runs wrote the levels'
rows of ``runs/signoff.csv``, which the release runs are held to.

Engine
------

``signoff run signoff/csu_engine_compact.toml -j 4 --record --out
build/signoff/csu_engine_compact.full`` on the engine built by the flow of
commit 6fd1370 (the record is in commit d993706):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2204 s
   PASS  drc          3 of 3 items passed, 2427 s
   PASS  mutants      2 of 2 items passed, 2660 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=14184 ... power_mw=42.85 period_ns=0.943 setup_slack_ns=0.04185 hold_slack_ns=0.012495 ...
   SIGNOFF PASS csu_engine_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (ECO'd engine)
     - Compact engine
   * - Die
     - 128.952 x 122.580 um, 15,806.9 um2
     - 121.608 x 116.640 um, 14,184.4 um2 (goal 14,226)
   * - Setup at SS (func, shift)
     - +35.2 ps, +2,955 ps
     - +41.9 ps, +2,797 ps
   * - Hold at FF, both modes
     - +11.3 ps
     - +12.5 ps
   * - Static IR drop, VDD and VSS
     - 0.45% and 0.49%
     - 0.34% and 0.34%
   * - Clock slew at registers, TT
     - 35.7 ps
     - 24.6 ps
   * - Clock skew and insertion delay, SS
     - 24.6 ps, 217.3 ps
     - 18.3 ps, 212.1 ps
   * - Power at TT
     - 43.01 mW
     - 42.85 mW
   * - Placed cells, cell area
     - 7,647.9 um2
     - 49,255 cells, 7,597.2 um2
   * - Mutants caught, all and control
     - 86.7% and 85%
     - 86.7% and 85%

The worst cell of both rails is now ``u_norm`` itself (2.38 mV), so the row
ends beside the SRAMs, which the pairs of the compact grid serve, no longer
set the drop. The margin is 0.16% of the 0.5% share on each rail. The
mutation draw is the ECO'd engine's, with the same survivors at the same
statements of the patched RTL (mutants 8, 10, 11, 19, 97, 102 and 105),
which ``make proofs-eco`` and the written arguments cover as for release 1.0
(``proofs/README.rst``).

Top
---

``signoff run signoff/balaton_csu_compact.toml -j 8 --record --out
build/signoff/balaton_csu_compact.full`` on the top built by the flow of
commit 4768f4c, with the configuration of commit d993706 (the engines at the
compact engine's 42.85 mW), after the engine's run:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 729 s
   PASS  drc          3 of 3 items passed, 2691 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=1.3503e+05 ... power_mw=350.75 period_ns=0.943 setup_slack_ns=0.087047 hold_slack_ns=0.011668 ...
   SIGNOFF PASS balaton_csu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (ECO'd top)
     - Compact top
   * - Die
     - 586.656 x 257.580 um, 151,110.9 um2
     - 550.800 x 245.160 um, 135,034.1 um2 (goal 136,000)
   * - Setup at SS (func, shift)
     - +39.8 ps, +854 ps
     - +87.0 ps, +885 ps
   * - Hold at FF, both modes
     - +14.3 ps
     - +11.7 ps
   * - Static IR drop of the top grid, VDD and VSS
     - 1.37% and 1.46%
     - 0.96% and 1.44%
   * - Clock slew at registers, TT
     - 24.9 ps
     - 23.9 ps
   * - Port register skew, SS
     - 9.8 ps
     - 9.5 ps
   * - Power at TT, engines and SRAMs included
     - 352.1 mW
     - 350.8 mW
   * - Mutants caught, all and control
     - 100% and 90%
     - 100% and 90%

The top grid's worst VSS cell is at ``u_engine4`` (10.1 mV), which leaves
0.56% of the 2.0% share; VDD leaves 1.04%. With each engine's 0.34% inside,
the drop from the bumps to the engines' cells is at most 1.78% of the 2.5%
per rail. The top has 84 VDD and 78 VSS bumps on the smaller die (release
1.0: 90 and 84). The setup slack of the top rose with the later clock of its
registers (``runs/compact_outline.rst``); its hold slack fell by 2.6 ps and
stays above the 8 ps of hold uncertainty that the slack already counts.

The mutation draw of the top is the ECO'd top's, with the same two control
survivors (93 in ``u_engine0``'s ``csu_engine_regs``, and 94 in
``u_engine2``'s ``csu_result``). They are listed with the other survivors in
``proofs/README.rst``.

Release run
-----------

``make signoff`` on a clean checkout of commit ddca84d at a path with the
locked files beside it, in an empty build folder, ended with status 0 after
89 min 31 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS csu_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS balaton_csu_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: no level or check failed (each level's verdict ends its run's log)

The lock check passed at both levels (35 locked files compared), which
covers review row C3. The final DEF, netlist, GDS and views of both levels
are the record runs' byte for byte (compared by ``cmp``), so the record
check compared the same layouts. ``make handoff-compact
handoff-compact-check`` in the same build folder afterwards built and read
back 27 files.
