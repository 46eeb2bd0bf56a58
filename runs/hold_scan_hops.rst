Hold at the fast corner: scan hops
==================================

The hold margins of the first full pass were thin: engine +9.1 ps at FF,
top +9.8 ps, flat +9.3 ps. We timed both routed levels at FF alone, with the
parasitics extracted from the same layout, and listed every register
endpoint under 30 ps in both modes.

Where the worst paths were
--------------------------

The twenty worst hold paths of each level, in ``func`` and in ``shift``,
were all scan hops: a flop's QN wired straight to the next flop's SI. None
was at an SRAM pin, a port register or an engine pin of the top, so the
trunk-to-column balance was not the cause. The two modes gave the same list,
because SI is timed in both.

.. code-block:: text

   engine, func, FF, before
   HOLD   0     9.31 ps scan_SI   u_projection.first_half_sum[6]$_DFFE_PP_/SI  from u_projection.first_half_sum[5]$_DFFE_PP_/QN
   HOLD   1     9.44 ps scan_SI   u_regs.thresholds[26][22]$_SDFFE_PP0P_/SI  from u_regs.thresholds[30][1]$_SDFFE_PP0P_/QN
   top, func, FF, before
   HOLD   0     5.38 ps scan_SI   u_ingress/fifo_data[3][123]$_DFFE_PP_/SI  from u_ingress/fifo_data[2][121]$_DFFE_PP_/QN
   HOLD   1     7.07 ps scan_SI   u_merger/skid_word[6][134]$_DFFE_PP_/SI  from u_merger/skid_word[6][9]$_DFFE_PP_/QN

A hop has no logic, so its slack is the launching flop's clock-to-output
(about 30 ps at FF) less the library hold time, the 8 ps uncertainty and
the skew to the next flop. With no skew that leaves 15 to 20 ps, where most
hops sit. The chains were stitched by location after the first placement,
before the tree existed, so a hop often crossed from one leaf of the tree to
another that the clock reaches later, and repair then lifted each such hop
only to its margin (10 ps after the tree, 5 ps after routing).

Fix
---

- Once the tree is built, each chain is laid again leaf by leaf
  (``order_chains_by_clock`` in ``flow/common/scan.tcl``): the flops of one
  leaf net follow each other by distance, and the next leaf is the nearest
  one that the clock reaches no later than the leaf before, within 2 ps.
  Chains keep their flops, ports and lengths. The walk follows a chain
  through the buffers and inverter pairs that repair put on it.
- With fewer hops to lift, repair keeps 15 ps after the tree and 12 ps after
  routing at both levels.

Endpoints under 20 ps at FF, ``func`` (``shift`` gives the same counts), by
5 ps bins:

.. list-table::
   :header-rows: 1

   * - Level and layout
     - SI, 5-10
     - SI, 10-15
     - SI, 15-20
     - D, 10-20
     - SRAM, under 20
     - Worst
   * - Engine, before
     - 6
     - 986
     - 4,387
     - 256
     - 1
     - 9.31 ps
   * - Engine, chains by leaf, margins 10 and 5
     - 4
     - 420
     - 4,745
     - 221
     - 3
     - 9.35 ps
   * - Engine, chains by leaf, margins 15 and 12
     - 0
     - 48
     - 4,702
     - 210
     - 1
     - 13.90 ps
   * - Top, before
     - 6
     - 261
     - 2,654
     - 1
     - 0
     - 5.38 ps
   * - Top, chains by leaf, margins 15 and 12
     - 0
     - 17
     - 2,791
     - 0
     - 0
     - 14.24 ps

Ordering alone halved the engine's hops under 15 ps and cut the hold
buffers added after routing from 453 to 281. The higher margins then cost
about 1,000 hold buffers after the tree in the engine and 940 in the top,
and the engine's flow setup slack stayed at +24 ps. The top's flow setup
dropped from +88 to +56 ps on ``out_ready`` paths, the one unregistered input.

What failed on the way
----------------------

A hold stage in a session of the fast corner alone was added and then
removed. It rested on an SRAM address path that read 6.9 ps at FF alone
against 55.8 ps with both corners loaded, but that FF figure came from a
parasitics file of an earlier layout. With the layout's own parasitics the
path reads 55.8 ps in the flow's two-corner session and 51.6 ps at FF alone
on sign-off's extraction, so the two sessions agree.

The counts above come from ``scripts/hold_histogram.tcl``, run on each
level's final database at FF alone with the parasitics extracted from that
database (the flat timing script's export). The layouts before are those of
the third whole top run and of the engine it used. The sign-off figures of
the new layouts are in the run table.
