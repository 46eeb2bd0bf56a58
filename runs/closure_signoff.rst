Closure: whole runs of both levels and make signoff
===================================================

The first full pass left the top's IR drop and its levels check open, and
the project's own checks had been run by hand. The limits were copied again
first: the top grid now has 2.0% of static drop and the engine 0.5%, and
both outlines of RTL freeze are goals on ``die_area_um2``.

Engine on the chains laid by leaf
---------------------------------

The engine was rebuilt with the scan chains laid along the clock tree and
hold repair keeping 15 ps after the tree and 12 ps after routing
(``runs/hold_scan_hops.rst``), and run whole
(``build/signoff/csu_engine.full``, flow of commit c5bc061). SIGNOFF PASS, 28
checks passed:

.. code-block:: text

   slack hold/func/FF pass 0.014014 ns (at least 0), u_regs.thresholds[18][12]$_SDFFE_PP0P_/QN to u_regs.thresholds[0][4]$_SDFFE_PP0P_/SI
   ir drop/VDD pass 0.45271 % (at most 0.5), 3.17 mV at clkbuf_sram_u_tmpl_a_u_macro (19.44, 42.93)
   ir drop/VSS pass 0.48514 % (at most 0.5), 3.4 mV at clkbuf_sram_u_tmpl_a_u_macro (19.44, 42.66)
   clocks slew/func/TT pass 23.984 ps (at most 60), u_result.read_count[3]$_SDFFE_PP0P_/CLK; 0 of 7758 pins over
   SIGNOFF PASS csu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's VSS drop leaves 0.015% of the new 0.5% limit. It peaks at the
SRAM clock buffer beside ``u_tmpl_a``, which the grid's M5 straps reach from
the SRAM's edge.

Top on that engine
------------------

The top was rebuilt on that engine's views, with the old grid and without
the bus repeaters, and run whole (``build/signoff/balaton_csu.full``). Every
check passed, and the levels check found the engine's run on the same GDS
and RTL, so it failed only on its pending row, which was then removed:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/csu_engine: nothing fails under the pending row balaton_csu:levels:csu_engine: remove the row
   SIGNOFF FAIL balaton_csu (not signed off): 28 passed; failed: levels

Setup was +62.1 ps, hold +13.8 ps, and the IR drop 1.91% (VDD) and 1.64%
(VSS), now within the 2.0% share. Its DRC deck took 110 minutes on 307 of
1,534 windows, beside other runs.

Bus repeaters, grid bands and the power check
---------------------------------------------

The bus repeaters (``runs/top_bus_repeaters.rst``) and the grid bands at the
engine strap middles (``runs/top_grid_by_query.rst``) were merged onto that
flow. A check of the merged top (``--only ir,slack,electrical,routing,grid,
clocks,placement``) passed everything but ``ir``, whose power run could not
build its activity bench:

.. code-block:: text

   the bench does not build: %Error: .../activity/flat.sv:9945:16: Wire inputs its own output, creating circular logic (wire x=x)

The repeater script had moved each engine ``scan_out`` port onto the net of
the last repeater, and the netlist then joined the port to that net by an
assign. The check's flattened netlist turned the buffer chain behind the
assign into ``assign n_so221 = n_so221``. The script now gives each such port
a net of its own name, the netlist has no assign, and the IR check passed on
the rebuilt top (VDD 1.36%, VSS 1.45%). On the merged top setup was +39.8 ps
(``out_ready`` into the merger's output register, through a hold buffer that
route-stage repair put on that input) and hold +14.4 ps at FF.

make signoff on a clean checkout
--------------------------------

``make signoff`` ran on a clean checkout of commit 18e89b3 in an empty build
folder, two whole runs side by side of six cores each. It rebuilt both
levels and the ECO'd engine and top from the committed files.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, SS
     - Hold, FF
     - IR, VDD and VSS
     - Clock slew, TT
   * - ``csu_engine``
     - SIGNOFF PASS, 27 passed
     - +35.2 ps
     - +14.0 ps
     - 0.45% and 0.49% (0.5%)
     - 24.0 ps
   * - ``balaton_csu``
     - SIGNOFF PASS, 28 passed
     - +39.8 ps
     - +14.3 ps
     - 1.36% and 1.46% (2.0%)
     - 24.9 ps
   * - ``csu_engine_eco``
     - SIGNOFF FAIL, 27 passed; failed clocks
     - +35.2 ps
     - +11.3 ps
     - 0.45% and 0.49%
     - 61.3 ps (60)

The project's checks of the frozen design in the same call:

.. code-block:: text

   func   SS  setup     24.2 ps (TNS        0.0)  hold     31.8 ps (TNS        0.0)  clock arrival 508.4 to 563.1 ps
   func   FF  setup    183.4 ps (TNS        0.0)  hold     13.9 ps (TNS        0.0)  clock arrival 311.8 to 351.3 ps
   shift  SS  setup    853.5 ps (TNS        0.0)  hold     31.8 ps (TNS        0.0)  clock arrival 508.4 to 563.1 ps
   shift  FF  setup    896.6 ps (TNS        0.0)  hold     13.9 ps (TNS        0.0)  clock arrival 311.8 to 351.3 ps
   CLOCK SLEW func TT PASS (worst 54.1 ps at u_engine0/clkbuf_sram_u_tmpl_b_u_macro/A, limit 60 ps)
   SCAN PASS after 7759 cycles (18 chains, 63718 bits compared)
   XCHECK PASS: 1782 cycles checked of 1790 (RTL)
   CHECK utilization, vt_mix, layers, macros, chains, channels PASS

The sign-off command's lock check was not applicable there, since a clean
checkout has no copy of the locked limits beside it; ``signoff lock`` passes
in the working tree.

Two faults of the call itself were found and fixed afterwards:

- The four-state run of the netlists took the synthesized netlists, because
  the Makefile chose the stage from whether the top's final database existed
  when make read it, and in an empty build folder it did not. The stage is
  now fixed to the layout (commit 440b7df), and ``make xcheck-netlist`` in
  the same build then passed on the layout netlists of both levels:
  ``XCHECK PASS: 1782 cycles checked of 1790`` (commit d5c5961).
- The ECO'd engine's clock slew failed (``runs/eco_saturation_threshold.rst``).
  After the fix (commit 855b9ef) ``make signoff-eco`` ran the ECO'd levels
  again on a clean checkout of that commit, with the frozen layouts of the
  first call.

The top's levels check found the engine's run of the same call on the same
GDS and RTL. Its DRC deck ran on 307 of the die's 1,534 windows and found no
marker beyond the rules that stock blocks break; the top's setup path is
``out_ready`` into the merger's output register, and its hold path a chain
hop in the ingress at FF. The whole call took two hours and seven minutes.
