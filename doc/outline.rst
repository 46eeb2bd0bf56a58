Outline and RTL freeze
======================

The RTL is frozen at the commit that adds this note. The outlines below
follow from it and are fixed from here on: the die never grows, and a later
RTL change needs a reason from a report, a review or a failing test.

Engine
------

Utilization is the synthesized standard-cell area with every flop counted
as its scan twin, over the core area less the SRAMs. The synthesized engine
at 4 lanes has 7,167.4 um2 of cells with scan, and its four SRAMs take
2,467.9 um2 (three 256x64 of 16.72 x 42.0 um and one 128x64 of
16.72 x 21.6 um). At 56%:

- core area = 7,167.4 / 0.56 + 2,467.9 = 15,267 um2;
- with a core height of 0.95 times its width, snapped to whole sites and
  rows, the core is 126.792 x 120.420 um (15,268.3 um2, 55.99%);
- with a core margin of 1.08 um (four rows) on each side, the die is
  128.952 x 122.580 um (15,806.9 um2).

The plan's first estimate was 100 x 95 um for 26,000 cells; the engine has
45,877, and the outline follows the synthesized area.

Top
---

The die holds the 4 x 2 array of engines, the row channel, the vertical
channels and the two logic columns.

- Height: two engines (2 x 122.58 um), a row channel of 9.72 um (36 rows,
  the largest height under 10 um that puts the north engines' origin on the
  48 nm M4 and M5 track grid), 0.54 um under the south engines for their
  mirrored pins, and core margins of 1.08 um: 257.58 um.
- Vertical channels: 9.96 um, the widest under 10 um that keeps the engine
  pitch on the track grid.
- Logic columns: each column's logic sits in a fence centred on the row
  channel, 40% of the die height tall (102.87 um in whole rows), where the
  engines' pins and the buses are. At 56% inside the fence the ingress column
  (568.8 um2 of cells) is 9.882 um wide and the merger column (1,535.8 um2)
  26.676 um wide.
- Width: four engines, three vertical channels, the two columns and the
  margins: 586.656 um.

The top die is 586.656 x 257.580 um (151,111 um2). The column fences are a
change from the plan, in which each column had the full die height at 56%:
that made the columns 4 and 11 um wide and missed the period by 1.66 ns after
legalization (see ``runs/top_column_fences.rst``). The fences widen the die
by 21.7 um (4.0% in area).

Release 1.1: compact outline
----------------------------

Release 1.1 lays out the released function (the frozen RTL with the patches
of the change after closure) from scratch on smaller outlines: at most
14,226 um2 for the engine and 136,000 um2 for the top, 90% of release 1.0's.
Both outlines are fixed in numbers below, and utilization follows from them:
an outline derived from a fixed utilization would move with every change of
cell area, and the top's goal leaves too little margin for that.

The patched copy was synthesized first (``make csu_engine_compact-synth``,
the netlist byte for byte the ECO'd engine's): 7,259.0 um2 of cells with
every flop counted as its scan twin (frozen 7,167.4 um2, +1.3%), and the
four SRAMs' 2,467.9 um2. The top's own logic is not changed by the patches;
its synthesis from the copy is the frozen top's netlist byte for byte
(ingress column 568.8 um2, merger column 1,535.8 um2).

Engine
~~~~~~

- Core: 2,212 sites x 424 rows = 119.448 x 114.480 um (13,674.4 um2). The
  row count is a multiple of 8, so that the mirrored south row of the top
  keeps its pins on the 48 nm tracks without extra rows (below). Height over
  width is 0.958, close to 1.0's 0.95, so that the SRAM arrangement and the
  pin edges keep their lengths.
- Die, with four rows of margin (1.08 um) on each side: 121.608 x 116.640 um
  = 14,184.4 um2, 0.29% under the goal.
- Utilization: 7,259.0 / (13,674.4 - 2,467.9) = 64.77% (1.0: 55.99%).
  Placement runs at a density of 0.74.

A 2,218-site core (die 14,222.1 um2) would leave 0.03% of the goal, and a
core of 432 rows gives a top 1.6% taller for the same engine area; 2,212
sites is the widest core with a clear margin at 424 rows.

Top
~~~

The top's goal binds first: the engine above with release 1.0's channels and
fences gives a top of 559.062 x 245.160 um (137,060 um2), over the goal.
The headroom comes from two places, both of which leave the engines and their
pin edges as they are:

- Vertical channels of 7.992 um (1.0: 9.96 um). They hold no cells; the
  buses cross them on M6 and M7 over the engines, and the engines' edge pins
  are reached from the row channel. The engine pitch becomes 121.608 + 7.992
  = 129.6 um, 2,700 tracks of 48 nm, so every engine stays on the track grid.
  This saves 5.9 um of width.
- Column fences at 60% utilization (1.0: 56%): 363 rows high (98.01 um, 40%
  of the die height as in 1.0), with the ingress column 180 sites
  (9.720 um, 59.71%) and the merger column 484 sites (26.136 um, 59.95%)
  wide. This saves 2.5 um of width.

The row channel stays 9.72 um (36 rows): the largest height under 10 um that
puts the north engines' origin on the M4 and M5 track grid, and it holds the
clock trunk and the bus repeaters as in 1.0.

- Height: the south engines start at the core edge (1.08 um), since their
  mirrored top edge at 1.08 + 116.64 - 0.024 um is on the track grid; two
  engines (2 x 116.64 um), the row channel and the margins: 245.16 um.
- Width: the margins, the ingress column, 1.08 um to the array, four engines
  and three channels (510.408 um), 1.08 um and the merger column make
  550.584 um, and putting the array on the track grid and the merger column
  on the site grid adds 0.216 um: 550.800 um.

The top die is 550.800 x 245.160 um = 135,034.1 um2, 0.71% under the goal.
Both channel widths stay under the 10 um of plain channel that the
specification allows.

.. list-table:: Outlines
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Engine core, sites x rows
     - 2,348 x 446
     - 2,212 x 424
   * - Engine die, um
     - 128.952 x 122.580
     - 121.608 x 116.640
   * - Engine die area, um2
     - 15,806.9
     - 14,184.4 (goal 14,226)
   * - Engine utilization
     - 55.99%
     - 64.77%
   * - Vertical channel / row channel, um
     - 9.960 / 9.720
     - 7.992 / 9.720
   * - Column fences: height, utilization
     - 102.87 um, 56%
     - 98.01 um, 60%
   * - Ingress / merger column width, um
     - 9.882 / 26.676
     - 9.720 / 26.136
   * - Top die, um
     - 586.656 x 257.580
     - 550.800 x 245.160
   * - Top die area, um2
     - 151,110.9
     - 135,034.1 (goal 136,000)

The numbers are set in ``flow/csu_engine/compact.tcl`` and
``flow/balaton_csu/compact.tcl``, which the levels' own flow scripts read
over their defaults.

Release 1.2: low-power derivative
---------------------------------

Release 1.2 keeps release 1.1's outline at both levels. The engine core stays
2,212 sites by 424 rows and the die 121.608 x 116.64 um (14,184.4 um2); the
SRAMs keep their places and orientations. Every engine pin keeps release
1.1's name, direction, layer and rectangle. The floorplan places them from
``flow/csu_engine/pins_1.1.csv``, which ``scripts/pin_table.py`` wrote from
release 1.1's abstract (``make csu_engine_lp-pin-table`` writes it again
from a release 1.1 build), and ``make csu_engine_lp-pins`` compares the
low-power abstract with that table. A low-power engine is therefore a
drop-in for a release 1.1 engine. The top keeps release 1.1's die
(550.8 x 245.16 um), engine places, channels, fences, bumps and grid: its
settings are the compact ones, with the low-power engine's views.

The low-power engine has fewer cells than release 1.1's, because the
inferred clock gates replace the hold multiplexers of the banks behind them:
6,931.3 um2 with every flop counted as its scan twin (release 1.1: 7,259.0
um2), 61.85% of the core outside the SRAMs (release 1.1: 64.77%). The
utilization check of the low-power engine holds 62.0%. The top's own logic is
release 1.1's.

Release 1.3: speed grade
------------------------

Release 1.3 keeps release 1.1's outline and engine pins at both levels, as
release 1.2 does. The engine core stays 2,212 sites by 424 rows and the die
121.608 x 116.64 um (14,184.4 um2), with the SRAMs at their places and
orientations. The floorplan places every pin from
``flow/csu_engine/pins_1.1.csv``, and ``make csu_engine_fast-pins`` compares
the speed-grade abstract with that table, so a speed-grade engine is a
drop-in for a release 1.1 or 1.2 engine. The top keeps release 1.1's die
(550.8 x 245.16 um), engine places, channels, fences, bumps and grid, with
the speed-grade engine's views.

The speed-grade engine's synthesized cells are slightly fewer than release
1.2's (8,713.9 um2 against 8,768.7 um2 before the scan swap), since synthesis
for 870 ps at the high effort picks other adder and multiplier forms, so the
utilization check's 62.0% holds for it as well.

Release 1.4: spare cells
------------------------

The ECO-ready base keeps release 1.3's outline, engine pins, SRAM places and
orientations at the engine, and the die, engine places, channels, fences,
bumps and grid at the top. Its cells are release 1.3's synthesized netlists
with spare groups added before placement (specification, section "ECO-ready
base and raw readout (release 1.4)").

- Engine: a grid of 16.2 um (60 rows) over the core from its lower left
  corner (1.08, 1.08 um), with points at (9.18 + 16.2 i, 9.18 + 16.2 j), and
  an offset grid at (1.08 + 16.2 i, 1.08 + 16.2 j) inside the regions where
  release 1.3 placed the register block (x 2 to 18, y 58 to 95 um), the result
  unit (x 35 to 85, y 70 to 110 um) and the tracker (x 40 to 97, y 13 to
  90 um). Points on an SRAM with no free span within 4 um are dropped: 59
  groups stand, 10 points fall on the SRAMs.
- Top: a grid of 12.15 um (45 rows) over each column fence from its lower left
  corner, one column of eight groups in the west fence (x 4.5 to 9.8 um) and
  two columns of eight in the east fence, from y = 79.4 um up. Each group
  joins its fence's group, so the legalizer keeps it inside.

The spares count in the utilization check, which reads the grid stage of the
base levels, where they are placed: 62.11% of the engine core outside the
SRAMs (release 1.3: 61.36%), within the check's 62.0% and its one point. At
the top the spares add 11.4 um2 to the west fence and 22.9 um2 to the east
one, 61.03% and 60.83% of their areas (release 1.3: 59.83% and 59.94%), so
the base top's check holds the fences to 61.0%.
