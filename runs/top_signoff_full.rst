Top: first full sign-off and the gate-level fix
===============================================

The routed top (the flow of commit b01f235 with M8 straps every 1.6 um, the
RTL and cases of commit ea0e744, the engine's routed views) went through the
whole sign-off run in both modes. Every timing, electrical, layout and deck
check passed, but its IR check counted no engine power, so its pass does not
stand (``runs/top_clock_route_signoff.rst`` gives the grid trials with the
engines' power):

.. code-block:: text

   PASS  slack        setup +82.9 ps (func, SS), hold +7.2 ps
   PASS  ir           0.72% (at most 1.75), with no engine power counted
   PASS  drc          0 markers beyond the rules that stock blocks break
   PASS  mutants      30 of 30 all, 19 of 20 control
   FAIL  gatesim      synth/test=workload fail fails from seed1, seed2, seed3, ones:
                      Assertion failed in csu_tb.dut.u_u_engine0.u_tracker.loop_latency
   FAIL  levels       csu_engine fail no run of its own has judged this GDS

Gate-level runs
---------------

Every gate-level run failed at time 0 from each random start and from all
ones. The tracker's loop and compare assertions were disabled only while the
engine's reset was high, and before reset had reached the engines the
pipeline's valid bits held power-up values that no address had produced.
The RTL bench starts from zeros, so it never showed this. The assertions now
start at the first reset (commit 1a83f3a). With Verilator's random
initialization the old tracker fails the small run at time 0 and the new one
passes the workload, small and reset_min runs from three seeds, and the
sign-off's gate-level check then passed alone:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 96 s

Levels
------

The top's levels check needs a whole engine run on the engine GDS that the
top merges. The engine run (``build/signoff/csu_engine.full``) judged an
earlier GDS: the GDS was streamed again without time stamps after it, and
the tracker's assertions changed after it too. The engine's whole run has to
be repeated on the current GDS and RTL; that was not done in this pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - gatesim
     - 0 of 20
     - 20 of 20 (gate-level check alone)
   * - levels
     - fail
     - fail, engine run to be repeated
