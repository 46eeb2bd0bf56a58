Top floorplan: column fences around the row channel
===================================================

The first top floorplan gave each column of top logic the full core height
at 56% utilization. With the engines at 128.952 x 122.58 um and the merger's
four-entry skid buffers that made the ingress column 3.996 um and the merger
column 10.800 um wide over 255 um. The placed design missed the period by
far:

.. code-block:: text

   max displacement          259.0 u
   delta HPWL                   62 %
   u_ingress/word_data[45]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  882.39 2541.57 -1659.18 (VIOLATED)

A column two to four cells wide holds only a few hundred cells per 10 um of
height, so the global placer spread each unit over the whole height, and the
legalizer then moved cells up to 258 um to find free sites. The ingress FIFO
and the merger skid words, which fan out over 64 to 256 bits, ended with
wires of 30 to 50 fF between their stages. Without fences the logic met
timing, but only because it moved into the row channel, which holds only the
clock trunk, bus repeaters and taps.

Fences
------

We keep the logic of each column in a fence centred on the row channel,
where the engines' pins and the buses are, 40% of the die height tall, and
make each column as wide as its logic needs at 56% inside the fence. The rest
of each column keeps its rows for taps, fill and repeaters. The sizes follow
from the engine abstract and the synthesized netlist, with every flop counted
as its scan twin:

- Die height: two engines (2 x 122.58 um), the row channel and two core
  margins of 1.08 um. The row channel is 9.72 um (36 rows), the largest
  height under 10 um that puts the north engines' R0 origin on the 48 nm M4
  and M5 track grid. The south engines stand 0.54 um above the core edge, so
  that their mirrored pins also fall on the top's tracks. This gives
  257.58 um.
- Fence height: 40% of 257.58 um is 103.03 um, or 381 whole rows
  (102.87 um), from 77.76 to 180.63 um around the channel middle at
  129.06 um.
- Ingress column (``csu_reset_ctrl``, ``csu_ingress``, ``csu_distributor``,
  ``csu_config_decoder``): 568.8 um2 / (0.56 x 102.87 um) = 9.87 um, 9.882 um
  in whole sites.
- Merger column (``csu_merger``): 1,535.8 um2 / (0.56 x 102.87 um) =
  26.66 um, 26.676 um in whole sites.
- Vertical channels: 9.96 um, the widest under 10 um that keeps the engine
  pitch on the track grid.

The die grows from 564.948 x 257.31 um to 586.656 x 257.58 um, that is
21.7 um (3.8%) wider and 0.27 um taller, 4.0% in area. The in_* ports and
the reset and scan inputs sit on the west edge and the out_* and scan
outputs on the east edge, all within the fence height. clk enters on the
west edge at the channel middle, where the trunk starts.

Legalizing with fences
----------------------

The first run with fences still failed after legalization (-343 ps, on the
placed engine views of that time). Repair had put about 3,500 buffers in, and
the flow took every one of them out of the fence groups so that bus
repeaters could stay in the row channel. The legalizer, however, keeps every
cell that is not a member out of a fence: it moved the buffers that repair
had placed inside a fence out of it, up to 225 um, into the nearest free
rows. We now settle membership by place before each legalization
(``flow/balaton_csu/fences.tcl``): a cell that stands in a fence joins it,
and one outside leaves it. Bus repeaters in the row channel stay free, and
port and repair buffers inside a column join that column.

A second fault showed once the clock trunk was built: the tap cell command
kept its default halo around the engines, so it removed the rows of the
whole row channel within about 2 um of the engines except at the vertical
channels, and cut 0.9 um off the column rows beside the engines. The top's
tap insertion now has no halo.

Results
-------

Both rows below use the engine's routed views of one build and the same top
netlist (11,932 cells, 3,529 registers), placed with timing at SS under ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um)
     - Columns (um)
     - Max displacement (um)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - Full-height columns
     - 564.948 x 257.31
     - 3.996, 10.800
     - 259.0
     - -1,659.2
     - -1,303,043
   * - Fences at 40% of the die height
     - 586.656 x 257.58
     - 9.882, 26.676
     - 4.1
     - +89.7
     - 0

The worst placed path is now ``u_distributor/credit[5][4]`` at +89.7 ps.
Utilization inside the fences is 55.95% (ingress) and 55.96% (merger) before
the tree and repair, every logic cell of the top stays in its fence, and the
row channel and the column rows outside the fences hold buffers only (2,721
and 57 at placement).

Not checked here: the placement without fences was not rerun on the
current engine and netlist, and the first fenced run used the engine's placed
views, so its -343 ps is not comparable with the table.
