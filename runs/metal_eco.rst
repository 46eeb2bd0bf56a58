Release 1.4: raw readout by a metal-only ECO
============================================

Raw readout (bit 17 of the control word) is built on the routed base engine
by rewiring spare cells, in the stage ``flow/csu_engine/metal_eco.tcl`` with
the edits of ``readout/edits.tcl`` (``make csu_engine_metal_eco``). The
stage reads the base's final database and writes its own; it runs no
placement, sizing, buffering or fill command. The top of the ECO'd block is
the base top's routed database itself with the ECO'd engines' views.

The change
----------

The edits find every tap by query from register names of the netlist:

- the control-word write and the hold term (neither reset nor write) at pins
  A3 and B2 of the AO32 that forms ``u_regs.saturation``'s next state, the
  inverted data bit at QN of ``dist_data_q[17]``, and the reset at QN of
  ``rst_n_q``;
- the OR4 that reads QN of ``u_result.pass_x`` (synthesis folded
  ``capture_flagged`` and the searched term into it, ahead of the status and
  length registers), whose input B reads QN of ``u_projection.held_search``,
  and the inverter that gives ``held_search``.

The register takes the free SDFHx1 nearest to the logic that it reads, an
AO22 forms the inverse of its load mux from the write, the data bit, the hold
term and its own QN, and a NOR2 with the reset gives its next state at D. A
NAND2 of ``held_search`` and the register's QN replaces QN of
``held_search`` at the OR4's input B. The register and the NAND2 lie
30.6 um apart, under the 40 um beyond which a spare buffer would have been
put between them.

.. code-block:: text

   ECO spare: spare_g23_sdfhx1_0 for SDFHx1, 7.8 um from the point asked
   ECO spare: spare_g23_ao22x1_0 for AO22x1, 1.2 um from the point asked
   ECO spare: spare_g23_nor2x1_1 for NOR2x1, 2.5 um from the point asked
   ECO spare: spare_g25_nand2x1_0 for NAND2x1, 5.3 um from the point asked
   ECO spares used: 4 (AO22x1 NAND2x1 NOR2x1 SDFHx1)
   ECO spares left: AO21x1 59 AO22x1 58 BUFx4 59 INVx1 118 NAND2x1 117 NOR2x1 117 OA21x2 59 SDFHx1 58 XOR2x2 59
   ECO routing: 12 nets touched (_00175_ _05424_ _05444_ _09407_ _31097_ eco_readout_mux eco_readout_next
     eco_readout_term net393 spare_g23_low spare_g23_sdfhx1_0_scan spare_g25_low), 178.5 um of wire removed
   ECO routing: 354.8 um of wire on the touched nets

The touched nets are every net whose pins changed, those that lost a pin
included: the tie nets of both groups that the change used are routed again,
so no old tie wire stays on a pin that left it. The router reported no
violation, and the antenna check found none.

The first ECO run stopped at the first rewiring (``ODB-0370``, a pin of a
dont-touch cell): the stage now releases a spare and its tie net before it
rewires them, and holds both again afterwards.

Spares and abstract
-------------------

``make csu_engine_metal_eco-spares`` compares every spare with the routed
base: 767 cells, each at its master and place, 4 off their tie nets
(``spare_g23_ao22x1_0 spare_g23_nor2x1_1 spare_g23_sdfhx1_0
spare_g25_nand2x1_0``). Coverage of the free spares is unchanged (21.5 to
23.9 um), since each used kind has another in the same groups.
``make csu_engine_metal_eco-abstract`` finds the ECO'd engine's abstract
byte for byte the base engine's, and ``make csu_engine_metal_eco-pins`` 153
pins with no difference from release 1.1's table.

Timing of the decision
----------------------

The decision registers and the readout register, survey of the named
endpoints (``SURVEY_ENDPOINTS``) on the base and on the ECO'd engine, SS
setup and FF hold:

.. list-table::
   :header-rows: 1

   * - Registers
     - Base, SS
     - ECO, SS
     - Base, FF hold
     - ECO, FF hold
   * - ``u_result.status`` (3)
     - +490.1 ps
     - +351.2 ps
     - +30.6 ps
     - +30.8 ps
   * - ``u_result.length`` (5)
     - +438.3 ps
     - +312.4 ps
     - +46.1 ps
     - +46.2 ps
   * - ``u_result.state`` (3)
     - +162.9 ps
     - +162.7 ps
     - +40.7 ps
     - +40.7 ps
   * - ``u_regs.saturation``
     - +343.8 ps
     - +305.0 ps
     - +54.8 ps
     - +54.8 ps
   * - readout register (``spare_g23_sdfhx1_0``)
     - D tied
     - +293.1 ps
     - D tied
     - +50.1 ps

The worst path to the status register now starts at the readout register
and crosses the 30.6 um to the NAND2. No hold or setup repair was needed,
so no spare buffer was used for timing. The engine's WNS is unchanged at
+27.6 ps and the hold rule passes (lowest setup slack through a hold buffer
+51.9 ps).

Equivalence
-----------

The direct proof of the ECO netlist against the patched RTL
(``tools/equiv.sh``, mode replace, registers free) ended without an answer
twice, with the hints of release 1.3's synthesis and with those of the
patched RTL's: ``INCONCLUSIVE (exit 2): no-proof no relation between the
registers was found``, the unused spare flops and the 92 inferred clock gates
listed without partner. A third try that named the reset (``rst_n`` low for
4 cycles) was stopped after 25 minutes without an answer. The base engine,
whose netlist differs from the ECO's by the four spares alone, is proved
against release 1.3's RTL with release 1.3's hints in about 2 minutes.
The proof stands in two steps instead:

- the patched RTL's synthesized netlist against the patched RTL
  (``make csu_engine_metal_eco-equiv``): EQUIVALENT;
- the ECO netlist against that synthesized netlist: the sign-off command's
  equivalence check in the ECO level's whole run (``files.synth``).

The readout case
----------------

The readout case (``readout/0002-model-and-cases.patch``, 2,190 beats, 310
records) passes on the patched RTL at both levels and fails on release
1.3's RTL at the first cluster after the bit is set (``BENCH FAIL tag 38
word 0``). Every locked case comes out of the patched generator byte for
byte as committed. The sign-off command allows 12 bench runs, so the case is
played after the saturation case in one run (``+test=saturation,readout``).
Bench runs of the case at the engine level on hand-made mutants of the
patched RTL, in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - readout loaded on every register write
     - killed (threshold words with bit 17 set after a control word)
   * - ``data[16]`` or ``data[18]`` for ``data[17]``
     - killed
   * - readout term removed from ``capture_flagged``
     - killed
   * - term after the decision register (status alone flagged)
     - killed (a 2-row record with the hits length)
   * - readout loaded from ``data[27:17]`` ORed
     - killed (a control word with reserved bits set)
   * - ``x_split`` cleared under readout
     - killed
   * - reset value 1, no reset, cleared by a framing error
     - not seen at the ports; the first two are proved
       (``proofs/README.rst``, section On raw readout)

A first version of the case, which set the bit only through the usual
register packet, let the first mutant survive; the case then gained the
threshold words, the reserved bits and a control word in a packet that ends
early.

Record runs
-----------

Plain whole runs with ``--record`` (``build/signoff/csu_engine_metal_eco.full``,
``balaton_csu_metal_eco.full``), which wrote the ECO levels' rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS csu_engine_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF FAIL balaton_csu_metal_eco (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
        fail csu_engine: no run of its own has judged this GDS; see 'signoff help levels'

The frozen check found 0 changes in base layers, clock tree, outline, pins,
pin order and ports against the base's routed DEF, with 0 cells added,
removed, resized or moved and 21 nets rerouted: the 12 that the stage
touched and 9 neighbours that the router moved. The top's run was started
while the ECO'd engine's was still running, and its levels check, which
reads the engine's run when the top's run starts, found none that had
passed; every other check passed. The release run judges both levels again
under the release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Engine setup at SS, hold at FF (sign-off)
     - +37.7 ps, +10.9 ps
     - +37.7 ps, +10.9 ps
   * - Engine power at TT (estimate)
     - 34.9788 mW
     - 34.9793 mW
   * - Engine static IR drop, VDD and VSS
     - 0.23% and 0.23%
     - 0.23% and 0.23%
   * - Top setup at SS, hold at FF (sign-off)
     - +42.2 ps, +13.4 ps
     - +42.2 ps, +13.4 ps
   * - Block power at TT (estimate)
     - 288.44 mW
     - 288.44 mW
   * - Top static IR drop, VDD and VSS
     - 0.78% and 1.18%
     - 0.78% and 1.18%
   * - Flat setup at SS, hold at FF, both modes
     - +27.6 ps, +10.8 ps
     - +27.6 ps, +10.8 ps
   * - Clock slew at a tree pin, flat SS
     - 48.9 ps
     - 48.9 ps
   * - Engine WNS at SS, lowest setup slack through a hold buffer (survey)
     - +27.6 ps, +51.9 ps
     - +27.6 ps, +51.9 ps

Both tops take 34.979 mW per engine, which each engine's run gives to within
0.0003 mW (``make balaton_csu_spare-engine-power``,
``balaton_csu_metal_eco-engine-power``; seen to fail with release 1.3's
engine run, a difference of 0.3680 mW). The ECO moves the engine's power by
0.5 uW: with bit 17 clear the new gates hold still.

Layout checks of the ECO'd block
--------------------------------

- Four-state runs of the readout RTL and of the ECO'd netlists: ``XCHECK
  PASS: 1782 cycles checked of 1790``.
- Scan shift through the 18 chains, the readout flop in its chain: ``SCAN
  PASS after 7887 cycles``.
- Flat timing, both modes: SS setup +27.6 ps, FF hold +10.8 ps; clock slew
  48.9 ps at SS, 40.4 ps at TT, 36.7 ps at FF, SRAM gate inputs 11.7 to
  25.0 ps at SS.
- The readout case in both ECO levels' bench and netlist runs (gatesim, 24
  of 24 items at the engine), and in the function check of the readout RTL:
  bench 15 of 15, mutants 93.3% and 85% with the speed grade's survivors
  (8, 19, 97, 102, 105) and 9 and 11 set aside.
- ``make proofs-readout``: the speed grade's proofs on the readout copy and
  the readout register's reset proof (``readout_set`` and ``readout_free``
  proved by induction, ``readout_sticky`` failing as it must).

Release run
-----------

``make signoff SIGNOFF_JOBS=3`` on a clean checkout of 125e4d9 at
``/work/<clone>`` with the locked files beside it, in an empty build folder:

.. code-block:: text

   SIGNOFF PASS csu_engine_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csu_engine_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS balaton_csu_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS balaton_csu_metal_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: no level or check failed (each level's verdict ends its run's log)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:43:32

Its DEF, GDS, netlists, views and the readout RTL's synthesized netlist are
byte for byte those of the record runs' build. ``make handoff-metal-eco
handoff-metal-eco-check`` in its build folder afterwards: 27 files, read
back.
