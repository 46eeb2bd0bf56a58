Balaton-CSU interface
=====================

Balaton-CSU takes candidate clusters and configuration packets on a 128-bit
valid/ready stream from the cluster builder (west edge) and sends result
records on a 64-bit valid/ready stream to the track fitter (east edge). This
note gives everything that can be seen at the ports. The arithmetic behind a
result record is in the specification (sections Engine arithmetic and Search).

Bit ranges are written high:low. All fields are unsigned unless stated.
Reserved input bits are ignored. Reserved output bits are 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 943 ps in functional mode (870 ps from release 1.3),
       10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, active low. Asynchronous at the pin, synchronized inside.
   * - ``in_valid``
     - in
     - 1
     - west
     - A beat is on ``in_data``.
   * - ``in_ready``
     - out
     - 1
     - west
     - The unit takes the beat at this edge.
   * - ``in_last``
     - in
     - 1
     - west
     - Last beat of a packet.
   * - ``in_data``
     - in
     - 128
     - west
     - Header or data beat.
   * - ``out_valid``
     - out
     - 1
     - east
     - A record word is on ``out_data``.
   * - ``out_ready``
     - in
     - 1
     - east
     - The fitter takes the word at this edge.
   * - ``out_last``
     - out
     - 1
     - east
     - Last word of a record.
   * - ``out_data``
     - out
     - 64
     - east
     - Record word.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, also the clock gates' test enable.
   * - ``scan_in``
     - in
     - 18
     - west
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 18
     - east
     - Scan chain outputs.

A beat moves when ``in_valid`` and ``in_ready`` are both high at a rising edge
of ``clk``; a record word moves when ``out_valid`` and ``out_ready`` are both
high. The source may raise or drop ``in_valid`` at any edge, and the unit may
drop ``in_ready`` while ``in_valid`` is high. Once ``out_valid`` is high it
stays high, with ``out_data`` and ``out_last`` unchanged, until the word is
taken. ``in_ready`` does not depend on ``in_valid`` in the same cycle.

Every functional port is registered right behind its pin except
``out_ready``. ``out_ready`` selects the next state of a two-entry output
buffer directly, because a registered copy would be one cycle late for the
handshake: the output register could not tell whether the word on the pins
had just been taken. The input budget on ``out_ready`` leaves 445 ps for this
path. The scan ports are not registered either, so that the shift enable
reaches every scan flop in the same cycle.

``in_ready`` is registered, so the unit takes beats for a short while after it
has decided to stop. It keeps room for them, and the builder never needs to
look ahead.

Throughput
~~~~~~~~~~

A header beat takes one cycle of the word bus and a map or configuration beat
two, so the unit takes at most one data beat every two cycles. A full 8-row
cluster (9 beats) takes 17 cycles of the word bus. With ``LANES`` = 8 and
``out_ready`` high the unit takes one cluster every 20 cycles or better in
steady state, and an engine finishes the search of any cluster in at most
160 cycles. Both figures scale by 8 / ``LANES``. The unit is built with
``LANES`` = 4, so the bounds are one cluster every 40 cycles and 320 cycles
of search.

Packets
-------

Every packet starts with a header beat. The packet type is in
``in_data[63:60]``.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 0
     - null
     - 1 (header only, ``in_last`` set)
   * - 1
     - cluster
     - 1 + rows
   * - 2
     - configuration
     - 1 + ceil(count / 2)
   * - 3 to 15
     - unknown, malformed
     - up to ``in_last``

``in_data[127:64]`` of a header beat is reserved.

Null packet
~~~~~~~~~~~

A null packet is one header beat of type 0 with ``in_last`` set. It is dropped
without a record. The builder must send one after every reset, ahead of its
first real packet, because the unit cannot tell whether it left reset in the
middle of a packet (see Reset). A null header without ``in_last`` is
malformed.

Cluster header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - type
     - 1
   * - 59:50
     - module
     - Module number
   * - 49:41
     - origin_row
     - Module row of map row 0
   * - 40:31
     - origin_col
     - Module column of map column 0
   * - 30:23
     - angle_x
     - Seed-track incidence angle across columns, 256 codes
   * - 22:15
     - angle_y
     - Seed-track incidence angle across rows, 256 codes
   * - 14:11
     - rows
     - Map rows, 1 to 8
   * - 10:6
     - cols
     - Map columns, 1 to 16
   * - 5:0
     - reserved
     -

Map beats follow, one per row, row 0 first. The pixel of column c sits in
``in_data[8c+7:8c]``, as an 8-bit charge. Pixels in columns at or beyond
``cols`` are ignored by the search and returned as received in a flagged
record. While the saturation flag is set, pixels of charge 255 are also left
out of the search, and they too are returned as received. ``in_last`` must be
set on map beat ``rows`` and on no other beat.

Configuration header
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - type
     - 2
   * - 59:58
     - target
     - 0 template store, 1 norm table, 2 engine registers, 3 malformed
   * - 57:50
     - start
     - Address of the first word
   * - 49:41
     - count
     - Words, 1 to 511 (0 is malformed)
   * - 40:0
     - reserved
     -

Data beats follow, each with two 64-bit words: ``in_data[63:0]`` is written
first, at address start + 2i for beat i, and ``in_data[127:64]`` at
start + 2i + 1. With an odd count the upper word of the last beat is ignored.
``in_last`` must be set on the last data beat, i = ceil(count / 2) - 1, and on
no other beat.

The address of word n is start + n, computed without wrap. A word whose
address lies past the end of its target is dropped and the rest of the packet
is still written. Every write goes to all eight engines at once.

.. list-table::
   :header-rows: 1

   * - Target
     - Words
     - Address
     - Word content
   * - template store
     - 256
     - {axis, bin[3:0], shift[1:0], half}
     - samples 8 * half to 8 * half + 7, sample j in bits 8(j mod 8)+7:8(j mod 8)
   * - norm table
     - 128
     - {axis, bin[3:0], shift[1:0]}
     - bits 19:0 the squared norm N of that template, 47:20 the second
       threshold S of one axis length (see below), 63:48 reserved
   * - engine registers
     - 33
     - see Engine registers
     -

``axis`` is 0 for the column (x) axis and 1 for the row (y) axis. Both template
SRAM copies of every engine are written by each template write. The engine
uses N as written. The cluster builder must write the exact sum of squares of
the template's 16 samples, or hypotheses are ranked with a wrong norm.

S is the largest residual that passes the second cut on an axis, for one
angle class and one exact length, in the units of the thresholds. An axis of
length n uses S from the word {axis, bin, s}, with s = (n - 1) mod 4 on the
column axis and s = (n - 1) mod 2 on the row axis. The field is thus used in
the column words of all four shifts and in the row words of shifts 0 and 1,
and it is ignored in the row words of shifts 2 and 3. S = 0 turns the second
cut off, so the axis is then cut by its threshold alone. How the two cuts
combine is given in the specification, section Change after closure.

Engine registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Description
   * - {axis, bin[3:0]} (0 to 31)
     - threshold
     - 27:0
     - 0
     - Largest residual that passes the cut, per axis and bin
   * - {axis, bin[3:0]} (0 to 31)
     - threshold
     - 63:28
     - 0
     - reserved
   * - 32
     - control
     - 15:0
     - 0
     - margin M that a two-hit fit must gain over a one-hit fit
   * - 32
     - control
     - 16
     - 0
     - saturation flag, which leaves pixels of charge 255 out of both profiles
   * - 32
     - control
     - 17
     - 0
     - readout flag (release 1.4), which answers every searched cluster with
       status flagged and its map
   * - 32
     - control
     - 63:18
     - 0
     - reserved

Writing the control word sets every engine's configured flag. Reset and a
configuration packet with a framing error clear it. The flag cannot be read
back. Until it is set, clusters are answered with status unconfigured and are
not searched. A framing error leaves the thresholds, the margin and the
saturation flag as they were written.

The frozen design, before the change after closure, ignores bit 16 of the
control word and bits 63:20 of the norm words as reserved bits. A builder
that writes them as 0 gets the same records from both. Releases 1.0 to 1.3
ignore bit 17 as a reserved bit, and a builder that writes it as 0 gets the
same records from release 1.4.

Readout
~~~~~~~

While the readout flag is set, every cluster that an engine searches is
answered with status flagged and its map as received, with ``cycles``,
``x_split`` and ``y_split`` as fitted. The record of a cluster of r rows is
then 1 + 2r words long. Clusters that are not searched (unconfigured, zero
charge, saturated only) and malformed packets get the records that they get
with the flag clear. Reset clears the flag, every write to the control word
loads it, and a framing error leaves it as written, as it leaves the margin
and the saturation flag. Since reset and a framing error also clear the
configured flag, a cluster sees the readout flag of the last control word
written, and a unit that is reset and configured with bit 17 clear behaves
as release 1.3.

A record of n words takes n + 1 cycles of the output, since the merger turns
to the next engine a cycle after the last word. A flagged or readout record
of r rows therefore takes 2r + 2 cycles against 2r + 1 for its cluster at the
input, and sustained readout of tall clusters runs at about one cluster per
2r + 2 cycles.

Writing a configuration packet is complete only when it ends with a write to
the control word, so the builder sends templates, norm table and thresholds
first and the control word last. A configuration packet is held at the input
until every engine has finished every cluster it holds. Configuration therefore
takes effect between clusters: every cluster whose header arrived before the
configuration packet is searched with the old contents, and every later one
with the new.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when

- its type is 3 to 15, or a null header lacks ``in_last``,
- a cluster header has rows 0 or over 8, or cols 0 or over 16,
- a configuration header has target 3 or count 0,
- ``in_last`` comes on an earlier beat than the header announces (early), or
  is missing on the beat where the packet must end (late).

A malformed packet is dropped up to and including its ``in_last`` beat, and one
error record (status malformed) is sent in its place. A packet whose
``in_last`` is late therefore also swallows the beats that follow it, up to the
next ``in_last``.

The words of a configuration packet are written as their beats arrive, up to
and including the beat on which the packet must end or the beat that carries
an early ``in_last``. A configuration packet with an early or late ``in_last``
has therefore already written its earlier words. Those writes stay, and the configured flag of every engine
is cleared, so that no cluster is searched with half-loaded tables. The builder
must then reload the whole configuration. A configuration packet with a
malformed header writes nothing and leaves the flag alone.

Records
-------

Every cluster packet and every malformed packet gives exactly one record.
Null and configuration packets give none. A record is a header word, then
zero or more words, with ``out_last`` on the last.

Record header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:48
     - tag
     - Arrival number of the packet
   * - 47:38
     - module
     - From the packet header
   * - 37:29
     - origin_row
     - From the packet header
   * - 28:19
     - origin_col
     - From the packet header
   * - 18:16
     - status
     - See below
   * - 15:11
     - length
     - Words in the record, header included (1 to 17)
   * - 10:2
     - cycles
     - Length of this cluster's search stage in cycles, 0 when not searched
   * - 1
     - x_split
     - The column axis holds two hits
   * - 0
     - y_split
     - The row axis holds two hits

The tag counts every packet that gives a record, from 0 after reset, and wraps
at 65,536. For a malformed packet, module and origin are taken from bits 59:31
of its header beat whatever the type. Cycles, x_split and y_split are set for
status hits and flagged, and are 0 for every other status. They are also 0
for a flagged cluster that was not searched because all its charge was at
full scale. Every release gives the same cycles for the same cluster: the
speed grade of release 1.3 (870 ps) adds no register level, so its field is
release 1.2's, by 0 cycles.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Words after the header
   * - 0
     - hits
     - one hit word if neither axis is split, else two
   * - 1
     - flagged: the residual cut failed, or the saturation flag is set and
       every pixel inside rows and cols is 0 or 255, with at least one at 255,
       or the readout flag is set and the cluster was searched
     - 2 * rows map words
   * - 2
     - unconfigured
     - none
   * - 3
     - zero charge: every pixel inside rows and cols is 0
     - none
   * - 4
     - malformed
     - none

A flagged record carries the cluster's map as received: for each row, the word
of columns 0 to 7 (``in_data[63:0]`` of that beat) and then the word of columns
8 to 15.

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:51
     - x
     - 4 * origin_col + hit column, in quarter pixels
   * - 50:39
     - y
     - 4 * origin_row + hit row, in quarter pixels
   * - 38:23
     - amplitude
     - Fitted template scale, unsigned 8.8 fixed point, saturated
   * - 22:0
     - reserved
     -

Position 0 is the centre of pixel 0 of the map. With two hits, the one of
lower x comes first, and if the x are equal, the one of lower y.

Order
-----

- Records of different packets can leave in any order. Records of clusters
  sent to the same engine leave in arrival order. The words of one record are
  never interleaved with those of another record.
- A configuration packet waits at the input until all clusters ahead of it
  have been searched, so a cluster never sees a partial configuration and
  the records ahead of it are never affected by it.
- Inside an engine, map-buffer writes of an arriving cluster have priority over
  projection and read-back reads. This costs those reads cycles and changes no
  record.
- A credit returned by an engine in the cycle the distributor sends it a new
  cluster is counted, so the count neither gains nor loses one.
- Which engine serves a cluster is not visible in its record.

Reset
-----

The minimum reset is ``rst_n`` low for 8 rising edges of ``clk``. A shorter
pulse may leave part of the unit in reset. Reset clears every engine's
configured flag, thresholds and control word (margin and saturation flag), the
credits, queues and records in flight, the tag counter and the output buffer.
Template store and norm table keep their contents, the second thresholds
included, but they count as invalid until a configuration ends with a control
word, so the whole configuration is reloaded after every reset and after every
scan test.

``in_ready`` and ``out_valid`` are low from the third rising edge of ``clk``
with ``rst_n`` low (the fourth where the synchronizer misses the first) until
the engines have left reset. A beat taken before then is lost with the rest
of the unit's state. Reset overrides the handshake: ``out_valid`` falls at the
third rising edge with ``rst_n`` low also in the middle of a record, which
then ends without ``out_last``. ``in_ready`` stays low through the fifth
rising edge of ``clk`` after ``rst_n`` rises and rises at the sixth, or the
seventh where the synchronizer misses the first. A beat offered before that
is not taken, and stays offered until it is. After reset the input drops
beats up to and including the first ``in_last`` without a record, so that a
builder that was in the middle of a packet is resynchronized. The builder
sends a null packet first after every reset, so no real packet is lost to
this.

Scan
----

``scan_en`` high shifts every chain by one bit per rising edge of ``clk``, and
opens every clock gate. Chains 2e and 2e + 1 run through engine e, and chains
16 and 17 through the top logic. Each chain starts at its ``scan_in`` pin and
ends at its ``scan_out`` pin with no register in between but the chain's own.
Scan shift leaves every register undefined, so a reset and a full
configuration follow it. The reset synchronizer and the boundary registers
are in the chains themselves, so the reset counts from the first rising edge
with ``scan_en`` low, and ``in_ready`` and ``out_valid`` are undefined until
it has passed them: ``rst_n`` is held low for the minimum reset of 8 rising
edges after ``scan_en`` falls.
