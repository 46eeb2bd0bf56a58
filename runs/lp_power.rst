Release 1.2: power recovery runs
================================

Release 1.2 gates the SRAM clocks in their wrappers and lets synthesis gate
the register banks that load rarely, on release 1.1's outline and pins. The
goals are 34.0 mW per engine and 280 mW for the block at TT on the workload
run. Every power figure below is the sign-off command's power check, which
rests on the SRAMs' Liberty models and the specification's SRAM estimates,
so every figure is an estimate. ``scripts/power_breakdown.py`` reads each
check into classes of cells.

Synthesis with inferred gates
-----------------------------

The low-power RTL was synthesized with inferred ICGx1 gates at three bank
widths before any layout (trial runs of the synthesis script, not kept).
Area is the synthesized cell area before the scan swap, with SRAMs.

.. list-table::
   :header-rows: 1

   * - Least bank width
     - Inferred gates, bits behind them
     - Bits that keep a multiplexer
     - Area (um2)
     - Gates with 8 to 15 flops
   * - none (release 1.1's netlist)
     - 0
     - 0
     - 9,096.3
     - 0
   * - 16
     - 286, 4,076
     - 0
     - 8,559.1
     - 238
   * - 32
     - 120, 3,521
     - 896
     - 8,783.1
     - 0
   * - 64
     - 59, 3,446
     - 1,808
     - 8,900.3
     - 0
   * - 32, thresholds excepted (release 1.2)
     - 92, 2,625
     - 0
     - 8,768.7
     - 0

At 16 bits most gates drive 8 to 15 flops, the banks that review row P3
warns of, so 32 bits was taken. The 896 threshold bits of ``u_regs`` kept
their multiplexers behind 28 gates that sit behind the registers' own gate
(review row P7), so release 1.2 excepts them. Its 92 inferred gates drive 19
to 32 flops each.

First routed engine
-------------------

The first low-power engine (SRAM gates fed one tree level above release
1.1's feed, inferred gates at 32 bits with the thresholds included) routed
with no violation. Its power check (``signoff run signoff/csu_engine_lp.toml
--only power --out build/signoff/csu_engine_lp.final_power``, 1,448 s) gave
31.77 mW:

.. code-block:: text

   power of csu_engine_lp: 31.77 mW
   class                  mW  instances
   SRAM models          4.00          4
   flops                6.35       7827
   gates                0.05        127
   clock tree           2.52        647
   other logic          4.85      84684
   SRAM estimates      14.00
   leakage (in the above)    0.68
   flops behind a gate: 7139 of 7827 (91.2%), behind 123 gates

The SRAM models fell by 7.95 mW, exactly the budget's figure. Flops and clock
tree fell by 3.33 mW together, and other logic rose by 0.16 mW.

The same check on the placed engine (``-D stage=place``, its own folder)
stopped after 1,062 s on "extraction found no routed net", as the IR read
did in release 1.1 (review rows C7 and P9). Power is therefore judged on
routed engines, which take under ten minutes from synthesis.

The review of the plan then read this layout (review rows P5 to P9):

- Every inferred gate's test enable was tied low. The clock gate check
  (``scripts/check_clock_gates.tcl``) on a copy of this layout's final
  database fails on each of the 120 inferred gates ("test enable driven from
  clockgate$_1_181 (TIELOx1_ASAP7_75t_L), not from scan_en"), and on release
  1.1's routed engine it fails on the four SRAMs ("clock pin driven from
  port clk, not through a clock gate"). The scan swap now puts every gate's
  test enable on ``scan_en``.
- The SRAM buffer beside ``u_tmpl_b`` had the leaf's BUFx4f (81.6 ps at
  SS). Every SRAM buffer is now a BUFx8.

Three make calls side by side (failed)
--------------------------------------

After the third engine, three make calls were started at the same time (the
engine's record run, the top's layout, the engine's checks). All three found
the patched copy's stamp changed and rebuilt ``build/eco/tree`` at once, and
each failed on the others' files ("eco-tree: eco/0002-model-and-cases.patch
does not apply", "rm: cannot remove 'build/eco/tree/tests/cases'"). The
copies were rebuilt by one call, and from then on runs that share a stage
went into one make call with ``-j``. CI's parallel groups share no stage.

Second and third engines
------------------------

The second build (the fixes above, thresholds excepted) stopped in the clock
stage: "order_chains_by_clock: chain 0, no path from its last flop to
scan_out[0]". Placement's repair had hung the scan output behind an inverter
pair that also serves logic, and the reorder looked for a repeater on the
old last flop's net that reaches the port alone. The reorder now walks back
from the port through the repeaters that serve it alone, checks the
polarity to the old last flop, and moves only those. Release 1.1's layouts
rebuilt with the new reorder are byte for byte the release's (below).

The third build is release 1.2's engine. Its flow reports, on extracted
wires (``build/lp/csu_engine``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 engine
     - Release 1.2 engine
   * - Setup at SS, hold at FF (flow's own final report)
     - +30.6 ps, +12.7 ps
     - +16.7 ps, +12.8 ps
   * - Tree latency and skew at the build
     - 228.7 to 238.8 ps, 10.1 ps
     - 259.8 to 274.1 ps, 14.3 ps
   * - Registers' mean insertion, SS (views)
     - 221.12 ps
     - 253.07 ps
   * - Clock tree buffers and wire
     - 431, 9,362 um
     - 647, 13,876 um
   * - Utilization (synthesized, with scan)
     - 64.77%
     - 61.85%

The worst setup path (tracker correlator to solver) launches at 262.4 ps and
is captured at 218.8 ps at SS with the derates: the gated tree is deeper,
so the 5% derate on it and the skew between gated and free branches cost
about 14 ps in the flow's figure against release 1.1 (15 ps at sign-off,
+26.9 against +41.9 ps). Setup stays positive and both goals are met, so no
Vt was recovered (leakage is 0.68 mW of the engine, and SLVT to LVT would
take setup margin) and the tree's buffers on gated nets were not resized.

SRAM clock pins against the registers' mean, from the views stage
(``sram_latency_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean
     - ``u_map``
     - ``u_norm``
     - ``u_tmpl_a``
     - ``u_tmpl_b``
   * - SS
     - 253.07 ps
     - +8.06 ps
     - +14.53 ps
     - +10.71 ps
     - +11.73 ps
   * - TT
     - 187.70 ps
     - +7.31 ps
     - +11.09 ps
     - +9.04 ps
     - +7.86 ps
   * - FF
     - 150.94 ps
     - +7.35 ps
     - +8.57 ps
     - +8.53 ps
     - +5.27 ps

Gate and buffer bring every SRAM pin within 15 ps after the mean (review row
P1), where release 1.0's late SRAM clock was 65 ps at FF. The drivers of the
nets that feed the SRAM gates keep release 1.1's BUFx12f: the gate's clock
input beside ``u_tmpl_a`` is the engine's worst tree pin at SS (56.5 ps in
flat timing), 33 um from its driver.

The routed engine is ``doc/images/csu_engine_lp.png`` (``make
csu_engine_lp-picture``): the SRAMs and the logic lie as in release 1.1, and
the SRAM gates stand beside their clock buffers at the pin edges. The
pictures of the first and second builds were not kept.

Project checks of the routed engine (``make csu_engine_lp-checks
csu_engine_lp-pins csu_engine_lp-equiv``): utilization 61.85%, keep-outs,
Vt mix, layers, macros and chains pass; the clock gate check passes on 99
gates and 4 SRAMs; the pin check finds 153 pins and no difference from
release 1.1's table; the routed netlist is equivalent to the low-power RTL
(``clock_gates: as_enables``). The pin check fails on a copy of release
1.1's abstract with ``cfg_addr[2]`` moved one track ("pin cfg_addr[2]: INPUT
M4 0.000 76.416 0.084 76.440, table INPUT M4 0.000 76.320 0.084 76.344").

Engine record run
-----------------

``make csu_engine_lp-signoff SIGNOFF_BARS=--record`` on the engine of commit
a9672ee (the record is in commit dc53880), a plain whole run:

.. code-block:: text

   PASS  power        3 of 3 items passed, 2536 s
   PASS  ir           2 of 2 items passed, 2746 s
   PASS  drc          3 of 3 items passed, 2891 s
   PASS  mutants      2 of 2 items passed, 3157 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=14184 ... cell_area_um2=7329.5 ... power_mw=31.695 period_ns=0.943 setup_slack_ns=0.026855 hold_slack_ns=0.012563 ...
   SIGNOFF PASS csu_engine_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its goals read ``power_mw 31.695 (at most 34)`` and ``die_area_um2 14184
(at most 14226)``. Power by class, beside release 1.1's release run:

.. list-table::
   :header-rows: 1

   * - Class (mW at TT, estimates)
     - Release 1.1 engine
     - Release 1.2 engine
   * - SRAM models
     - 11.95
     - 4.01
   * - SRAM estimates (full rate)
     - 14.00
     - 14.00
   * - Flops
     - 8.85
     - 6.28
   * - Clock tree
     - 3.35
     - 2.58
   * - Clock gates
     - 0.00 (3 gates)
     - 0.04 (99 gates)
   * - Other logic
     - 4.69
     - 4.78
   * - Total
     - 42.85
     - 31.69
   * - Leakage, inside the classes above
     - 0.67
     - 0.68

Flops behind a gate rose from 5,919 to 7,139 of 7,827 (91.2%). Open shares
from the workload's activity (a gate's output transitions over the clock's):

.. code-block:: text

   u_ingest, inferred                            32 gates    912 flops, open   0.0%
   u_projection, inferred                        18 gates    534 flops, open   1.8%
   u_projection, u_projection_gate.u_icg          1 gates    295 flops, open  29.6%
   u_regs, u_regs_gate.u_icg                      1 gates    914 flops, open   0.5%
   u_result, inferred                            12 gates    308 flops, open   2.6%
   u_tracker, inferred                           30 gates    871 flops, open   2.4%
   u_tracker, u_tracker.u_gate.u_icg              1 gates   3305 flops, open  83.2%
   u_map.u_clock_gate.u_icg                    no flops, open  18.3%
   u_norm.u_clock_gate.u_icg                   no flops, open  33.4%
   u_tmpl_a.u_clock_gate.u_icg                 no flops, open  34.8%
   u_tmpl_b.u_clock_gate.u_icg                 no flops, open  34.8%

The SRAM gates open exactly as often as release 1.1's chip enables were
high, and the SRAM models fell by 7.94 mW, the budget's figure. The other
3.2 mW came from the inferred gates. Setup at SS is +26.9 ps (release 1.1:
+41.9 ps), hold at FF +12.6 ps, the engine's IR drop 0.22% and 0.21% (the
worst cell a tree buffer, 1.51 mV) and the clock slew at its registers
25.3 ps at TT. The mutation check caught 93.3% and 85% (release 1.1: 86.7%
and 85%).

``scripts/power_breakdown.py`` fails on a run that holds no power figure
("FAIL build/signoff/csu_engine_lp.place_power/report.json has no figure
power_mw"), and ``scripts/check_engine_power.py`` fails on release 1.1's top
configuration against this engine ("42.85 mW in
signoff/balaton_csu_compact.toml, 31.6949 mW measured ... FAIL").

Top
---

The low-power top is synthesized from the low-power copy; its netlist is
release 1.1's top netlist byte for byte, since the top's own RTL is not
changed and its registers are not gated in this release. Its layout takes
the compact settings with the low-power engine's views. The engines' mean
insertion rose from 221.12 to 253.07 ps, and the top's balance followed:

.. code-block:: text

   insertion: 257.5 ps in the engines at a clock pin slew of 15.2 ps
   balance: west column 7 delay buffers of 18.9 ps, mean arrival 539.7 ps against 544.2 ps at the engines' registers
   balance: east column 7 delay buffers of 18.7 ps, mean arrival 551.9 ps against 544.2 ps at the engines' registers
   clock: west column registers mean arrival 545.4 ps, engine registers 549.4 ps (257.5 ps inside), -4.0 ps
   clock: east column registers mean arrival 555.8 ps, engine registers 549.4 ps (257.5 ps inside), +6.4 ps

The routed top is ``doc/images/balaton_csu_lp.png`` (``make
balaton_csu_lp-picture``), with release 1.1's floorplan.

Layout checks of both low-power levels (``build/checks_lp``):

- flat timing: SS setup +16.6 ps, FF hold +11.6 ps, in both modes; at SS the
  top registers' mean is 552.9 ps against engine means of 547.2 to
  550.8 ps;
- clock slew at every tree pin: worst 56.5 ps at SS, 45.0 ps at TT and
  40.3 ps at FF, at the clock input of ``u_tmpl_a``'s gate; the 792 gate
  outputs are listed (worst 41.8 ps at SS);
- scan shift through all 18 chains in 7,829 cycles, the flops behind the
  inferred gates included;
- four-state runs of the low-power RTL and of both layout netlists pass;
- the proofs of the surviving mutants on the low-power RTL pass, and their
  broken copies fail;
- the top's floorplan and scan checks pass.

Top record run
--------------

``signoff run signoff/balaton_csu_lp.toml -j 8 --record --out
build/signoff/balaton_csu_lp.full`` (the command of ``make
balaton_csu_lp-signoff``, run by hand so as not to run the engine's again),
on the top of commit a9672ee with the engine power of commit dc53880:

.. code-block:: text

   PASS  power        3 of 3 items passed, 517 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  drc          3 of 3 items passed, 2852 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=1.3503e+05 ... cell_area_um2=2825.2 ... power_mw=261.49 period_ns=0.943 setup_slack_ns=0.07012 hold_slack_ns=0.011646 ...
   SIGNOFF PASS balaton_csu_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its goals read ``power_mw 261.49 (at most 280)`` and ``die_area_um2
1.3503e+05 (at most 1.36e+05)``. The block is the eight engines at the
engine's 31.695 mW (253.56 mW) and the top's own cells, 7.93 mW (flops
4.62, clock tree 2.26, other logic 1.04; release 1.1: 7.95). Setup at SS is
+70.1 ps (release 1.1: +87.0 ps), hold at FF +11.6 ps, the top grid's drop
0.71% and 1.07% (release 1.1: 0.96% and 1.44%, the engines now draw less)
and the mutation check caught 100% and 90%.

Release 1.1 rebuilt
-------------------

Release 1.1's layouts were rebuilt from a clean checkout of commit a9672ee
in an empty build folder (``make csu_engine_compact-gds
csu_engine_compact-views balaton_csu_compact-gds``) and compared with the
release build of ddca84d by SHA-256: the synthesized netlists, the engine's
placed, clock and final DEF, its final netlist, SPEF and GDS, its abstract,
three Liberty views and clock file, and the top's placed and final DEF,
final netlist, SPEF and GDS are all the same.

After the views stage was rewritten to read the register arrivals once
(commit 16f450d), the views of release 1.1's and 1.2's engines were built
again in the working build and are byte for byte the release builds'
(abstract, netlist, Liberty and SPEF per corner, clock and SRAM latency
files). The same working build also rebuilt release 1.0's frozen engine and
ECO'd engine from synthesis on the current flow: their final DEF and
netlist, abstract and Liberty views are byte for byte release 1.0's release
build of 1aee30d.

Release run
-----------

``make signoff`` on a clean checkout of commit 5b7f8af, with the locked files
beside it and an empty build folder, ended with status 0 after 5,696 s:

.. code-block:: text

   CHECK clock_gates PASS
   PINS csu_engine: 153 pins of the abstract against 153 of flow/csu_engine/pins_1.1.csv, 0 differences PASS
   SIGNOFF PASS csu_engine_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ENGINE POWER csu_engine: 31.695 mW in signoff/balaton_csu_lp.toml, 31.6949 mW measured by build/signoff/csu_engine_lp.full (PASS), difference +0.0001 mW PASS
   SIGNOFF PASS balaton_csu_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: no level or check failed (each level's verdict ends its run's log)

Both whole runs' figures equal the record runs' (power 31.695 and 261.49 mW,
setup +26.9 and +70.1 ps, hold +12.6 and +11.6 ps), and the engine's and
top's final DEF, GDS, abstract and SPEF are byte for byte those of the
record build. Every project check passed as in the record build (flat
timing +16.6 and +11.6 ps, clock slew 56.5 ps at SS, scan shift 7,829
cycles). ``make handoff-lp handoff-lp-check`` in the same build folder built
and read back 27 files.

CI (``.ci/run`` with an empty HOME) passed 11 of 11 steps on a clean clone
of 1955042 in 678 s beside the engine's record run, and on a clean clone of
5b7f8af in 634 s beside the release run, on 1fb84d7 in 559 s and on
55fd271 in 513 s.
