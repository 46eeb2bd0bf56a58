Integration notes
=================

Balaton-CSU is handed to chip integration as one hard block, ``balaton_csu``.
The ASIC places it four times, once per detector quadrant. Inside it, the
eight engines are copies of one hardened partition, ``csu_engine``, whose own
views are handed over too, so that the block can be timed flat. Release 1.0
is 586.656 x 257.58 um with engines of 128.952 x 122.58 um. Release 1.1 has
the same function, ports, clock and budgets on a compact outline of
550.8 x 245.16 um with engines of 121.608 x 116.64 um (section Release 1.1
below). Release 1.2 keeps release 1.1's outline, pins and budgets and draws
less power (section Release 1.2), release 1.3 runs them at 870 ps (section
Release 1.3), and release 1.4 adds raw readout on an ECO-ready base
(section Release 1.4). The sections after these give release 1.0's
figures. The ports, packet and record formats and
the ordering rules are in the interface note (Balaton-CSU interface), and
are not repeated here.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases into
``build/handoff/``, which also holds a README that lists every file. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``balaton_csu``
     - ``csu_engine``
   * - Layout
     - GDS, with the engines' GDS merged in
     - GDS
   * - Abstract
     - LEF
     - LEF
   * - Timing
     - Liberty at SS, TT and FF
     - Liberty at SS, TT and FF
   * - Netlist
     - Verilog, engines as instances
     - Verilog
   * - Parasitics
     - SPEF per corner, top nets only
     - SPEF per corner
   * - Constraints
     - SDC of ``func`` and ``shift``
     - SDC of ``func`` and ``shift``
   * - Ports
     - Pins, supplies and port budgets (CSV and RST)
     - The same

Notes on the views:

- Each Liberty model is written in a session of its own corner, because a
  session with several corners gives every model the slow clock-to-output.
  The models are written from the functional SDC without its
  ``set_driving_cell`` lines, so that the chip's own drivers set the input
  slews, and with ``scan_en`` left free, so that shift mode can be timed
  through the same models.
- The PDK has a single extraction rule file, so the three SPEF files of a
  level hold the same parasitics.
- The SRAMs have typical-only timing views and no layout. Every timing figure
  through them is an estimate, and they are empty cells in the GDS.
- The abstract blocks every layer from M1 to M9 over the whole die, apart
  from the pins. Chip-level wires therefore route around the block.
- The released block takes the ECO'd engine, which ``make handoff`` hands
  off by default (``HANDOFF_ENGINE=build/csu_engine`` gives the frozen
  design). The top's models are
  then written with that engine's models, and the top's GDS is merged again
  with that engine's layout. The top database is the same, because the ECO
  keeps the engine's outline, pins and macros.
- The SDC files source the sign-off command's procedures for
  ``at_mean_arrival``, which counts every port delay from the mean clock
  arrival at the block's registers. A chip flow without them must use the
  same reference.

The figures below are from the signed-off layouts of both levels.

Release 1.1
-----------

``make handoff-compact`` builds the same set of views of release 1.1 into
``build/handoff_compact/``. The ports keep their edges, layer, budgets and
SDC. Their places along each edge are the compact layout's own, since the
pin placer sets them from the compact placement, so a chip floorplan made
for release 1.0 must take the new port tables (``balaton_csu_ports.csv`` in
the hand-off folder).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Block, um
     - 586.656 x 257.580
     - 550.800 x 245.160
   * - Engine partition, um
     - 128.952 x 122.580
     - 121.608 x 116.640
   * - West pins (M4): count, extent along the edge (um)
     - 152, 77.772 to 179.436
     - 152, 73.452 to 171.372
   * - East pins (M4): count, extent along the edge (um)
     - 85, 77.772 to 180.588
     - 85, 73.452 to 171.372
   * - ``clk`` on the west edge, y (um)
     - 129.084
     - 122.604
   * - M9 supply stripes, VDD and VSS (1.98 um on an 8 um pitch)
     - 73 and 72
     - 68 and 68
   * - Bumps in the specification's pad model, VDD and VSS
     - 90 and 84
     - 84 and 78

The pad model is release 1.0's (16 um pads on a 40 um grid per rail, the
first VDD pad at (20, 20) um, VSS offset by 20 um in x and y); ``make
balaton_csu_compact-bumps`` prints its feed points for the compact die. Each
engine draws 42.85 mW at TT in its own run, and drops 0.34% on VDD and on
VSS inside, against its 0.5% share (release 1.0: 0.45% and 0.49%).

In the routed compact top the engine clock pins are reached at 282.7 to
286.5 ps at SS, with a slew of 14.0 to 14.3 ps. The top registers are
balanced to the engines' mean register insertion, which the engine's views
stage writes (``csu_engine_clock.txt`` beside the engine's views). Flat
timing of the compact layouts (``make flat-timing-compact``) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, least, mean and most (ps)
     - Engine registers, least to most (ps)
     - Engine means (ps)
   * - SS
     - 501.2, 512.0, 517.5
     - 494.2 to 520.5
     - 508.1 to 512.0
   * - FF
     - 306.6, 312.8, 316.3
     - 304.9 to 323.3
     - 311.7 to 315.8

The top registers' mean lies within 4 ps of every engine's mean at SS and
FF (release 1.0: 3 to 17 ps before them at SS). Flat setup at SS is
+30.6 ps and flat hold at FF +11.6 ps, in both modes. The worst clock slew
at a tree pin is 51.8 ps at SS, 43.9 ps at TT and 40.7 ps at FF, all at the
top trunk's buffer ``clk_trunk_west_buf``, against 60 ps at SS and TT.
These figures of release 1.1 come from ``make signoff`` on a clean checkout
of commit ddca84d, which is release 1.1 (the note Balaton-CSU release 1.1),
and its ``make handoff-compact``.

Release 1.2
-----------

``make handoff-lp`` builds the same set of views of release 1.2 into
``build/handoff_lp/``. Release 1.2 is a drop-in for release 1.1: the block and
engine outlines, every port's edge, layer and place, the SDC and the port
budgets are release 1.1's. The engine's pins are placed from a table of
release 1.1's engine abstract, and ``make csu_engine_lp-pins`` compares the
low-power abstract with it: 153 pins, no difference. The top's netlist is release 1.1's byte
for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Engine power at TT on the workload (estimate)
     - 42.85 mW
     - 31.69 mW
   * - Block power at TT on the workload (estimate)
     - 350.75 mW
     - 261.49 mW
   * - Engine static IR drop, VDD and VSS
     - 0.34% and 0.34%
     - 0.22% and 0.21%
   * - Top static IR drop, bumps to engine pins, VDD and VSS
     - 0.96% and 1.44%
     - 0.71% and 1.07%
   * - Engines' mean register insertion from the clk pin, SS
     - 221.12 ps
     - 253.07 ps
   * - Engine clock pins reached in the routed top, SS
     - 282.7 to 286.5 ps
     - 289.7 to 293.1 ps

Inside each engine, the SRAMs are clocked through their own clock gates, and
92 inferred gates stop the banks that load rarely; every gate opens in scan
shift (``scan_en``), so scan and reset behave as in release 1.1. The engine's
clock tree is deeper: its registers' mean insertion rose by 32 ps at SS, and
the top's registers are balanced to the new mean. Flat timing of the
low-power layouts (``make flat-timing-lp``) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, least, mean and most (ps)
     - Engine registers, least to most (ps)
     - Engine means (ps)
   * - SS
     - 544.2, 552.9, 558.5
     - 538.7 to 569.3
     - 547.2 to 550.8
   * - FF
     - 330.8, 336.9, 340.4
     - 329.9 to 352.2
     - 336.4 to 340.0

Flat setup at SS is +16.6 ps and flat hold at FF +11.6 ps, in both modes.
The worst clock slew at a tree pin is 56.5 ps at SS, 45.0 ps at TT and
40.3 ps at FF, at the clock input of ``u_tmpl_a``'s SRAM gate in each
engine, against 60 ps at SS and TT. These figures of release 1.2 come from ``make signoff`` on a clean checkout
of commit 5b7f8af, which is release 1.2 (the note Balaton-CSU release 1.2),
and its ``make handoff-lp``.

Release 1.3
-----------

``make handoff-fast`` builds the same set of views of release 1.3 into
``build/handoff_fast/``, with the constraints copied at 870 ps (the period
stands in them as ``csu_period``) and the port budgets read at that period.
Release 1.3 runs the clock at 870 ps (1.15 GHz) at SS and is otherwise a
drop-in for releases 1.1 and 1.2: the block and engine outlines, every
port's edge, layer and place, and the top's port budgets (380 ps on
``in_*``, 470 ps on ``out_*``) are theirs. Each engine port keeps 60% of the
period outside, now 522 ps. ``make csu_engine_fast-pins`` compares the
speed-grade engine's abstract with release 1.1's table: 153 pins, no
difference. Records are word for word release 1.2's, the ``cycles`` field
included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Clock period at SS
     - 943 ps
     - 870 ps
   * - Engine power at TT on the workload (estimate)
     - 31.69 mW
     - 34.61 mW
   * - Block power at TT on the workload (estimate)
     - 261.49 mW
     - 285.41 mW
   * - Engine static IR drop, VDD and VSS
     - 0.22% and 0.21%
     - 0.23% and 0.24%
   * - Top static IR drop, bumps to engine pins, VDD and VSS
     - 0.71% and 1.07%
     - 0.77% and 1.16%
   * - Engines' mean register insertion from the clk pin, SS
     - 253.07 ps
     - 236.58 ps
   * - Engine clock pins reached in the routed top, SS
     - 289.7 to 293.1 ps
     - 286.4 to 287.3 ps

The speed-grade engine's tree is shallower than release 1.2's (its
registers' mean insertion fell by 16.5 ps at SS), and the top's registers
are balanced to the new mean. Flat timing of the speed-grade layouts
(``make flat-timing-fast``) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, least, mean and most (ps)
     - Engine registers, least to most (ps)
     - Engine means (ps)
   * - SS
     - 530.9, 540.7, 545.6
     - 523.1 to 562.7
     - 533.5 to 538.0
   * - FF
     - 324.4, 329.0, 332.4
     - 317.4 to 346.0
     - 325.8 to 329.6

Flat setup at SS is +22.6 ps and flat hold at FF +9.4 ps, in both modes.
The worst clock slew at a tree pin is 57.2 ps at SS, 48.6 ps at TT and
45.6 ps at FF, at the clock input of ``u_tmpl_a``'s SRAM gate in each
engine, against 60 ps at SS and TT. These figures of release 1.3 come from
``make signoff`` on a clean checkout of commit e27e273, which is release
1.3 (the note Balaton-CSU release 1.3), and its ``make handoff-fast``.



Release 1.4
-----------

Release 1.4 is release 1.3 with raw readout, built as a change of metal and
vias alone on an ECO-ready base. ``make handoff-metal-eco`` builds the views
of the released block into ``build/handoff_metal_eco/``: the base top's
routed database with the ECO'd engines' views, its GDS merged with their
GDS, and the constraints copied at 870 ps. The clock, the outlines, every
port's edge, layer and place, and the port budgets are release 1.3's. ``make
csu_engine_metal_eco-pins`` compares the ECO'd engine's abstract with release
1.1's table (153 pins, no difference), and ``make
csu_engine_metal_eco-abstract`` finds it byte for byte the base engine's.
Bit 17 of the control word is the readout flag (interface note, section
Readout); with the bit clear, every record is word for word release 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 base
     - Release 1.4
   * - Clock period at SS
     - 870 ps
     - 870 ps
     - 870 ps
   * - Engine power at TT on the workload (estimate)
     - 34.61 mW
     - 34.98 mW
     - 34.98 mW
   * - Block power at TT on the workload (estimate)
     - 285.41 mW
     - 288.44 mW
     - 288.44 mW
   * - Engine static IR drop, VDD and VSS
     - 0.23% and 0.24%
     - 0.23% and 0.23%
     - 0.23% and 0.23%
   * - Top static IR drop, bumps to engine pins, VDD and VSS
     - 0.77% and 1.16%
     - 0.78% and 1.18%
     - 0.78% and 1.18%
   * - Engines' mean register insertion from the clk pin, SS
     - 236.58 ps
     - 243.40 ps
     - 243.43 ps
   * - Engine clock pins reached in the routed top, SS
     - 286.4 to 287.3 ps
     - 294.1 to 296.4 ps
     - 294.1 to 296.4 ps

The base engine's registers count the 59 spare flops, which hang on the
free-running tree, and their mean insertion rose by 6.8 ps at SS; the top's
registers are balanced to the new mean. Flat timing of the released block
(``make flat-timing-metal_eco``) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, least, mean and most (ps)
     - Engine registers, least to most (ps)
     - Engine means (ps)
   * - SS
     - 543.0, 548.0, 556.9
     - 528.0 to 578.1
     - 541.8 to 544.2
   * - FF
     - 328.0, 332.8, 340.1
     - 322.2 to 354.5
     - 330.0 to 332.5

Flat setup at SS is +27.6 ps and flat hold at FF +10.8 ps, in both modes.
The worst clock slew at a tree pin is 48.9 ps at SS (the top's
``clk_trunk_east_buf/A``), 40.4 ps at TT and 36.7 ps at FF, against 60 ps at
SS and TT; the clock inputs of the SRAM gates read 11.7 to 25.0 ps at SS.
The latest engine register arrivals are SRAM clock pins, which the base's
gate feed buffers put up to 33.8 ps after the engine registers' mean. These
figures of release 1.4 come from ``make signoff`` on a clean checkout of
commit 125e4d9, which is release 1.4 (the note Balaton-CSU release 1.4), and
its ``make handoff-metal-eco``, whose 27 files read back.


Pins
----

Every signal pin of the block is on M4. The ``in_*`` ports, ``rst_n``,
``scan_en`` and ``scan_in`` are on the west edge, and the ``out_*`` ports and
``scan_out`` on the east edge, all within the height of the logic fences
around the row channel. ``clk`` is on the west edge at y = 129.084 um, the
middle of the row channel, where the trunk starts. The table is generated
by ``make handoff`` (``scripts/port_budgets.tcl``) from the pins of the routed
top's DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Extent along the edge (um)
   * - east
     - M4
     - 85
     - 77.772 to 180.588
   * - west
     - M4
     - 152
     - 77.772 to 179.436

Supplies and bumps
------------------

``VDD`` and ``VSS`` are pins on the M9 straps of the top grid, which run
north to south over the whole die (generated by the same target):

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Direction
     - Stripes
     - Width (um)
     - Pitch (um)
   * - VDD
     - M9
     - vertical
     - 73
     - 1.980
     - 8.000
   * - VSS
     - M9
     - vertical
     - 72
     - 1.980
     - 8.000

The top's IR analysis assumes that the chip feeds the block at bumps on M9:

- pads of 16 um on a grid of 40 um per rail,
- the first VDD pad centred at (20, 20) um, and VSS offset by 20 um in x and
  in y,
- 90 VDD and 84 VSS pads over the die, each feeding the M9 straps of its rail
  under it at points 4 um apart.

This pad model is an assumption of the specification. A chip whose bump plan
differs must run the top IR analysis again with its own feed points
(``make balaton_csu-bumps`` prints the ones above). The static drop of 2.5%
per rail is shared as 2.0% in the top grid, from the bumps to the engine
pins, and 0.5% inside each engine. The analysis of the released block
counts 43.01 mW per engine, from the ECO'd engine's own run at TT, with the
SRAMs at the specification's estimates of 4 mW per 256x64 and 2 mW per
128x64 macro, so the figures are estimates. In release 1.0 the top grid
drops 1.37% on VDD and 1.46% on VSS, and each engine 0.45% and 0.49% inside.

Clock
-----

``clk`` runs on a trunk along the row channel to the eight engine clock
pins, and each engine builds its own tree from its pin. The top registers are
balanced to the engines' insertion delay. In the signed-off layout the engine
clock pins are reached at 290.2 to 303.8 ps at SS, with a slew of 13.9 to
14.7 ps.

Flat timing reads both levels' netlists with their extracted parasitics
(``make flat-timing-eco`` for the released block, ``make flat-timing`` for
the frozen one) and gives the clock arrival at the top's registers and at
each engine's registers (SRAM clock pins included). The figures are those of
the released block, with the ECO'd engines:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, least, mean and most (ps)
     - Engine registers, least to most (ps)
     - Engine means (ps)
   * - SS
     - 508.4, 517.2, 521.7
     - 513.4 to 565.1
     - 520.6 to 534.5
   * - FF
     - 311.8, 318.5, 321.8
     - 315.2 to 352.4
     - 320.3 to 331.8

The top registers get the clock 3 to 17 ps before the engines' means at SS.
The balance of release 1.0 aims at the middle of the earliest and latest
clock paths of the engine's Liberty view, which lies below the engines' mean
register arrival (found in the work on release 1.1, which balances to the
mean). The worst clock slew at a tree pin at TT is 52.2 ps in the top and
55.8 ps in the engines, against the limit of 60 ps. Flat timing met setup
and hold in both modes:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Flat setup slack (ps)
     - Flat hold slack (ps)
   * - ``func``, SS
     - +24.2
     - +30.3
   * - ``func``, FF
     - +180.2
     - +12.1
   * - ``shift``, SS
     - +853.5
     - +30.3
   * - ``shift``, FF
     - +896.6
     - +12.1

These figures come from ``make signoff`` on a clean checkout of commit
1aee30d, which is release 1.0 (the note Balaton-CSU release 1.0 in
``doc/``). With the frozen engines the same run gave +24.2 ps of setup and
+13.9 ps of hold, and a worst slew of 54.1 ps in the engines. The models'
clock arcs and minimum period are in the Liberty views that ``make handoff``
writes.

Reset
-----

``rst_n`` is asynchronous at the pin. It passes a two-flop synchronizer and a
registered fan-out, with one stage at the top and one at each engine's
boundary. Its minimum length is 8 rising edges of ``clk`` with ``rst_n`` low.
The SDC gives it no input delay. Its path to the synchronizer is held to
one period (943 ps; 870 ps from release 1.3) and has no hold check.
``in_ready`` and ``out_valid`` are low from the third rising edge of ``clk``
with ``rst_n`` low (the fourth where the synchronizer misses the first) until
the engines have left reset. A beat taken before then is lost with the rest
of the unit's state, and a record cut by reset ends without ``out_last``.
``in_ready`` stays low through the fifth rising edge of ``clk`` after
``rst_n`` rises and rises at the sixth, or the seventh where the synchronizer
misses the first.

Start after reset
-----------------

After every reset and every scan test the cluster builder must send, in this
order:

1. a null packet, one header beat with ``in_data[63:60]`` = 0 and ``in_last``
   high,
2. a full configuration of templates, norm table and thresholds, with the
   control word last.

The unit cannot tell whether it left reset in the middle of a packet, so it
drops every beat up to and including the first ``in_last`` after reset. The
null packet takes that place and gives no record. A null header without
``in_last`` is malformed. Until the control word is written, every cluster is
answered with status unconfigured.

Configuration fields added by the ECO
-------------------------------------

The change after closure adds two settings to fields that the frozen design
reserves. They are loaded by the existing configuration packets, and no
packet type, port, memory or register address is added.

.. list-table::
   :header-rows: 1

   * - Field
     - Word
     - Bits
     - After reset
     - Off
   * - Saturation flag
     - Control word, engine register address 32
     - 16
     - 0
     - 0
   * - Second threshold S
     - Norm table word {axis, bin, s}, with s = (n - 1) mod 4 (columns) or
       (n - 1) mod 2 (rows) for an axis of length n
     - 47:20
     - Kept, but invalid until the configuration is reloaded
     - 0

The frozen engine ignores both fields. A builder that writes them as 0 gets
the same records, word for word, from the frozen and the ECO'd block, so it
can run either. Their effect is given in the specification, section Change
after closure, and their encoding in the interface note, sections
Configuration header and Engine registers.

Scan
----

The block has 18 chains from ``scan_in[17:0]`` to ``scan_out[17:0]``, shifted
with ``scan_en`` high at up to 100 MHz (the ``shift`` mode, 10 ns). The scan
ports are not registered, and ``scan_en`` also opens every clock gate. The
lengths come from the chain listing of the routed layouts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Flops per chain
   * - 2e and 2e + 1 (0 to 15)
     - engine e (``u_engine0`` to ``u_engine7``)
     - 3,879
   * - 16
     - top logic
     - 1,765
   * - 17
     - top logic
     - 1,764

Port budgets
------------

The budgets are the specification's. Each is the delay outside the block,
counted from the mean clock arrival at the block's registers. Inside the
block, a functional path from or to a port keeps the period less the outside
delay and the 28 ps setup uncertainty, which leaves 535 ps for the ``in_*``
ports and 445 ps for the ``out_*`` ports. Every functional port is registered
right behind its pin except ``out_ready``, which steers the two-entry output
buffer directly. Each engine port keeps 60% of the period outside the engine
and 40% inside.

The two tables below are generated by ``make handoff``
(``scripts/port_budgets.tcl``) from the routed layouts' DEF and the committed
SDC of each mode, and copied here. Delays are in ps, an input delay on an
input and an output delay on an output.

``balaton_csu``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - ``func``
     - ``shift``
     - Driver
     - Load (fF)
   * - ``clk``
     - input
     - 1
     - west
     - M4
     - clock, 943 ps period
     - clock, 10000 ps period
     - BUFx4_ASAP7_75t_R
     -
   * - ``in_data[127:0]``
     - input
     - 128
     - west
     - M4
     - max 380, min 0
     - max 380, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``in_last``
     - input
     - 1
     - west
     - M4
     - max 380, min 0
     - max 380, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``in_ready``
     - output
     - 1
     - west
     - M4
     - max 380, min 0
     - max 380, min 0
     -
     - 5
   * - ``in_valid``
     - input
     - 1
     - west
     - M4
     - max 380, min 0
     - max 380, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``out_data[63:0]``
     - output
     - 64
     - east
     - M4
     - max 470, min 0
     - max 470, min 0
     -
     - 10
   * - ``out_last``
     - output
     - 1
     - east
     - M4
     - max 470, min 0
     - max 470, min 0
     -
     - 10
   * - ``out_ready``
     - input
     - 1
     - east
     - M4
     - max 470, min 0
     - max 470, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``out_valid``
     - output
     - 1
     - east
     - M4
     - max 470, min 0
     - max 470, min 0
     -
     - 10
   * - ``rst_n``
     - input
     - 1
     - west
     - M4
     - path at most 943, no hold check
     - path at most 943, no hold check
     - BUFx4_ASAP7_75t_R
     -
   * - ``scan_en``
     - input
     - 1
     - west
     - M4
     - held at 0
     - max 380, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``scan_in[17:0]``
     - input
     - 18
     - west
     - M4
     - max 100, min 0
     - max 4000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``scan_out[17:0]``
     - output
     - 18
     - east
     - M4
     - max 100, min 0
     - max 4000, min 0
     -
     - 10

``csu_engine``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - ``func``
     - ``shift``
     - Driver
     - Load (fF)
   * - ``cfg_addr[7:0]``
     - input
     - 8
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``cfg_sel[1:0]``
     - input
     - 2
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``cfg_valid``
     - input
     - 1
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``clk``
     - input
     - 1
     - south
     - M5
     - clock, 943 ps period
     - clock, 10000 ps period
     - BUFx4_ASAP7_75t_R
     -
   * - ``dist_credit``
     - output
     - 1
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     -
     - 10
   * - ``dist_data[63:0]``
     - input
     - 64
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``dist_eop``
     - input
     - 1
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``dist_sop``
     - input
     - 1
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``dist_valid``
     - input
     - 1
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``res_data[63:0]``
     - output
     - 64
     - east
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     -
     - 10
   * - ``res_last``
     - output
     - 1
     - east
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     -
     - 10
   * - ``res_ready``
     - input
     - 1
     - east
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``res_valid``
     - output
     - 1
     - east
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     -
     - 10
   * - ``rst_n``
     - input
     - 1
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``scan_en``
     - input
     - 1
     - west
     - M4
     - held at 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``scan_in[1:0]``
     - input
     - 2
     - west
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     - BUFx4_ASAP7_75t_R
     -
   * - ``scan_out[1:0]``
     - output
     - 2
     - east
     - M4
     - max 565.8, min 0
     - max 6000, min 0
     -
     - 10

Not covered
-----------

- Flat timing was not run at TT, and the Liberty models were not compared
  with flat timing path by path.
- Figures through the SRAMs rest on their typical-only views and are
  estimates.
- The IR figure rests on the assumed bump grid and on the engines' power from
  their own run.
- The ECO'd top's whole sign-off run has one open item, the frozen check of
  the sign-off command, which refuses a layout that equals its start (the
  note Balaton-CSU release 1.0, section Listed misses); a byte comparison
  with the frozen top stands in.
