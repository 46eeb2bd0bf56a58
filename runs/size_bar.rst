Size check at the locked bar
============================

The sign-off command's size check allows ``size_ratio`` times the limits'
``cells``, 1.5 by default. The locked limits of the base and speed-grade
levels (``signoff/csu_engine.limits.toml``, ``csu_engine_fast.limits.toml``,
``balaton_csu.limits.toml``, ``balaton_csu_fast.limits.toml``) now set
``size_ratio = 1.0``, so the bar is 52,000 cells per engine and 26,000 at the
top, twice the requirements' estimates of 26,000 and 13,000, as the limits'
comments state. Before, it stood at 78,000 and 39,000. The compact,
low-power, spare and ECO levels take the bar through their includes. No
other limit changed.

The locked files were copied again with ``rsync -rl --exclude pending`` and
committed alone (e3da1b3); ``signoff lock`` then passed ("0 of 39 locked
files are missing or changed", LOCK PASS).

Lock and size checks
--------------------

``signoff run signoff/LEVEL.toml --only lock,size --out build/size/LEVEL``
for each level, one call at a time, on the working build of e3da1b3 on a new
machine with an empty build folder. The synthesized netlists were rebuilt
from the committed files by the levels' ``-synth`` targets (and
``build/readout/synth/synth.v``). The top's size check reads the engines'
Liberty views: the first calls for ``balaton_csu_spare`` and
``balaton_csu_metal_eco``, made before any engine was laid out, failed
("ERROR size 0 of 1 items passed", "corner SS: there is no file
build/spare/csu_engine/views/csu_engine_SS.lib", and the same for
``build/readout``). The engine layouts of the earlier levels were therefore
rebuilt first (``make balaton_csu-eco``, ``csu_engine_compact-views``,
``csu_engine_lp-views``, ``csu_engine_fast-views``). The release 1.4 tops
were judged in the whole runs of the release run below.

*Synthesized* is the netlist's whole count (the figure ``synth_cells``),
*counted* the check's count, buffers and ties aside, against the bar.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Counted
     - Registers
     - Bar
     - lock, size
   * - ``csu_engine`` (1.0, frozen)
     - 45,877
     - 45,820
     - 7,758
     - 52,000
     - pass, pass
   * - ``csu_engine_eco`` (1.0, ECO)
     - 46,539
     - 46,457
     - 7,827
     - 52,000
     - pass, pass
   * - ``csu_engine_compact`` (1.1)
     - 46,539
     - 46,457
     - 7,827
     - 52,000
     - pass, pass
   * - ``csu_engine_lp`` (1.2)
     - 42,818
     - 42,739
     - 7,827
     - 52,000
     - pass, pass
   * - ``csu_engine_fast`` (1.3)
     - 41,829
     - 41,738
     - 7,827
     - 52,000
     - pass, pass
   * - ``csu_engine_spare`` (1.4 base)
     - 41,829
     - 41,738
     - 7,827
     - 52,000
     - pass, pass
   * - ``csu_engine_metal_eco`` (1.4, the readout RTL synthesized)
     - 43,295
     - 43,200
     - 7,828
     - 52,000
     - pass, pass
   * - ``balaton_csu`` (1.0, frozen)
     - 11,924
     - 11,921
     - 3,529
     - 26,000
     - pass, pass
   * - ``balaton_csu_eco`` (1.0, ECO)
     - 11,924
     - 11,921
     - 3,529
     - 26,000
     - pass, pass
   * - ``balaton_csu_compact`` (1.1)
     - 11,924
     - 11,921
     - 3,529
     - 26,000
     - pass, pass
   * - ``balaton_csu_lp`` (1.2)
     - 11,924
     - 11,921
     - 3,529
     - 26,000
     - pass, pass
   * - ``balaton_csu_fast`` (1.3)
     - 11,931
     - 11,928
     - 3,529
     - 26,000
     - pass, pass

Every level passes the size check under the bar. No level is listed in
``signoff/pending`` for size.

The release 1.4 levels were also judged whole: ``make signoff
SIGNOFF_JOBS=3`` on a clean checkout of e3da1b3, with the locked files
beside it and an empty build folder, ended with status 0 after 57 min
(3,418 s). All four levels are SIGNOFF PASS under the release bars, the lock
and size checks passing in each (engine levels 29 and 30 checks passed, tops
30 each):

.. code-block:: text

   csu_engine_spare       size  41738 cells (at most 52000), buffers and ties aside; 52000 planned
   csu_engine_metal_eco   size  43200 cells (at most 52000), buffers and ties aside; 52000 planned
   balaton_csu_spare      size  11928 cells (at most 26000), buffers and ties aside; 26000 planned
   balaton_csu_metal_eco  size  11928 cells (at most 26000), buffers and ties aside; 26000 planned

``signoff run signoff/LEVEL.toml --only lock,size --out build/size/LEVEL``
for the two tops in that build folder afterwards: lock and size pass,
``synth_cells`` 11,931 at both. Every other figure of the README's table
that these runs give equals release 1.4's release run at 125e4d9.

Release 1.3 was judged whole in the same way: ``make signoff-1.3
SIGNOFF_JOBS=2`` on another clean checkout of e3da1b3 ended with status 0
after 59 min (3,539 s), ``csu_engine_fast`` SIGNOFF PASS under the release
bars with 29 checks passed (size: "41738 cells (at most 52000)") and
``balaton_csu_fast`` with 30 ("11928 cells (at most 26000)"). Its table
figures equal release 1.3's release run at e27e273 (setup +26.5 and
+58.7 ps, hold +13.1 and +13.6 ps). The two calls ran side by side on the
15 cores for most of an hour, with the load near 20.

Against the requirements' estimates
-----------------------------------

The size check passes, but the netlists are not the size that the
requirements estimate. Release 1.3's engine netlist, which the 1.4 base and
the released engines carry, is 41,829 cells against 26,000 (1.61 times); the
readout RTL synthesizes to 43,295. The top's logic is 11,931 against 13,000
(0.92 times). The unit is 8 x 41,829 + 11,931 = 346,563 cells against about
221,000 (1.57 times); release 1.0's frozen unit was 8 x 45,877 + 11,924 =
378,940.

``make csu_engine_fast-units`` synthesizes release 1.3's engine RTL once more
with the same settings but its units kept as modules; synthesis's cell report
(``build/fast/units/synth.cells``) then gives each module's own cells and
area. Two calls gave the same netlist byte for byte. From that report (the
tracker's total adds the correlator, solver and template address unit that
it holds; the engine's own area holds the four SRAMs, 2,407.9 um2):

.. list-table::
   :header-rows: 1

   * - Module
     - Own cells
     - With the modules below
     - Share of 45,136
     - Own area (um2)
   * - ``csu_engine``
     - 225
     - 45,136
     - 100%
     - 2,442.5
   * - ``csu_tracker``
     - 8,508
     - 29,999
     - 66.5%
     - 1,271.1
   * - ``csu_solver``
     - 16,593
     - 16,593
     - 36.8%
     - 2,305.5
   * - ``csu_result``
     - 6,791
     - 6,791
     - 15.0%
     - 943.8
   * - ``csu_correlator``
     - 4,833
     - 4,833
     - 10.7%
     - 657.4
   * - ``csu_engine_regs``
     - 3,358
     - 3,358
     - 7.4%
     - 495.4
   * - ``csu_projection``
     - 3,115
     - 3,115
     - 6.9%
     - 455.4
   * - ``csu_ingest``
     - 1,648
     - 1,648
     - 3.7%
     - 364.5
   * - ``csu_template_addr``
     - 65
     - 65
     - 0.1%
     - 8.7

The kept boundaries cost 3,307 cells against the flat netlist (45,136
against 41,829), and the register block's exception from the inferred gates
names no register in this netlist, so the figures give the shares, not the
layout's counts. The solver's exact arithmetic (cross term, amplitudes,
numerator, determinant and their normalization) is the largest unit at
16,593 cells, more than half the estimate for the whole engine; the
tracker's own schedule, look-ahead compare and bests are 8,508, the result
unit's choice, residual cut, pairing and amplitudes at the wide width 6,791,
and the correlator at 4 lanes 4,833. Registers are 7,827 of the flat netlist's cells (19%), kept by
name and polarity. The first synthesis (``runs/first_synthesis.rst``) found
the same order at the RTL of that time and 4 lanes only 1,535 cells smaller
than 8.
