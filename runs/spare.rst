Release 1.4: ECO-ready base runs
================================

The base is release 1.3's synthesized netlists laid out again with spare
groups placed and fixed before the rest, on release 1.3's outline, pins and
clocking, at 870 ps. These are the runs that decided it. Timing figures come
from ``scripts/timing_survey.tcl`` on each routed database with its own
extracted parasitics, one corner a session, unless a run names the sign-off
command or the flat checks (``make flat-timing-spare``,
``clock-slew-spare``). Power figures rest on the SRAM models and estimates
and are estimates.

Spare groups
------------

``flow/common/spares.tcl`` places the groups on the powered rows at the grid
stage. Every input of a group sits on the group's TIELOx1 net. The first
placement put every spare flop's clock pin on nothing, because the loop that
connects inputs took only signal pins, and the clock stage stopped in the
chain reorder with no clock net on the spare flops. Clock pins are
connected since. On the routed base (``make csu_engine_spare-spares``,
``balaton_csu_spare-spares``):

.. code-block:: text

   csu_engine   spare groups: 59, cells 767, area 84.30 um2
                spare share: 1.14% of 7371.2 um2 (limit 2.0%)
                coverage INVx1: 23.9 um at most from a placed cell to a free spare
                coverage SDFHx1: 22.3 um at most from a placed cell to a free spare
   balaton_csu  spare groups: 24, cells 312, area 34.29 um2
                spare share: 1.22% of 2815.0 um2 (limit 2.0%)
                coverage SDFHx1: 14.0 um at most from a placed cell in the fences (15115 cells)
                coverage SDFHx1: 267.1 um at most from a placed cell outside them (2442 cells)

Every group holds every kind, so the distances of the kinds differ only by
each cell's place in its group: 21.5 to 23.9 um in the engine and 13.2 to
14.6 um in the top's fences. The cells outside the fences are the row
channel's bus repeaters, which no ECO of the top's logic would touch. In the
engine, 10 grid points fell on SRAMs and were dropped.
``scripts/check_spares.py`` compares every spare's master, place and tie
pins at the routed base with the grid stage (``SPARES 767 cells, 0 off their
tie nets: PASS``), and failed on a copy of the routed DEF with one XOR2
moved by 100 um.

First base layout
-----------------

The first routed base engine met 870 ps (survey WNS +21.8 ps) but failed the
hold rule: one hold buffer had 29.3 ps of setup slack at SS, against the
rule's 30 ps.

.. code-block:: text

   hold_on_setup hold3868                                 setup_slack_ps    29.3
   hold_rule limit_ps 30 under 1 lowest_setup_ps 29.266418
   HOLD RULE FAIL

``hold3868`` sat right behind ``u_tracker.u_solver.fit_num_m[5]`` and drove
the scan hop into ``u_tracker.u_correlator.accumulated[1]`` and
``rebuffer748``. That buffer serves the short path to
``u_tracker.look1_fit[150]`` and the setup-critical paths to
``u_tracker.look1_left[1]``, so the hold delay that the first two needed lay
on the segment that the last one shares. The clock and route stages of the
base now give hold repair a setup margin of 45 ps (30 ps for the rule and
about 15 ps for the step from estimated to extracted wires), so that it pads
nowhere that leaves less. The first base top had the same fault in a worse
form: four hold buffers (110 ps) on the paths from ``out_ready`` to the
merger's spare entry, which left them 7.5 ps of setup slack, and 13 hold
buffers under 30 ps. The base top takes the same margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - First base
     - Base
   * - Engine WNS at SS (survey)
     - +21.8 ps
     - +27.6 ps
   * - Engine hold buffers, lowest setup slack through one
     - 2,044, +29.3 ps (rule fails)
     - 2,001, +51.9 ps
   * - Engine SLVT share
     - 29.7%
     - 25.6%
   * - Top WNS at SS (survey)
     - +7.5 ps
     - +45.4 ps
   * - Top hold buffers under 30 ps of setup slack
     - 13 (rule fails)
     - 0, lowest +45.7 ps

Release 1.3 rebuilt
-------------------

The flow changes of the base (the hold repair's setup margin and the SRAM
gate feed buffer, both off unless the base's settings set them) change the
stamps of release 1.3's stages. Release 1.3's layouts were rebuilt once from a
clean checkout of 4fa43ab in a scratch build folder: synthesized netlists,
placement, tree, final DEF, netlist, SPEF and GDS of both levels, and the
engine's abstract, three Liberty views, netlist view and clock file, are
byte for byte those of release 1.3's release build.

Clock tree and SRAM gates
-------------------------

In the base, the SRAM gates of ``u_tmpl_b`` and ``u_norm`` stood 36.9 and
36.0 um from the buffers that drive their feeds, and each got a BUFx12f of
its own halfway along. ``u_tmpl_a``'s gate, whose feed ran about 60 um in
release 1.3, found a feed 8.2 um away in the base's tree and needed none.
The clock inputs of the SRAM gates, worst of the eight engines, flat at SS
(``make clock-slew-spare``; release 1.3 from the same script on release
1.3's flat netlists):

.. list-table::
   :header-rows: 1

   * - Gate clock input
     - Release 1.3
     - Base
   * - ``u_tmpl_a``
     - 57.2 ps
     - 15.8 ps
   * - ``u_tmpl_b``
     - 41.2 ps
     - 12.1 ps
   * - ``u_norm``
     - 39.1 ps
     - 11.7 ps
   * - ``u_map``
     - 36.4 ps
     - 25.0 ps

The worst tree pin of the base block at SS is the top's
``clk_trunk_east_buf/A`` (48.9 ps), and of each engine the output of
``u_tmpl_a``'s SRAM buffer (47.7 ps). The feed buffers make the two SRAMs
later: the SRAM clock pins are +7.5 (``u_map``), +13.0 (``u_tmpl_a``),
+31.8 (``u_tmpl_b``) and +33.8 ps (``u_norm``) after the registers' mean at
SS (release 1.3: +1.4 to +24.7 ps), with no failing path to or from an SRAM.

Tracker skew
------------

Release 1.3's leaves behind the tracker's gate spread over 24.2 ps at SS.
Of its survey's 100 worst setup paths, 82 run from tracker register to
tracker register. Their capture clock less their launch clock averages
+0.4 ps (-9.0 to +11.6 ps): 40 paths gain 115.8 ps in all from the skew and
42 lose 86.8 ps. The worst path, ``look1_fit[145]`` to
``look1_right[1][29]`` (+24.1 ps), gains 9.1 ps. So the tree builder did
spend skew on single paths, but across the worst paths the spread is not
useful skew: it gives about as much as it takes. In the base the spread is
16.5 ps; 78 of the 100 worst paths are tracker paths, with capture less
launch averaging -1.4 ps (-6.9 to +7.4 ps), 26 gaining 64.4 ps and 52 losing
172.1 ps, and the worst is +27.6 ps.

Checks
------

- The sign-off command's structure check passed on the base engine with no
  ``[[allow]]`` entry. A trial with ``[[allow]] what = "constant_output",
  names = ["spare_g*"]`` failed it: ``fail listed: 1 [[allow]] names that
  match no finding: constant_output spare_g*``. The spares' outputs have no
  net, and the tie cells drive their inputs, so the configurations list no
  spare.

- Equivalence of the routed base engine with release 1.3's RTL
  (``make csu_engine_spare-equiv``): EQUIVALENT. The 58 unused spare flops
  have no partner and nothing reads them.
- Floorplan, scan and clock gate checks (``make csu_engine_spare-checks``,
  ``balaton_csu_spare-checks``): pass. Utilization counts the spares, from
  the grid stage: engine 62.11%, top fences 61.03% (west) and 60.83% (east),
  which the base top's check holds to 61.0%.
- Pins against release 1.1 (``make csu_engine_spare-pins``): 153 pins, 0
  differences.
- Four-state run of both base netlists: ``XCHECK PASS: 1782 cycles checked
  of 1790``. Scan shift through the 18 chains with the spare flops in them:
  ``SCAN PASS after 7887 cycles`` (release 1.3: 7,829), engine chains 3,943
  flops each.
- Flat timing, both modes: SS setup +27.6 ps, FF hold +10.8 ps (release 1.3:
  +22.6 and +9.4 ps). Clock slew at every tree pin: 48.9 ps at SS, 36.0 ps at
  TT, 31.9 ps at FF in the engines (all pass).
- Timing surveys, hold rule: engine +51.9 ps, top +45.7 ps (pass). FF in
  the engine alone: +11.7 ps.

Stopped runs
------------

- A plain whole run of ``csu_engine_spare`` on the first base layout was
  stopped by hand after 16 checks had passed (structure, LVS and the rest),
  when the hold rule's failure called for a new layout; its folder was used
  again by the next run.
- A second plain whole run of ``csu_engine_spare`` (on the final base) and
  one of ``csu_engine_metal_eco`` were stopped by hand after their timing,
  frozen, LVS and equivalence checks had passed, to start the record runs at
  once; the readout case's patch was then extended, which changes the ECO
  level's bench runs.
- The first run of the base levels' layout checks was stopped when the base
  top was laid out again with the hold repair's margin; the checks were run
  again on the final top.

Record runs
-----------

Plain whole runs with ``--record`` (``build/signoff/csu_engine_spare.full``,
``balaton_csu_spare.full``), which wrote the base levels' rows of
``runs/signoff.csv``. The top's run was started while the engine's was
still running, to save its hour, and its levels check, which reads the
engine's run when the top's run starts, found none that had passed: every
other check passed, and the record holds the layout's figures. The release
run judges both levels again under the release bars.

.. code-block:: text

   SIGNOFF PASS csu_engine_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL balaton_csu_spare (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
        fail csu_engine: no run of its own has judged this GDS; see 'signoff help levels'

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Base
   * - Engine setup at SS, hold at FF (sign-off)
     - +26.5 ps, +13.1 ps
     - +37.7 ps, +10.9 ps
   * - Engine cell area
     - 7,371.2 um2
     - 7,458.9 um2
   * - Engine power at TT (estimate)
     - 34.61 mW
     - 34.98 mW
   * - Engine static IR drop, VDD and VSS
     - 0.23% and 0.24%
     - 0.23% and 0.23%
   * - Engine SLVT share, utilization with spares
     - 29.6%, 61.36%
     - 25.6%, 62.11%
   * - Engine mutants, all and control
     - 93.3% and 85%
     - 93.3% and 85%
   * - Spread behind the tracker's gate, SS (survey)
     - 24.2 ps
     - 16.5 ps
   * - Worst spread of any other gated net, SS (survey)
     - 18.4 ps (projection)
     - 10.0 ps (register block)
   * - Flat setup at SS, hold at FF, both modes
     - +22.6 ps, +9.4 ps
     - +27.6 ps, +10.8 ps
   * - Clock slew at a tree pin, flat SS, TT, FF
     - 57.2, 48.6, 45.6 ps
     - 48.9, 40.4, 36.7 ps

The ungated net of the engine (the flops that no gate drives, the 59 spare
flops among them) spreads over 20.3 ps at SS (release 1.3: 17.9 ps).

Power by class of the engine at TT (``scripts/power_breakdown.py`` on the
whole runs' power checks):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.3
     - Base
   * - SRAM models
     - 4.29
     - 4.29
   * - SRAM estimates
     - 15.19
     - 15.19
   * - Flops
     - 6.98
     - 7.14
   * - Clock tree
     - 2.67
     - 2.96
   * - Clock gates
     - 0.05
     - 0.05
   * - Other logic
     - 5.43
     - 5.34
   * - Total
     - 34.61
     - 34.98
   * - Leakage, inside the above
     - 0.73
     - 0.72

The 59 spare flops draw 85.2 uW in their own cells at TT (1.44 uW each),
and the tree that reaches them 25 buffers more than release 1.3's (610
against 585), so the base costs 0.37 mW per engine of the 2.19 mW of
headroom under the goal of 36.8 mW. The spare gates draw 0.7 uW in all.
