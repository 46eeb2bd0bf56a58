Flat timing: first run across both levels
=========================================

The flat timing script linked each level's final netlist, read the top's
SPEF and each engine instance's SPEF by path, and timed both modes at SS and
FF. It ran on copies of the final databases of that time (engine 16:12, top
16:16), before the top's latest clock and fence changes, so these figures
describe that layout and not the one of the top run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - -236.7 (TNS -11,353)
     - -105.5
   * - func
     - FF
     - +101.4
     - -142.0
   * - shift
     - SS
     - +875.9
     - -105.5
   * - shift
     - FF
     - +909.3
     - -142.0

The worst setup path ran from ``u_ingress/in_ready`` to the ``in_ready`` port
through about 24 hold buffers, and the worst hold path from ``out_ready`` to
``u_merger/spare_word``. The cause was the clock balance: the top's registers
arrived at 652 ps on average at SS (494 to 730 ps) against about 520 ps for
the engines' registers, where the specification asks for the top registers
to be balanced to the engines' insertion delay. The clock slew check found
631 ps at the input of ``clkbuf_0_clk_east``, at the end of about 431 um of
unbuffered trunk, and 100.7 ps at ``clk_trunk_entry``.

The top was rebuilt afterwards with its own sign-off passing slack and clock
checks, but flat timing and the clock slew check were not run again on that
layout. Both stay open.
