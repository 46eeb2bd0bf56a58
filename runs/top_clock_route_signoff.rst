Top: clock trunk, routing and the first full sign-off
=====================================================

The top was taken from its fenced placement through the clock trunk, the
column trees, routing on M2 to M7, fill, extraction and the GDS merge with
the engines' own GDS, and then through three whole sign-off runs in both
modes. The engines are their routed views of one build (128.952 x
122.58 um). The top netlist is the one synthesized after the merger's
four-entry skid buffers (11,932 cells, 3,529 registers).

Clock trunk
-----------

The trunk runs along the middle row of the row channel. An entry buffer
next to the clk pin and three repeaters bring the clock 272 um east to the
centre buffer, which stands midway between the outer engine clock pins. From
there the branching is balanced by construction: every arm is half the
engine pitch (69.46 um of 138.91 um), from the centre to each half, from the
half to its pair and from the pair to each engine column, where one buffer
drives the clock pins of the two engines above and below it, 4.9 um away.
All trunk cells are BUFx12f in LVT, placed by script and kept out of the
tree builder and repair.

.. list-table::
   :header-rows: 1

   * - Trunk net
     - Routed length (um)
     - Arms
   * - ``clk_trunk_west``, ``clk_trunk_east``
     - 70.5, 68.5
     - one each
   * - ``clk_trunk_west_pair``, ``clk_trunk_east_pair``
     - 140.6, 140.1
     - two each
   * - ``clk_trunk_column0`` to ``clk_trunk_column3``
     - 10.2, 10.6, 10.7, 10.7
     - two stubs each

After extraction the eight engine clock pins are reached between 259.0 and
266.0 ps at SS, with a slew of 13.2 to 14.0 ps. The 7 ps lie between the west
and the east half. Both halves run on M4 and both pairs mostly on M6, so the
routed lengths do not explain them; we did not trace them further.

The top registers hang on two feeds from the centre buffer, one to each end
of the channel, and the tree builder builds a tree below each feed's last
buffer (974 sinks in the west column, 2,555 in the east). The engines' views
give a clock tree delay of 196 to 249 ps at the pins' slew (the middle,
222.5 ps, is taken), so each engine register is reached at its pin arrival
plus 222.5 ps. Delay buffers (BUFx2) go in at the start of each feed until
the column's mean register arrival is within half a buffer of the engines'
mean:

.. code-block:: text

   insertion: 222.5 ps in the engines at a clock pin slew of 14.2 ps
   balance: west column 5 delay buffers of 18.9 ps, mean arrival 513.0 ps against 518.5 ps at the engines' registers
   balance: east column 5 delay buffers of 18.7 ps, mean arrival 525.8 ps against 518.5 ps at the engines' registers

Faults found on the way
-----------------------

- The trunk nets first carried the names of their buffers. In the
  parasitics file a node of such a net reads as a pin of the instance, so
  21 clock nets had partial parasitics and the sign-off check failed. The
  buffers are now named ``NAME_buf``.
- With the tap halo removed, the rails of the first and last row of the row
  channel lay on the engines' edges: 18 router markers (shorts and end-of-line
  keep-outs with the engines' obstructions). The channel now leaves those two
  rows out (34 rows).
- The GDS merge read each library cell twice, once from the library and
  once from the engine's GDS, and so doubled its shapes (an INVx1 held 104
  shapes instead of 52). The merge now fills only the cells that it emptied
  (``flow/common/stream_gds.py``).
- The M5 to M8 via stacks on the 1.6 um M8 straps had M6 shapes 1.54 um high,
  where M6 may be at most 640 nm high, and V7 cuts without M7 enclosure at the
  array ends: 1,439 and 242 markers in the first run. The stacks now keep to
  the cut rows that a 640 nm M6 shape holds.
- The first run used a top netlist synthesized before the merger's
  four-entry skid buffers: 305 registers differed from the RTL, and the
  workload failed on the netlist. The top was synthesized again and rerun.
- In shift mode ``rst_n`` had no crossing entry. It has one now, of the reset
  scheme, since the synchronizer's flops shift their chain in that mode.

Power grid and IR drop
----------------------

The second run passed the IR check only because it counted no engine power
(8.0 mW in all): the engines' timing views carry none. With each engine's
own figure (42.76 mW) given under ``[power]``, the drop was 3.65% on VDD and
3.71% on VSS against the top's 1.75%. The check feeds each engine's current
into the middle of each of its M5 straps, so most of the drop lay on the
strap between that point and the nearest via stack, and in the stacks, which
the M6 height rule limits to six cuts.

We tried the grid on the placed layout with the engines' power alone:

.. list-table::
   :header-rows: 1

   * - M8 straps (per rail)
     - Stack cuts
     - VDD drop
     - VSS drop
     - Router markers
   * - 1.6 um every 8 um
     - 6
     - 3.65%
     - 3.70%
     - 0
   * - 1.6 um every 8 um
     - 20 (breaks M6.W.2)
     - 2.87%
     -
     - not routed
   * - 0.6 um every 3.2 um
     - 7
     - 2.18%
     - 2.04%
     - 0
   * - 0.6 um every 2.4 um
     - 7
     - 1.94%
     - 1.69%
     - 0
   * - 0.6 um every 1.8 um
     - 7
     - 1.55%
     - 1.64%
     - 283
   * - 0.6 um every 1.6 um
     - 7
     - 1.60%
     - 1.54%
     - 317

Every closer pitch puts more stacks on the engines' straps, and their M6 and
M7 landing pads take the M6 tracks that the buses need over the engines.
Below 2.4 um the router left markers, so the grid now has 0.6 um M8 straps
every 2.4 um per rail, M9 straps of 1.98 um every 8 um per rail, and top M5
straps at 2.7 um in the columns and the channel. The drop also moves with the
place of the nearest M8 strap against the middle of the engine straps, which
is where the check feeds the current, not where the engine draws it: at
2.4 um the nearest VSS strap lies 0.15 um from that middle and the nearest
VDD strap 1.05 um, which is why VDD fails and VSS passes. The whole run gave:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 971 s
           fail drop/VDD: 1.9079 % (at most 1.75), 13.4 mV at u_engine1 (214.68, 195.21)

The engine's own run feeds the engine at the points where the top's stacks
land and counts the drop along its straps from there (0.45%). The top's
check counts part of that strap drop again, from the middle of each strap.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - DRC markers
     - IR drop
     - Failed checks
   * - First, old netlist, 1.6 um M8
     - +63.1
     - +9.3
     - 1,681
     - not judged (workload failed)
     - gatesim, rtl, crossings, power, ir, drc, levels, record
   * - Second, 1.6 um M8, six-cut stacks
     - +82.9
     - +7.2
     - 0
     - 0.72% without engine power
     - gatesim, levels
   * - Third, 0.6 um M8 every 2.4 um, engine power
     - +88.7
     - +9.8
     - 0
     - VDD 1.91%, VSS 1.64%
     - ir (levels open)

In the third run every timing, electrical, layout, logic and deck check
passed. Setup is worst from ``out_ready`` into the merger's spare word
(+88.7 ps, func SS) and hold on a scan path in the merger at FF (+9.8 ps).
The registers on port paths lie within 26.5 ps of the mean clock arrival
(limit 47.2 ps), and the worst register clock pin slew at TT is 23.7 ps. The
power of the workload is 350.2 mW, of which the engines' given figure is
342.1 mW. The gate-level runs passed once the tracker's assertions started at
the first reset. The levels check stays open, because the engine's last run
on its current GDS is a partial one.

The project's own checks ran on the same layout and the engine's final
database, with their outputs in a scratch folder:

.. code-block:: text

   func   SS  setup     21.6 ps (TNS        0.0)  hold     22.6 ps (TNS        0.0)  clock arrival 470.9 to 524.6 ps
   func   FF  setup    254.9 ps (TNS        0.0)  hold      9.3 ps (TNS        0.0)  clock arrival 287.3 to 326.4 ps
   slew: top        worst    35.2 ps at clkbuf_leaf_37_clk_east/A      (func, TT, limit 60 ps)
   XCHECK PASS: 1782 cycles checked of 1790
   SCAN PASS after 7759 cycles

Timed flat across both levels, the top registers arrive at 492.5 ps on
average at SS and the engines' registers at 487.9 to 495.1 ps, so the
balance holds after extraction.

Open
----

- IR drop on VDD, 1.91% against 1.75% (``signoff/pending``).
- The levels check, until the engine's whole run passes on its current GDS
  and RTL.
- The router's repair added 4,471 buffers on the global routes for nets into
  and over the engines, which no limit asks for; they fit, but crowd the row
  channel.
- The trunk was balanced with estimated parasitics at SS only. The other
  corners were judged by the whole runs and the flat timing, not tuned.
- The DRC deck ran on 307 of the 1,534 windows of the die, as the sign-off
  samples them.
