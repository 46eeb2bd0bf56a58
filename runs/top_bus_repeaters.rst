Top: bus repeaters at the channel crossings
===========================================

The third top run (Top: clock trunk, routing and the first full sign-off)
held 9,075 buffers from repair, hold fixing and port buffering in a top of
21,136 cells, and the repair on global routes alone added 4,471. We traced
each buffer back through other buffers to the first driver that is not one,
and forward to the loads that it serves, and took the stage that added it
from the databases of placement, clock tree and routing. The table counts
the buffers of the routed database.

Where the buffers were
----------------------

.. list-table::
   :header-rows: 1

   * - Nets
     - Placement
     - Clock tree
     - Routes
     - Total
   * - Record buses (``res_data``, ``res_valid``, ``res_last``), 528 nets
     - 1,525
     - 0
     - 2,372
     - 3,897
   * - Word bus (``dist_data``, ``dist_sop``, ``dist_eop``, ``cfg_*``), 77 nets
     - 1,203
     - 29
     - 953
     - 2,185
   * - Other engine nets (valid, credit, reset, ready, scan chains)
     - 184
     - 0
     - 242
     - 426
   * - ``scan_en`` tree
     - 132
     - 1
     - 200
     - 333
   * - Nets of the top logic in the columns
     - 303
     - 0
     - 704
     - 1,007
   * - Hold
     - 0
     - 942
     - 50
     - 992
   * - Port buffers
     - 235
     - 0
     - 0
     - 235

At placement the buses crossed the engine spans without a buffer. A word bus
bit has one driver in the distributor and eight drops of 75 to 125 um to
engine pins spread over 420 um, and a record bit runs up to 420 um from one
engine pin to five skid-buffer inputs in the merger. Repair found real
violations there:

.. code-block:: text

   [INFO RSZ-0034] Found 617 slew violations.
   [INFO RSZ-0036] Found 213 capacitance violations.
   [INFO RSZ-0037] Found 657 long wires.
   [INFO RSZ-0038] Inserted 4009 buffers in 680 nets.

On the global routes no slew or capacitance violation was left, yet the
repair buffered 4,033 nets. It treats each net into or over a hardened
block as a crosstalk victim and sharpens its edges to about 71 ps at SS, and
it cuts long wires. No limit of the project asks for either, and the slew
limit at sign-off is the library's 320 ps. The only rows between the engines
are those of the row channel, so 4,470 of the buffers stood there. A buffer
in the channel can split a net into branches, but it shortens neither a drop
to an engine pin nor a span over an engine.

Hold did not cause them. The hold buffers sit on ``in_data`` to
``u_ingress/beat_data`` (six to nine a bit) and on scan hops in the merger.
No path between the top and an engine pin has one. The least hold slack
into an engine pin was +29.4 ps (``u_engine4/scan_in[1]``, from a port), and
out of one +52.8 ps.

Repeaters
---------

``flow/balaton_csu/repeaters.tcl`` places repeaters at planned points before
the first placement, so that the placer already sees the short nets to
them:

- Crossings 1 to 3 are the middles of the vertical channels, where they meet
  the row channel. Crossings 0 and 4 are the gaps between the engine array
  and the west and east columns.
- A net between the top logic and the engines gets a repeater at each
  vertical channel that it crosses. It also gets one at the column gap on
  its way if it crosses a vertical channel or fans out behind the gap, as
  the record buses do into the merger.
- At each crossing the engine pins before the next crossing get a repeater
  of their own, and a trunk repeater carries the bit on. A word bus bit thus
  has trunk repeaters at crossings 0 to 2 and one for each engine, 11 in
  all. A record bit of engine column c has one at each crossing from c + 1
  to 4.
- The group of a crossing is spread over 40 um of the channel, with two
  free sites beside each cell. A word bus bit keeps its three repeaters side by
  side next to the trunk rows, which stay free for the clock. Repeaters of
  the north engines stand above them and those of the south engines below.
- The cell is BUFx8 in LVT. BUFx12f gave no lower slew in trials, because
  the wire dominates, and its input (2.26 fF against 0.82 fF) loads the word
  bus trunk, which feeds three repeaters.
- The repeaters are FIRM and dont_touch. Their nets, and the nets into them
  from engine pins, are dont_touch too, so repair leaves them. Nets that end
  at a port stay with repair, which adds the port buffers.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Word bus
     - North engines
     - South engines
     - Total
   * - 0
     - 231
     - 15
     - 15
     - 261
   * - 1
     - 231
     - 84
     - 84
     - 399
   * - 2
     - 231
     - 148
     - 148
     - 527
   * - 3
     - 154
     - 212
     - 212
     - 578
   * - 4
     - 0
     - 273
     - 273
     - 546
   * - All
     - 847
     - 732
     - 732
     - 2,311

Left to itself, the router laid the spans along the channel on M2 and M3
(one word bus span had 131 um of M2, at 46 ohm per um against 12 on M6).
``flow/balaton_csu/route.tcl`` now takes M2 and M3 out of the global routing
capacity of the row channel and the vertical channels. The cut reaches
1.2 um past each channel edge, since a gcell that straddles the edge is left
out of the region. Of the 271 mm of wire on repeater nets, 74% now lies on
M6 and M7, 15% on M4 and 5% on M2 and M3 at the pins. The flow's extraction
gives at SS:

.. list-table::
   :header-rows: 1

   * - Segment
     - Nets
     - Wire, mean (um)
     - Slew, mean (ps)
     - Slew, worst (ps)
   * - Word bus trunk, crossing to crossing
     - 231
     - 146
     - 108
     - 160
   * - Word bus drop to an engine pin
     - 616
     - 117
     - 55
     - 97
   * - Record buses and other engine nets
     - 1,464
     - 113
     - 73
     - 190

The worst edge is on the drop from a record pin to its first repeater,
which the port driver of the engine takes:

.. code-block:: text

   slew/func/SS  0 pins over; worst engine2_res_data_54_crossing3_buf/A 0.2138 ns (at most 0.32)

Results
-------

Both layouts use the engine views of one build and the hold margins of the
third run (10 ps after the tree, 5 ps after routing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Repeaters
   * - Repair buffers at placement
     - 4,009 in 680 nets
     - 442 in 156 nets
   * - Repair buffers on routes
     - 4,471 in 4,033 nets
     - 781 in 577 nets
   * - Hold buffers inserted
     - 993
     - 1,116
   * - Planned repeaters
     - 0
     - 2,311
   * - Other buffers on engine nets
     - 6,508
     - 10
   * - Top cells without fill, taps and decap
     - 21,136
     - 17,063
   * - Cell area (um2)
     - 2,949.5
     - 2,789.3
   * - Setup, flow's final report (ps)
     - +88.2
     - +73.0
   * - Hold, flow's final report (ps)
     - +10.0
     - +9.5
   * - Setup at sign-off, func SS (ps)
     - +88.7
     - +70.0
   * - Hold at sign-off, func FF (ps)
     - +9.8
     - +9.1
   * - Worst slew at sign-off, SS (ps)
     - 183.7
     - 213.8
   * - Setup into the engines' word bus pins (ps)
     - +119.1
     - +228.6
   * - Setup from the record pins into the merger (ps)
     - +100.0
     - +136.0
   * - Router violations
     - 0
     - 0
   * - Wire (um) and vias
     - 409,418 and 276,960
     - 404,074 and 233,596
   * - Sign-off runs
     - ``build/signoff/rep1``
     - ``build/signoff/rep3``, ``rep4`` (placement, routing), ``rep5``
       (clocks)

Slack, electrical, placement, routing and clocks passed, and so did the
project's checks of the placed design and flat timing (SS setup 21.6 ps and
hold 22.6 ps, FF hold 9.3 ps, as before). The worst setup path is still
``out_ready`` into the merger's output registers. It now carries three hold
buffers on ``out_ready`` that the third run did not have, so its slack
follows the hold repair rather than the buses.

The clock trunk lost its M4 tracks in the channel to the buses and runs on
M6 with short jogs over the engines. The engine clock pins are reached at
290.6 to 295.5 ps instead of 259.0 to 266.0 ps, and in flat timing at SS the
top registers (mean 508.5 ps) now get the clock before the engine registers (519.6 to
524.8 ps) by 11 to 16 ps, where the third run had them within 5 ps. The
balance in the clock stage works on placement estimates and does not see
this.

The hold margins of 15 and 12 ps and the chains laid along the tree landed
meanwhile. We rebuilt the engine and the top from that checkout with the
repeaters, and repair then added 442 buffers at placement, 13 after the tree
and 784 on routes, with 1,366 hold buffers. ``build/signoff/rep7`` gave
setup +50.4 ps, hold +14.0 ps and a worst slew of 201 ps, and
``build/signoff/rep8`` passed placement and routing with no router
violation. Flat timing gave SS setup 24.2 ps and hold 31.8 ps, and FF hold
13.9 ps.

Failed on the way
-----------------

- The first plan had one repeater a bit at crossings 0 to 3 (BUFx6f) and
  left its nets to repair. Repair still added 2,096 buffers at placement and
  4,065 on routes, and the spans on M2 and M3 had edges of up to 500 ps at
  the global-route estimate.
- Trunk and engine repeaters, the column gaps and nets kept from repair,
  without a layer cut, brought repair on routes down to 1,121. Extraction
  then found two slews over the limit (338 ps at
  ``cfg_addr_1_engine3_buf/A``).
- A cut of M2 and M3 that stopped at the channel edges left the straddling
  gcells free, and the wires ran on M2 along the top row of the channel.
- The ``scan_out`` segments between crossings were left to repair by
  mistake, because each carried the port until the next repeater took it
  over. The nets are now kept once all chains are built.
- Records of ``u_engine3`` and ``u_engine7`` had no repeater and took about
  140 repair buffers in the east column. They now get one at crossing 4.
  ``build/signoff/rep2`` passed slack and electrical before these two fixes
  (setup +61.1 ps, hold +9.1 ps, worst slew 197 ps).

Open
----

- The 781 buffers that repair still adds on routes sit on merger and ingress
  nets and the ``scan_en`` tree, and all come from the crosstalk cure. With
  the cure turned off for the route stage on the same clocked database,
  repair added none, and ``build/signoff/rep6`` passed slack and electrical
  (setup +44.5 ps, hold +9.1 ps, worst slew 226 ps). That switch is a
  setting of the router and is not part of this flow.
- The record outputs of the engine are weak (255 ps at 46 fF in its SS
  view), and the drop to the first repeater carries the worst slew of the
  top. A stronger port driver in the engine would take it off.
- The vertical channels have no rows, so the drops of 75 to 125 um to the
  engine pins stay unbuffered.
- Not run on these layouts: IR drop, the DRC deck, LVS, antennas, power and
  the gate-level runs. The buses now put 74% of their wire on M6 and M7 over
  the engines, where the grid's via stacks take tracks, so a closer M8 pitch
  needs a new routing run.
