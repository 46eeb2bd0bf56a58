First synthesis and the lane count
==================================

Both levels were synthesized at full size at the SS corner (LVT first, SLVT
allowed, registers kept by name and polarity, DFFHQx4 excluded), with the
package at 8 lanes and then with a copy of it at 4 lanes. The RTL was that of
the work tree just before commit a8f5eed (search core at its second
revision), so the figures are not tied to a commit; the runs table gives the
counts of each later build. The engines are black boxes in the top's
synthesis.

.. list-table::
   :header-rows: 1

   * - Design
     - LANES
     - Cells
     - Registers
     - Area (um2)
     - Plan
   * - ``csu_engine``
     - 8
     - 47,542
     - 7,686
     - 9,218.6 (6,751 cells, 2,468 SRAM)
     - 26,000
   * - ``csu_engine``
     - 4
     - 46,007
     - 7,758
     - 8,998.3
     - 26,000
   * - ``balaton_csu``
     - either
     - 9,723
     - 3,001
     - 1,559.8
     - 13,000

We set ``LANES`` to 4, because it comes nearest the plan's 26,000 cells per
engine. It saves only about 1,500 cells: the correlator is a small part of the
engine, and most of the area is the solver's exact arithmetic (about 16,000
cells), the tracker (about 9,000) and the flops of the job queue, the
thresholds and the pipeline. At 4 lanes the bench measures a workload
interval of 13.79 cycles (55 lane-cycles against the limit of 160) and a
longest search stage of 157 cycles (628 lane-cycles against 1,280), and the
loop from template address to dependent address is 15 cycles against 16.

The engine is 1.8 times the plan's estimate and stayed under the size
check's bar of that time, 78,000 cells (the bar is 52,000 since the locked
limits set it at their cells, ``runs/size_bar.rst``). The floorplan follows the synthesized area: at
56% utilization the engine core is about 128 by 122 um instead of the plan's
100 by 95 um.

Open: the unit is about 378,000 cells, not the 221,000 of the plan, and the
die grows with it.
