Release 1.3: speed-grade runs
=============================

Release 1.3 is release 1.2's function, outline, pins and clocking at 870 ps
at SS. These are the runs that decided it. Timing figures come from
``scripts/timing_survey.tcl`` on each routed database with its own
extracted parasitics, one corner a session (SS for setup, FF for hold),
unless a run names the sign-off command or the flow's own report. Power
figures are the sign-off command's power check at TT on the workload, which
rests on the SRAMs' Liberty models and the SRAM estimates, so every power
figure is an estimate.

Release 1.2 at 870 ps
---------------------

Release 1.2's routed levels were timed first at 870 ps, in the sign-off
command's timing check on the speed-grade configurations pointed at release
1.2's build (``signoff run signoff/balaton_csu_fast.toml -D release=lp
--only slack``, its own folder) and in the survey (``make
fast-survey-before`` holds the survey's commands; the figures below were
taken with the same script on release 1.2's build folders).

.. code-block:: text

   balaton_csu_fast, release 1.2's top at 870 ps (sign-off, slack only)
   fail setup/func/SS: -0.00288 ns (at least 0), out_ready to u_merger/out_data[24]$_DFFE_PP_/D;
        5 of 7714 endpoints miss, by 0.006695 ns in all
   fail min_period/func/SS: -0.056353 ns (at least 0), u_engine0/clk; 8 of 8 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure at SS, 870 ps
     - Release 1.2 engine
     - Release 1.2 top
   * - WNS, TNS, failing endpoints
     - -56.4 ps, -7.98 ns, 405
     - -7.9 ps, -0.09 ns, 22
   * - Failing endpoints by unit
     - ``u_solver`` 218, ``u_tracker`` 81, ``u_result`` 47,
       ``u_correlator`` 36, ``u_projection`` 23
     - ``u_merger`` (from ``out_ready``) 22
   * - Endpoints within 73 ps of the limit at 943 ps
     - 405
     - 22
   * - By slack band at 870 ps
     - -75 to -50: 5, -50 to -25: 135, -25 to -10: 140, -10 to 0: 125
     - -10 to 0: 22
   * - 100 worst paths: cells, SLVT share, hold buffers
     - 2,183 cells (depth 19 to 25), 54% SLVT, 17 hold buffers (546 ps)
       on 17 paths
     - 999 cells, 62% SLVT, 315 hold buffers (8,838 ps) on 96 paths
   * - Hold buffers in all, and with under 30 ps of setup slack
     - 1,927, 7
     - 1,181, 9
   * - Leaf spread per gated net
     - tracker 12.0 ps (3,305 registers), projection 5.4, registers 5.0,
       ungated 21.1, inferred gates at most 6.6
     - one tree, 14.4 ps over 3,529 registers
   * - Boundary paths inside the level
     - inputs at most 180 ps, outputs at most 147 ps, against 348 ps
     - ``out_ready`` to the output register 278 ps
   * - SRAM paths
     - from ``u_map`` +10.7 ps, to ``u_map`` +105 ps
     - engine pins from the merger's side +81 ps

The engine's failing endpoints lie in every arithmetic stage: the solver's
first and third product stages (-56.4 and -47.2 ps), its cross term
(``cross_quarter`` -48.3 ps), weights and numerator, the look-ahead products
(``look1_right`` -51.5 ps) and compare, the correlator's products (-49.6 ps),
the tracker's address stage (-32.0 ps), the result unit's shared multiplier,
choice and cut (-9.9 to -31.9 ps), and the projection's square and sums
(-2.1 to -42.8 ps). The worst path, ``u_correlator.d2[4]`` to
``u_solver.stage1_p2_low[18]``, starts through ``hold2595`` (BUFx2, 30.6 ps).
Its launch and capture leaves arrive at 262.4 and 260.1 ps late and 220.1
and 218.8 ps early at SS, so they differ by 2.3 ps; the report's 43.6 ps is
the tree's early and late spread, of which the reconvergence credit gives
22.9 ps back.

The top's failing paths run from ``out_ready`` through four hold buffers
(118.7 ps: one at the port, three between the first gate and the load
enable) to the output register's load enables. Hold at FF held at 870 ps
(engine +12.3 ps, top +11.6 ps), as it does not depend on the period.

Synthesis at 870 ps
-------------------

The release 1.2 netlist was built for 943 ps, where synthesis stops
improving a path once it meets. The same RTL was synthesized for 870 ps at
the tool's default effort and at the high effort, and each netlist was laid
out with release 1.2's settings and the period at 870 ps (trial folders,
not kept):

.. list-table::
   :header-rows: 1

   * - Engine netlist
     - Cells, area (synthesized)
     - Setup at SS after placement (flow)
     - Setup at SS, hold at FF, routed
     - SLVT share
     - Routed area
   * - Release 1.2, built for 943 ps
     - 42,822, 8,768.7 um2
     - (at 943 ps) +20.1 ps
     - -56.4 ps, +12.3 ps
     - 19.5%
     - 9,852 um2
   * - Built for 870 ps, default effort
     - 43,401, 8,810.9 um2
     - +15.1 ps
     - +19.4 ps, +13.4 ps (flow)
     - 23.9%
     - 10,020 um2
   * - Built for 870 ps, high effort
     - 41,833, 8,713.9 um2
     - +14.9 ps
     - +22.6 ps, +13.6 ps
     - 29.6%
     - 9,893 um2

The high effort was taken: it closes with the most margin in the least
area. No register level is added (specification, section Speed grade at
1.15 GHz (release 1.3), and review row S1). The trial's power check failed
on its workload ("the workload test=workload,cases=cases runs clk at
0.943 ns, and the mode func signs it off at 0.87 ns", 1,045 s): every bench
run takes the design description's period, so the speed-grade descriptions
give the clock 0.870 ns.

Speed-grade engine and top
--------------------------

``make csu_engine_fast-views csu_engine_fast-gds balaton_csu_fast-gds``
built both levels (the high-effort netlist, byte for byte the trial's, and
its placement too). The assertion patch of review row R6 leaves both
synthesized netlists byte for byte as they were, so every layout stands.
Both routed with no violation and no antenna fault.

.. list-table::
   :header-rows: 1

   * - Figure, 870 ps
     - Release 1.2 engine
     - Release 1.3 engine
     - Release 1.2 top
     - Release 1.3 top
   * - WNS and TNS at SS
     - -56.4 ps, -7.98 ns
     - +22.6 ps, 0
     - -7.9 ps, -0.09 ns
     - +59.9 ps, 0
   * - Worst hold at FF
     - +12.3 ps
     - +13.6 ps
     - +11.6 ps
     - +14.1 ps
   * - Endpoints within 73 ps
     - 930
     - 528
     - 239
     - 18
   * - Hold buffers in all
     - 1,927
     - 2,045
     - 1,181
     - 1,108
   * - Hold buffers on the 100 worst setup paths
     - 17 (546 ps)
     - 0
     - 315 (8,838 ps)
     - 145 (4,260 ps)
   * - Lowest setup slack through a hold buffer
     - -56.4 ps
     - +37.7 ps
     - -7.9 ps
     - +59.9 ps
   * - SLVT share (Vt mix check)
     - 19.5%
     - 29.6%
     - 6.9%
     - 4.1%
   * - Utilization
     - 61.85%
     - 61.36%
     - 59.70% west, 59.95% east
     - 59.83% west, 59.94% east
   * - Leaf spread per gated net
     - tracker 12.0 ps
     - tracker 24.2, projection 18.4, registers 10.0, ungated 17.9 ps
     - 14.4 ps
     - 14.7 ps

The engine's worst paths are now the projection's square (+22.6 ps), the
look-ahead products (+24.1 ps) and the result unit's multiplier (+24.4 ps);
none carries a hold buffer. The tree came out at 239.8 to 262.8 ps with
23.0 ps of skew (release 1.2: 259.8 to 274.1 ps), and the registers' mean
insertion at SS fell to 236.58 ps (253.07). The tree builder spends skew on
the data paths within its 25 ps limit, so the leaves behind the tracker's
gate spread over 24.2 ps. The SRAM clock pins lie +1.4 to +24.7 ps after
the registers' mean at SS, +0.5 to +18.0 ps at TT and -0.5 to +16.4 ps at FF
(views stage), later than in release 1.2 (at most +14.5 ps) because the
registers' mean fell; paths from the SRAMs keep +87.9 ps and paths into
them +120.9 ps.

The top's balance put the west column at -4.4 ps and the east column at
+8.1 ps against the engines' mean of 526.7 ps (clock stage estimate; 525.7
and 539.0 ps measured after the tree against 527.6 ps). Its worst paths run
from ``out_ready`` to the spare entry, +59.9 ps with two hold buffers
(63 ps); to the output register the paths keep +66.8 ps and more. The
output register and the spare entry are clocked at 542.0 to 545.1 ps late
at SS, 1.3 to 4.4 ps after the top registers' mean of 540.7 ps (release 1.2:
552.7 to 556.8 ps against 552.9 ps). Hold at FF is +14.1 ps, and none of the
100 worst hold paths carries a hold buffer.

Balanced trees (failed)
-----------------------

The engine's clock stage was run once more on the speed-grade placement
with the tree's skew bounded to 12 ps (trial, not kept): skew 9.5 ps,
latency 258.1 to 267.5 ps, the tracker's spread 7.1 ps, setup +22.7 ps and
hold +13.2 ps. But SLVT rose to 33.5% of cells ("FAIL SLVT share 33.5% is
over 32%"), one hold buffer kept only 27.5 ps of setup slack (the survey's
rule fails), and 16 hold buffers lay on the 100 worst setup paths. The
builder's own tree stays (review row S2).

The hold rule on bad inputs
---------------------------

The survey's rule (every hold buffer keeps at least 30 ps of setup slack at
SS) failed on release 1.2's engine at 870 ps (7 buffers, the lowest at
-56.4 ps), on release 1.2's top at 870 ps (9, the lowest at -7.9 ps) and on
release 1.2's engine at 943 ps (2, the lowest at +16.6 ps), and passed on
both speed-grade levels.

The loop assertion on a bad input
---------------------------------

The patched tracker was run in the bench (``test=small``, the simulator on
the speed-grade RTL): BENCH PASS, engine cycles 157. A copy in which the
step end passes one register before it reaches the tracks (the loop grows to
15 cycles) still gave BENCH PASS with every record right and engine cycles
159, and neither ``loop_latency`` nor ``compare_one_cycle`` fired, but
``step_follows`` failed 141 times ("concurrent assertion failed ...
csu_tb.dut.u_engine0.u_tracker.step_follows").

Project checks of the speed-grade layouts
-----------------------------------------

``make csu_engine_fast-equiv csu_engine_fast-checks balaton_csu_fast-checks
csu_engine_fast-pins xcheck-fast flat-timing-fast clock-slew-fast
scan-sim-fast xcheck-netlist-fast proofs-fast`` passed on the layouts above,
before the assertion patch (the netlists are the same after it):
equivalence of the routed engine with its RTL (EQUIVALENT, with the gates'
hints), utilization, keep-outs, Vt mix, layers, macros, chains, clock gates,
153 pins with no difference from release 1.1, four-state runs of the RTL
and of both layout netlists (1,782 of 1,790 cycles checked), scan shift in
7,829 cycles, flat timing (SS setup +22.6 ps, FF hold +9.4 ps) and clock
slew (worst 57.2 ps at SS, 48.6 ps at TT and 45.6 ps at FF, at the clock
input of ``u_tmpl_a``'s SRAM gate), and the mutant proofs.

Record runs
-----------

Plain whole runs with ``--record``, from the build above (each its own
``--out``), the top's after the engine's:

.. code-block:: text

   SIGNOFF PASS csu_engine_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_mw=34.611 period_ns=0.87 setup_slack_ns=0.026478 hold_slack_ns=0.013106
   SIGNOFF PASS balaton_csu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power_mw=285.41 period_ns=0.87 setup_slack_ns=0.058674 hold_slack_ns=0.013597

The engine's figure went into the top's configuration (34.611 mW; ``make
balaton_csu_fast-engine-power``: difference 0.0000 mW). IR drop: engine
0.23% and 0.24%, top grid 0.77% and 1.16%. Clock slew at the registers at
TT: engine 27.3 ps, top 23.3 ps. Mutants: engine 93.3% and 85% (the draw
and outcomes of release 1.2, survivors 8, 19, 97, 102, 105), top 100% and
90% (survivors 93 and 94).

Power by class at TT, at each release's period (``scripts/power_breakdown.py``
on the whole runs; estimates):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.2 engine, 943 ps
     - Release 1.3 engine, 870 ps
     - Release 1.2 top's cells
     - Release 1.3 top's cells
   * - SRAM models
     - 4.01
     - 4.29
     - none
     - none
   * - SRAM estimates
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
   * - Gates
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

The engine's cells draw 19.42 mW against release 1.2's 17.69 mW scaled to
870 ps (19.18 mW), so the speed grade costs 0.24 mW per engine of the
2.3 mW budgeted; the top's cells draw 8.52 mW against 8.60 mW scaled. The
block is 8 x 34.611 + 8.52 = 285.41 mW, 17.6 mW under its goal. The flops
behind a gate are release 1.2's (7,139 of 7,827), and the gates open as
often (tracker 83.2%, SRAM gates 34.8, 34.8, 33.4 and 18.3%).

Release run
-----------

``make signoff`` on a clean checkout of e27e273 at a folder beside the
locked files, in an empty build folder: exit 0 after 5,822 s (97 min).

.. code-block:: text

   SIGNOFF PASS csu_engine_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ENGINE POWER csu_engine: 34.611 mW in signoff/balaton_csu_fast.toml, 34.6110 mW measured ... PASS
   SIGNOFF PASS balaton_csu_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: no level or check failed (each level's verdict ends its run's log)

Every project check passed (the same lines as above: equivalence, pins,
both surveys' hold rule, floorplan, scan and clock gate checks, four-state
runs, scan shift in 7,829 cycles, flat timing, clock slew, proofs). Both
levels' synthesis netlists, final DEF, netlist, SPEF and GDS and the
engine's abstract, Liberty views and clock file are byte for byte those of
the record build. ``make handoff-fast handoff-fast-check`` in the same build
folder built and read back the 27 hand-off files; their constraints read
``set csu_period 870`` and the engine's port budgets 522 ps.

Release 1.2 rebuilt
-------------------

Release 1.2's layouts were rebuilt once from a clean checkout of 8553c96
(after the constraints took the period from a variable and synthesis took
an effort setting) in a scratch folder: the engine's synthesis netlist,
placement, tree and final DEF, netlist, SPEF, GDS, abstract, three Liberty
views, netlist view and clock file, and the top's synthesis netlist,
placement and final DEF, netlist, SPEF and GDS are byte for byte those of
release 1.2's release build.

Disk full (failed)
------------------

The engine's first record run stopped its power, IR and gate-level checks
on "cannot write PCH file: No space left on device". Old scratch folders
were removed and the run was started again, but into the same folder while
the first was still running, and the command refused it ("another run is
using ... give another --out"). The first run then ended with SIGNOFF FAIL
(gatesim, power, IR and goals, all on the full disk) and wrote its figures
into ``runs/signoff.csv``; those rows were taken out before any commit, and
the record run was made again on its own. Two earlier record runs of the
engine were stopped by hand before they ended: one when the assertion patch
came in, one when the design descriptions took the 0.870 ns clock.
