Engine: first routed layout and full sign-off
=============================================

The engine at four lanes was taken through the clock tree, routing on M2 to
M5, fill, extraction, its views and the GDS merge, and then through the
whole sign-off run in both modes (``func`` at 943 ps, ``shift`` at 10 ns).
Scan, the three clock gates, 5% OCV and the specification's uncertainties
are in every figure below.

Layout
------

Global routing left 2 gcell edges over their adjusted capacity, with free
tracks on all of them, and detailed routing ended clean.
The tech LEF of ASAP7 has no antenna rules and the library no diode, so the
antenna step only checks. Fill and decap cells go in before the detailed
route.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 10060 um^2 66% utilization.

The first extracted report of the final stage showed hold at -27 ps on the
SRAM write data. The extraction had not reached the timer (``LPN-0014``,
then ``STA-9772``: no parasitics on the wires), so that report timed bare
pins. The final stage and the view sessions now write the SPEF and read it
back before any report or view.

.. list-table::
   :header-rows: 1

   * - Final stage, extracted
     - Without the SPEF read
     - With it
   * - Setup WNS, SS
     - not valid
     - +21.6 ps
   * - Hold WNS, FF
     - -27.0 ps
     - +9.3 ps
   * - Hold TNS, FF
     - -711.7 ps
     - 0

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 352 s
   PASS  clocks       10 of 10 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1589 s
   FAIL  mutants      1 of 2 items passed, 1749 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for csu_engine: run once with --record, and commit it
   SIGNOFF FAIL csu_engine (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - ``func`` SS
     - +27.1 ps
     - +21.5 ps
   * - ``func`` TT
     - +202.9 ps
     - +14.9 ps
   * - ``func`` FF
     - +238.7 ps
     - +9.1 ps
   * - ``shift`` SS
     - +2,962 ps
     - +21.5 ps
   * - ``shift`` FF
     - +3,360 ps
     - +9.1 ps

Other figures: clock latency 216 ps at SS, skew 15.7 ps, port register skew
10.4 ps, clock-pin slew 23.8 ps at TT, static IR drop 0.45% (limit 0.75%),
power 42.8 mW on the workload (SRAM power as estimated), 0 router and 0 DRC
violations (12,624 markers in rules that stock blocks break too), LVS clean
with the SRAMs as black boxes, 48,956 placed cells and 7,534.8 um2 of cell
area.

The GDS merge then dropped its time stamps so that the same layout streams
to the same bytes. ``drc`` and ``lvs`` passed again on that GDS.

``shift`` mode now times ``scan_en`` through its input delay instead of
holding it at 1, and ``sdc``, ``constrained`` and ``exceptions`` pass in both
modes with that change.

Failures and open items after this run:

- ``mutants``: the testbench catches 22 of 30 mutants of the whole design
  (73.3%, limit 85%) and 80% of the control mutants (limit 70%). The
  survivors lie in ``csu_result`` (state decode, divider, residual), the
  engine registers' margin, the projection's energy hand-over and the solver's
  length count, so the bench needs cases for them. No layout change can
  mend this.
- ``record``: ``runs/signoff.csv`` had no row for the engine. A later run of
  the groups that give recorded figures, with ``--record``, wrote its 16
  figures, the same as above, and a run of ``size``, ``placement`` and
  ``record`` then passed against them.
- Timing through the SRAMs rests on their typical-only views under a 10%
  derate, and IR drop and power on estimated SRAM currents, so those figures
  are estimates. The engine's IR run is fed at its M5 supply pins, not at the
  top's via stacks.
