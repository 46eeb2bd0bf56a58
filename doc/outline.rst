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
