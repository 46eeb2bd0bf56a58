Engine clock tree: SRAM clock pins on the register tree
=======================================================

The tree builder puts macros on a tree of their own, which clocks them well
ahead of the flops. We therefore take the four SRAM clock pins off ``clk``
before the build and hang them on the register tree afterwards. The tree
itself is built for the slow corner with LVT buffers and a sink slew limit of
50 ps:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 7758 sinks.
   [INFO CTS-0901]  Latency 232.2 - 242.5 ps, skew 10.3 ps, largest slew at a register 32.9 ps, wire 9775 um

The three clock gates (engine registers, projection, and the tracker's gate
over correlator, solver and tracker) each get a tree of their own behind the
gate, balanced against the ungated branches.

First try: the nearest leaf
---------------------------

Each SRAM clock pin was joined to the nearest leaf net of the ungated tree.
Most leaves beside the template copies are behind the tracker's clock gate,
so the nearest ungated leaf of ``u_tmpl_b`` was 66 um away:

.. code-block:: text

   sram clock: u_tmpl_b.u_macro on clknet_leaf_66_clk, 65.9 um from its driver
   27.41  149.51 ^ clkbuf_leaf_66_clk/Y (BUFx6f_ASAP7_75t_L)
   84.97  234.48 ^ u_tmpl_b.u_macro/clk (fakeram_256x64)

That wire alone added 85 ps at FF, so the SRAM was clocked well after the
flops that feed it, and hold repair spent 1,207 buffers.

Fix: a buffer beside each SRAM
------------------------------

Each SRAM clock pin now gets a buffer of its own, of the leaf's size, placed
beside its pin edge and fed from the net that feeds the nearest ungated
leaf. The pin is then one leaf level deep, like the flops, over a wire of a
few um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nearest leaf
     - Own buffer
   * - ``u_tmpl_b`` clock pin latency at SS
     - 311 ps
     - 246 ps
   * - ``u_tmpl_b`` clock pin latency at FF
     - 234 ps
     - 169 ps
   * - Register tree latency at SS
     - 232 to 243 ps
     - 232 to 243 ps
   * - Hold buffers after the tree
     - 1,207
     - 902
   * - Design area after the tree
     - 10,057 um2
     - 10,032 um2

Both runs started from the same placement. In the final layout the
sign-off run reads a clock skew of 15.7 ps, a port register skew of 10.4 ps
and a worst clock-pin slew of 23.8 ps at the typical corner, against the
limit of 60 ps.
