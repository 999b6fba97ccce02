Varying iterator interface
==========================

The varying iterator (``vit``) has one clock, ``clk``, and every port is synchronous to it. Every
input goes straight into a flop and every output comes straight from one. A transfer on a
valid/ready port happens at a rising edge where both are high. This document gives what is seen at
the ports, the state that can be set through them, and the outcome wherever two requests meet on
one address or resource. The numbers that the output words carry follow the arithmetic section of
the varying iterator plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low; also ARESETn of the L2 port
   * - ``tag_valid``, ``tag_ready``
     - in, out
     - 1
     - tag stream handshake
   * - ``tag_data``
     - in
     - 64
     - four tags, or a control packet
   * - ``tag_ctrl``
     - in
     - 1
     - 1 marks a control packet
   * - ``status_idle``
     - out
     - 1
     - 0 while a tile is in flight or a configuration packet waits or takes effect. Once none is
       and every word has left on the shader port, 1 at the latest eight cycles after the last of
       these events and of any tag or R beat taken. It falls only in the three cycles after a tag
       or R beat is taken.
   * - ``status_error``
     - out
     - 1
     - sticky error flag, cleared only by reset
   * - ``l2_ar*``
     - out/in
     -
     - AXI4 read address channel: ``arvalid``, ``arready``, ``araddr[39:0]``, ``arlen[7:0]``, ``arid[1:0]``
   * - ``l2_r*``
     - in/out
     -
     - AXI4 read data channel: ``rvalid``, ``rready``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, ``rid[1:0]``
   * - ``sh_valid``, ``sh_ready``
     - out, in
     - 1
     - shader read port handshake
   * - ``sh_data``
     - out
     - 128
     - one output word
   * - ``sh_first``
     - out
     - 1
     - the word is a task header or a tile-end record
   * - ``sh_last``
     - out
     - 1
     - the word is the last of a task (a tile-end record has both flags)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains (eight)

Tag stream
----------

A tile is 32x32 pixels. It is sent as a TILE packet followed by 256 data beats in raster order.
Data beat ``k`` carries pixels ``4k`` to ``4k+3``, where pixel ``n`` lies at ``x = n % 32`` and
``y = n / 32``, and pixel ``4k+i`` is in ``tag_data[16i+15:16i]``. Tag ``16'hFFFF`` is an empty
pixel. Control packets carry an opcode in ``tag_data[63:60]``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 34 40

   * - opcode
     - packet
     - fields
     - effect
   * - 1
     - TILE
     - tile x in ``[6:0]``, tile y in ``[14:8]``
     - opens a tile; the next 256 data beats are its tags
   * - 2
     - BASE
     - base in ``[39:8]`` (bits 7:0 read as zero)
     - the record of tag ``T`` is read from ``base + 256*T``
   * - 3
     - LENGTH
     - planes per record in ``[4:0]``, 2 to 16
     - records are read as that many 16-byte beats
   * - 4
     - INVALIDATE
     - none
     - every cached record is dropped

Every bit of a control packet outside its opcode and fields is ignored.

A tile is in flight from the acceptance of its TILE packet until its tile-end record has been
written into a shader buffer. At most two tiles are in flight. With two in flight and the second
fully received, ``tag_ready`` stays low until the older tile's end record is written, whatever the
next packet is, because ``tag_ready`` comes from a flop and cannot depend on the packet offered.
``tag_ready`` also drops for one cycle after every control packet and after the 256th data beat of
a tile, so a tile takes at least 259 cycles on the stream. BASE, LENGTH and INVALIDATE are configuration packets and are legal only between
tiles. A configuration packet is accepted, and ``tag_ready`` then stays low until no tile is in
flight and no L2 read is outstanding. The packet then takes effect and every cached record is
dropped, whichever of the three it is. A configuration packet therefore never changes a tile that
was sent before it.

The following are rejected. Each is consumed, has no other effect, and sets ``status_error``:

- a control packet with an unknown opcode;
- LENGTH with a value outside 2 to 16;
- any control packet inside a tile, that is after its TILE packet and before its 256th data beat;
- a data beat outside a tile.

State set through the tag stream
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 56

   * - register
     - bits
     - reset
     - set by
   * - parameter base
     - 40
     - 0
     - BASE
   * - record length
     - 5
     - 16
     - LENGTH
   * - tile x, tile y
     - 7 + 7
     - none
     - TILE, one pair for each tile in flight, which loads it before any word of its tile uses it
   * - status error
     - 1
     - 0
     - any rejected packet or beat, and the L2 errors below

L2 port
-------

The block is an AXI4 read manager. Every read is an INCR burst of full 16-byte beats (ARSIZE = 4,
ARBURST = INCR, not ports). A read fetches one record: ``araddr = base + 256*T`` modulo 2^40 and
``arlen = length - 1``. Records are 256-byte aligned, so no burst crosses a 4 KB boundary. There are
four IDs and at most one read outstanding on each, and responses of different IDs may interleave.

Beat ``k`` of a record is plane ``k``. Plane 0 holds ``a``, ``b`` and ``c`` of 1/w in bits 31:0,
63:32 and 95:64, and the descriptor in bits 127:96: the varying count ``N`` in bits 99:96 and the
output format in bit 100 (1 for FP16). Planes 1 to ``N`` hold the varyings, already divided by w,
in bits 95:0. ``N`` is clamped to the range 1 to ``length - 1``, and a value outside it sets
``status_error``. Bits 127:101 of plane 0 and bits 127:96 of planes 1 to ``N`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - response
     - outcome
   * - beat with an ID that has no outstanding read
     - dropped, ``status_error`` set
   * - ``rresp`` other than OKAY on any beat
     - ``status_error`` set; the record's waiting tasks are still written, with the error bit in
       their headers, and the record is then dropped. A lookup that compares after the failed
       read has ended misses and fetches the record again. Only tasks that waited for the read
       carry the error bit.
   * - ``rlast`` on an earlier beat
     - the read ends there and is treated as an error response; later beats of that ID are
       dropped as beats with no outstanding read
   * - ``rlast`` missing on the last beat
     - the read ends after ``length`` beats and is treated as an error response

The data words of a task whose header carries the error bit are not specified. Its header, word
count and ``sh_first``/``sh_last`` framing are as for any other task.

Shader port
-----------

Words leave in the order in which they were written into a shader buffer. A task is a header
followed by its data words. Tasks may leave in any order, also tasks of one primitive and tasks of
the two tiles in flight, but every task of a tile leaves before that tile's end record, and end
records leave in tile order. While ``sh_valid`` is low, ``sh_data``, ``sh_first`` and ``sh_last``
keep the values of the word last taken. The first edges of a reset are the only exception (see
Reset).

Task header:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 15:0
     - primitive tag
   * - 31:16
     - coverage mask, bit ``4k+p`` for pixel ``p`` of quad ``k``
   * - 63:32
     - position of quad ``k`` in bits ``32+8k+7:32+8k`` as ``{y[3:0], x[3:0]}`` in quads, zero for
       ``k >= Q``
   * - 66:64
     - quad count ``Q``, 1 to 4
   * - 71:68
     - varying count ``N``, 1 to 15
   * - 72
     - 1 for FP16 data words
   * - 73
     - error: the record's fill failed
   * - 80:74
     - tile x
   * - 87:81
     - tile y
   * - 126
     - tile parity (0 for the first tile after reset, then alternating)
   * - 127
     - 0
   * - others
     - 0

A tile-end record is one word with bit 127 set, the tile parity in bit 126 and the tile position in
bits 87:74. All its other bits are zero, and it leaves with ``sh_first`` and ``sh_last`` both high.

Pixel ``p`` of a quad is ``p = 2*dy + dx`` (pixel 0 is the top-left one). Data words follow the
header by attribute, 1 to ``N``, and within an attribute by quad. An FP32 word holds one quad with
pixel ``p`` in bits ``32p+31:32p``. An FP16 word holds two quads, ``2m`` in bits 63:0 and ``2m+1``
in bits 127:64, with pixel ``p`` at ``16p`` within each half, and the upper half is zero when the
task has no quad ``2m+1``. A task therefore has ``1 + N*Q`` words in FP32 and
``1 + N*ceil(Q/2)`` in FP16, and ``sh_last`` marks its last data word. Every pixel of a quad in the
task is computed, whether it is covered or not, so the shader has whole quads for derivatives.

Latency and throughput
----------------------

A task whose record is cached, formed while the block is otherwise idle, writes its first data word
into a shader buffer exactly 24 cycles after the walker forms it, with four lanes, in both output
formats (26 with two lanes). A task starts at most once every ``max(4, N*Q + 1)`` cycles with four
lanes (``max(4, 2*N*Q + 1)`` with two), the header's cycle included, and a tile-end record takes 4.
Four back-to-back tiles of eight primitives each, eight FP32 varyings and every record cached
therefore need at least 2,380 cycles per tile, and the bench measures 2,493.75, the rest being the
shader buffer hand-overs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - fill beat and plane read on one plane bank in one cycle
     - the plane read goes first and the beat waits; ``l2_rready`` falls once the skid buffer is
       full, and a cached task's latency never moves
   * - cached task and a waiting task whose record has just arrived
     - the waiting task (head of the replay queue) starts first
   * - two tasks of one missing primitive
     - one read; the second task waits for the same record, whichever cycle it was looked up in
       (also when the two lookups are one cycle apart)
   * - a victim record and a lookup that just matched it
     - a record is never replaced from the cycle its lookup compares until its last plane has been
       read and no waiting task refers to it
   * - a tile-end record and a task of that tile still waiting for L2
     - the end record waits for the task, and a later tile's end record waits for it too
   * - a configuration packet and tasks or reads in flight
     - the packet waits until every earlier tile's end record is written and no read is
       outstanding
   * - a 17th missing primitive with the replay queue full
     - the walker stops until a waiting task starts
   * - reset and outstanding reads
     - the L2 subordinate is reset too; no beat of an earlier read is expected afterwards
   * - a shader buffer partly filled when traffic stops
     - it is handed to the read port once its words are written and no task is in flight or
       waiting, so the last words of a frame leave without further traffic

Reset
-----

``rst_n`` is synchronous and must be held low for at least eight cycles. It is also the ARESETn of
the L2 port, so the L2 subordinate is reset with the block and sends no beat of a read issued
before the reset. Let edge E0 be the first rising edge at which ``rst_n`` is sampled low and E1 the
first at which it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - behaviour
   * - ``tag_ready``
     - low after E0; a beat presented at E0 is discarded. High in the cycle after E1, so a beat
       presented then is accepted at the next edge.
   * - ``l2_arvalid``, ``l2_rready``
     - low after E0. Reads outstanding at E0 are forgotten, so a beat of one of them taken after
       E1 counts as a beat with no outstanding read. It is dropped and sets ``status_error``.
   * - ``sh_valid``
     - low after E0; a word taken at E0 is lost. Low after E1 until new words are written.
   * - ``sh_data``, ``sh_first``, ``sh_last``
     - ``sh_first`` and ``sh_last`` are 0 from the second edge after E0, and ``sh_data`` may
       change up to that edge. All three then keep their values until the first word after reset.
   * - ``status_idle``, ``status_error``
     - ``status_error`` is 0 from the edge after E0; ``status_idle`` is 1 from the second edge
       after E1, unless a tag beat has been taken since E1.

The rest of the block resets from a registered copy of ``rst_n``, one edge later in both
directions. No port therefore takes a transfer at an edge where the logic behind it is still in
reset, because the first tag beat or R beat after reset is taken at the edge after E1 at the
earliest. Every clock gate is open while that copy is asserted, so units that were idle and gated
reset too.

A reset drops every tile in flight (also one whose tag beats were cut off), every waiting task,
every word not yet taken and every cached record. The parameter base and the record length return
to their reset values, and the next tile has parity 0. The memories are not cleared, and every
record is refetched after reset.
