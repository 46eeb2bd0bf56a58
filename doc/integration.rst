Integration notes
=================

Balaton-CSU is handed to chip integration as one hard block, ``balaton_csu``,
with its GDS, LEF abstract, Liberty views at SS, TT and FF, netlist, SPEF and
the SDC of both modes. Inside it, the eight engines are copies of one hardened
partition, ``csu_engine``, whose own views are part of the hand-off so that the
unit can be timed flat. The four quadrant units of the ASIC are four
instances of the same block.

Ports and budgets
-----------------

The block's ports, packet formats and ordering rules are in the interface
note. The budgets below are the specification's and are held by the block's
constraints in ``func`` mode at 943 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
     - Driver and load
   * - ``in_valid``, ``in_last``, ``in_data``
     - 380 ps input delay
     - 563 ps (535 ps after uncertainty)
     - ``BUFx4_ASAP7_75t_R``
   * - ``in_ready``
     - 380 ps output delay
     - 563 ps (535 ps after uncertainty)
     - 5 fF
   * - ``out_valid``, ``out_last``, ``out_data``
     - 470 ps output delay
     - 473 ps (445 ps after uncertainty)
     - 10 fF
   * - ``out_ready``
     - 470 ps input delay
     - 473 ps (445 ps after uncertainty), into the output buffer select
     - ``BUFx4_ASAP7_75t_R``

Every functional port is registered right behind its pin except
``out_ready``, which steers the two-entry output buffer directly. The minimum
delays are 0. The scan ports are timed only in ``shift`` mode at 10 ns.

Engine budgets
~~~~~~~~~~~~~~

Each engine port is registered at the engine boundary. The engine's own
constraints give 60% of the period (566 ps) to the path outside the engine
and keep 40% (377 ps) inside, for every port in both directions. The top's
constraints see the engine through its timing views, so a top path between
two engines runs from an engine's output register through the top's
registers on the bus to the next engine's input register within one
period.

Clock and reset
---------------

``clk`` enters on the west edge. The top trunk runs to the middle of the row
channel between the engine rows and branches at equal length to the eight
engine clock pins, which sit at the middle of each engine's channel-side
edge. Each engine builds its own tree from that pin. The top registers are
balanced to the engines' insertion delay from their timing views.

``rst_n`` is asynchronous at the pin and is synchronized by two flops, then
fanned out through one register stage at the top and one at each engine's
boundary. The minimum reset is 8 cycles of ``clk``. After reset the builder
must send a null packet, then a full configuration ending with the control
word.

Power
-----

The block's supplies are ``VDD`` and ``VSS``, on an M8 and M9 mesh over the
whole die. The top grid joins the engines' M5 straps and the top logic columns
through via stacks. The static IR-drop budget of 2.5% per rail is shared as
2.0% in the top grid, from the bumps to the engine pins, and 0.5% inside
each engine. The top's IR figure assumes bumps of 16 um on a 40 um grid per
rail, VDD and VSS offset by 20 um, so a chip whose bump plan differs must
rerun the top IR analysis. SRAM power in that analysis is an estimate of 4 mW
per 256x64 and 2 mW per 128x64 at full rate.

Layers
------

Engine signals use M1 to M5 and leave M6 and above free. Top signals use up
to M7, and the word bus and record buses run over the engines on M6 and M7.
Power uses M8 and M9 at the top. Chip-level routing may cross the block on
M8 and M9 only where the power mesh leaves tracks, and nowhere below.

Scan
----

The block has 18 chains, ``scan_in[17:0]`` to ``scan_out[17:0]``, shifted at
up to 100 MHz with ``scan_en`` high. Chains 2e and 2e + 1 run through engine e,
and chains 16 and 17 through the top logic. ``scan_en`` also opens every clock
gate. A reset and a full configuration must follow every scan test.
