Varying iterator plan
=====================

The varying iterator (``vit``) turns the primitive tags of a 32x32 tile into shader input data. For
every covered 2x2 quad it evaluates each varying of the quad's primitive with perspective
correction, and writes the results, packed by attribute, into a shader input buffer that a shader
core reads. The GPU has four shader clusters with one iterator each. The block is hardened flat on
ASAP7 at 1.0 GHz, with about 85,000 synthesized and 93,000 placed cells and eight SRAM macros. Its ports, packets, output
words and reset edges are given in the varying iterator interface document, which belongs to this
specification.

Data flow
---------

Tags enter on the west edge, four per beat, and are written into one of two tag buffers while the
tag walker reads the other. The walker takes one quad per cycle in raster order of quads and packs
runs of neighbouring quads of one primitive into shader tasks of up to four quads. The parameter
cache looks the task's tag up in 64 slots. On a hit the plane sequencer reads the primitive's
planes from four plane banks. On a miss the cache fetches the 256-byte record over the L2 port and
parks the task in a replay queue, so later hits pass it.

The anchor unit converts each plane to 48-bit fixed point and evaluates it at the first pixel of
each run. Four lanes, one per pixel of a quad, step the value along the run, convert it to FP32,
and multiply it by w, which each lane computes from the 1/w plane with a table seed and one
Newton-Raphson step. The output writer rounds the results to FP16 or keeps FP32, packs them into
128-bit words and writes them into one of two shader buffers, while the read port drains the other
over valid/ready on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - function
   * - ``vit_tag_in``
     - tag stream, control packets, tag buffer writes, tiles in flight, status
   * - ``vit_tag_walker``
     - quad reads, four open tasks, task formation, tile-end markers
   * - ``vit_param_cache``
     - 64-slot tag array, lookup, victim choice, replay queue, AXI4 read manager, plane banks,
       plane sequencer, start rule
   * - ``vit_anchor``
     - plane to fixed point, evaluation at run starts, lane offsets, two channels
   * - ``vit_lane``
     - accumulators, conversion, reciprocal, perspective multiply (``LANES`` copies)
   * - ``vit_writer``
     - rounding, packing, headers, tile-end records, shader buffer reservation
   * - ``vit_read_port``
     - shader buffer reads, skid buffer, valid/ready
   * - ``vit_sram_256x64``, ``vit_sram_256x128``, ``vit_clock_gate``
     - wrappers of the macros and of the ICG cell

Task formation
--------------

The walker reads quad rows from top to bottom and quads from left to right. Pixel ``p`` of a quad
is ``2*dy + dx``. The primitives of a quad are its distinct tags other than ``16'hFFFF``, in the
order in which they first appear from pixel 0 to 3, and the walker treats one primitive per cycle.
It keeps four open tasks, each with a tag, up to four quads and an age.

For primitive ``P`` of a quad with pixel mask ``m``:

1. If an open task of ``P`` exists, the quad is appended to it. It starts a new run unless the
   task's previous quad is its left neighbour on the same quad row. A task that now holds four
   quads is formed and its entry is freed.
2. Otherwise the lowest free entry opens a task of ``P`` with this quad.
3. Otherwise the least recently used task is formed and its entry opens the task of ``P``.

The entry used becomes the most recently used. After the last quad of a tile the open tasks are
formed in entry order, and a tile-end marker follows them. A task uses lane cycles and buffer words
only for the quads it holds, so a tile in which evictions leave tasks half full costs no more than
its quads. For example, eight vertical strips 4 pixels wide give 128 tasks of two quads, which take
128 x 17 + 4 = 2,180 cycles with eight FP32 varyings, the tile-end record taking 4.

Arithmetic
----------

The model in ``model/`` is the reference for every bit. A coefficient's value is
``(-1)^s * M * 2^(e-150)`` with ``M = {1, f}`` for a non-zero biased exponent ``e`` and ``M = 0``
for ``e = 0``. Exponent 255 is read as an ordinary exponent, since planes come from the geometry
pipeline and never hold infinities.

Plane to fixed point. For coefficients ``a``, ``b``, ``c`` the plane scale is
``K = max(e_a + 12, e_b + 12, e_c)``, which bounds each term over a 4096-pixel screen. The fixed
point value is a 48-bit two's complement number whose least significant bit weighs ``2^(K-171)``,
which leaves three bits of headroom over the largest sum. ``A``, ``B`` and ``C`` are ``M`` shifted
left by ``e - K + 21`` (right and truncated when negative), with the sign applied after the
truncation.

Evaluation at a run start. The anchor pixel is pixel 0 of the quad at ``(qx, qy)`` in tile
``(tx, ty)``. Its doubled centre is ``X2 = 2*(32*tx + 2*qx) + 1`` and ``Y2 = 2*(32*ty + 2*qy) + 1``.
``PX`` is the exact product ``M_a * X2`` shifted by ``e_a - K + 20`` and signed as above, ``PY``
likewise, and ``V0 = C + PX + PY``. Pixel ``p`` starts from ``V0 + dx*A + dy*B``, and the next quad
of the run adds ``2*A`` to each pixel. Every run starts from its own anchor, so truncation error
never carries from one run to the next.

Fixed point to FP32. The sum is normalized on its leading one and truncated to 24 bits. The biased
exponent is ``pos + K - 44`` for a leading one at bit ``pos``; zero or below flushes to a signed
zero and 255 or above gives a signed infinity. Zero gives ``+0.0``.

Reciprocal. ``w = 1/x`` for the converted 1/w value ``x``. Zero gives infinity and infinity zero,
with the sign kept. An exact power of two is inverted exactly. Otherwise the fraction comes from a
bipartite table seed and one Newton-Raphson step, after the bipartite table reciprocal analysed in
the K6-2 reciprocal analysis (sections 2 and 2.3) and the Newton-Raphson iteration
``y1 = y0*(2 - x*y0)`` of the reciprocal unit paper (section 2). The tables and the integer widths
are in ``model/reciprocal.py``, whose exhaustive run over every fraction shows the result
monotonic and within one ulp. The RTL tables are generated from it.

Perspective multiply. ``u = v * w`` in IEEE single precision with rounding to nearest even.
Results below the normal range flush to a signed zero, overflow gives a signed infinity, and
infinity times zero gives ``32'h7FC00000``.

Output. FP32 words carry ``u`` unchanged. FP16 words carry ``u`` rounded to nearest even into
IEEE half precision with subnormals, with overflow to infinity and NaN as ``16'h7E00``.

Pipeline and schedule
---------------------

The datapath from the anchor unit to the writer never stalls, so a task's schedule is fixed from
its start. The cache starts a task in cycle ``s`` only when the writer has reserved its words, and
not before the previous task's interval has passed. The interval is ``max(4, N*Q*SLOTS + 1)``
cycles for a task (``SLOTS = 4/LANES``) and 4 for a tile-end record. Plane 0 is read in cycle
``s`` and plane ``j`` in ``s + 1 + (j-1)*Q*SLOTS``, so that plane 0 of the next task never meets a
plane read of the current one. The 1/w plane therefore runs one task ahead of the varyings, and
each lane keeps the w of the four quads of one task.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - stage (four lanes, cached record, idle pipeline)
     - cycles
     - total
   * - task formed, taken by the cache
     - 0
     - 0
   * - tag compare, encode and start
     - 3
     - 3
   * - plane 0 read, registered beside the bank and after the bank mux
     - 3
     - 6
   * - align to fixed point, evaluate, lane offsets
     - 5
     - 11
   * - 1/w accumulate, convert, seed, Newton-Raphson (w ready)
     - 8
     - 19
   * - varying path: accumulate, convert, delay, multiply (plane 1 one cycle behind plane 0)
     - 10
     - 22
   * - round, pack, align FP32 to FP16
     - 2
     - 24
   * - first data word written into the shader buffer
     -
     - 24

The hit latency is 24 cycles in both formats with four lanes and 26 with two, against the limit of
28. The plane data took one more register after the bank mux, because the 128-bit mux select and
the anchor's first stage did not fit one cycle after placement. FP32 words wait ``SLOTS`` cycles for the FP16 path, which needs a second quad, so the task
scheduler can overlap launch by one count. An assertion in the RTL holds every task that hits into
an idle pipeline to this figure.

Four back-to-back tiles of eight primitives (four 16x16 squares split on their diagonals) with
eight FP32 varyings give 72 tasks of four quads per tile, so ``72 x 33 + 4 = 2,380`` cycles per
tile against the limit of 2,600. The bench measures 2,493.75. The difference is the shader buffer
hand-over: the writer and the read port both move one word per cycle, so each time the writer
needs the other buffer it waits about one pipeline depth for the read port to empty it, roughly
ten times per tile.

At SS with 5% OCV, the 1,000 ps period less the flops' clock-to-output, setup and the 30 ps setup
uncertainty leaves about 830 ps. Clock-path OCV and skew between gated branches take about 50 ps
more, so every stage is sized for 750 ps of logic.

Parameter cache ordering
------------------------

A slot is invalid, allocated (tag set, request not yet sent), filling, or ready. Its flops also
hold the descriptor's ``N`` and format, captured from the first beat of the fill, so the writer's
words can be reserved before plane 0 is read. The lookup takes two cycles, a compare and an encode.
A miss allocates the victim in the encode stage, and a lookup of the same tag one cycle behind it
is given that slot, so one tag never holds two slots. A hit on an allocated or filling slot sends
no request. The victim is the next slot in round-robin order that is invalid or ready and not
pinned. A slot is pinned from its compare until its last plane is read, and while a task that
refers to it waits in the replay queue. With 64 slots and at most 23 pinned, a victim always
exists. To keep the 64-way pick out of the compare cycle, the victim candidate is chosen one cycle
ahead from registered state, and whether the compare stage matches it is registered too. A miss
allocates only when neither has changed since that check. When the compare stage does match the
candidate, the pointer moves past it and the miss waits, which costs a miss one to three cycles
and a hit nothing.

The replay queue holds 16 tasks in order. Its head starts ahead of the walker's task once its slot
is ready. Up to four reads are outstanding, one per ID. Fill beats and plane reads share the banks
and the plane read wins. End records go out in tile order, each once its tile has been walked and
all its tasks have started. Configuration packets wait until no tile is in flight.

Protocol models
---------------

The cache's ordering rules were model-checked in Murphi before its RTL was written. Two models
live in ``model/murphi/`` and ``make model`` runs them (about five minutes on four threads, outside
CI). The message model covers tasks, slots, AR requests, R beats with interleaved IDs, error and
stray responses, the replay queue, tile-end order, a configuration packet and reset, with 3 slots,
3 tags, a replay queue of 2, 2 IDs, records of 2 planes and 3 tiles of up to 2 tasks. The pipeline
model steps the compare, encode, replay head, start rule and plane sequencer cycle by cycle with 2
slots, 3 tags, a queue of 2 and ``N`` = 1. Both check that a slot's data belongs to one tag, that a
started task reads its own tag's record from the current base, that end records leave in tile
order after all their tasks, and that every state can drain (no deadlock).

.. list-table::
   :header-rows: 1
   :widths: 44 18 12 26

   * - run
     - states
     - time
     - result
   * - message model, with reset
     - 4,183,071
     - 55 s
     - no error
   * - message model, without reset, with liveness
     - 4,183,071
     - 109 s
     - no error
   * - pipeline model, with reset
     - 307,252
     - 14 s
     - no error
   * - pipeline model, without reset, with liveness
     - 307,252
     - 103 s
     - no error
   * - pipeline model, slots pinned only from the encode stage
     - 15,536
     - 0.5 s
     - victim is a slot that a task will read
   * - message model, L2 kept out of reset
     - 
     - under 1 s
     - beat on an ID the cache does not expect

The pipeline model found that pinning a slot only from the encode stage is not enough. When the
compare stage matches tag B in slot 1 in the same cycle that the encode stage picks slot 1 as the
victim for tag C, the task of B then reads C's record. A slot is therefore pinned from the cycle
its compare matches, and the victim choice masks the compare stage's match vector. The models also
settled these points:

- A secondary miss is decided at the compare, so a task whose slot was filling goes to the replay
  queue even if the fill ends while it is in the encode stage. It costs one trip through the queue,
  never a wrong read.
- A read ends at the earlier of RLAST and beat ``length - 1``, and a mismatch marks the record as
  errored. An errored record is dropped once nothing refers to it, and a new lookup of its tag
  allocates another slot.
- Start priority is the replay queue's head once its slot is ready, then a tile-end record whose
  tasks have all started, then a hit.

The models leave out the record length and ``N`` clamping, word counts, addresses, tile
coordinates and clock gating. A run with 3 slots and 4 tags passed 8.8 million states in 10
minutes without finishing and was cut down to the sizes above.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - instance
     - macro
     - size (um)
     - use
   * - TB0, TB1
     - ``fakeram_256x64``
     - 16.72 x 42
     - tag buffers, one tile each, ping-pong
   * - PC0 to PC3
     - ``fakeram_256x128``
     - 16.72 x 84
     - plane banks, bank = plane mod 4, row = {slot, plane / 4}
   * - SB0, SB1
     - ``fakeram_256x128``
     - 16.72 x 84
     - shader input buffers, double-buffered

Every macro is single-port with one access per cycle, and its read data is registered beside it in
the next cycle. The macros have a typical Liberty view only, so every timing and power figure that
includes them is an estimate, and sign-off derates them by 10%. Their contents are never reset.

Size
----

The block was first planned at about 50,000 placed cells. Synthesis of the frozen RTL gave 84,610
cells (``build/vit/synth/vit.v``, ABC's buffers included) and the routed block of run route-2 had
92,883 without taps. The function is unchanged, and the difference lies in three places. The
arithmetic is mapped for delay at SS, with adders as Kogge-Stone trees and without the stock
full-adder map, because the area-mapped adders missed 1 ns at SS. Every one of the 13,291 registers
is a scan flop (``SDFHx1``), and the tree and timing repair add about 8,000 cells after synthesis
(clock buffers, hold buffers and port buffers). The table gives each unit's share of the
synthesized cells, with logic charged to the registers it feeds (``scripts/unit_cells.py`` on the
synthesized netlist).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - unit
     - cells
     - share
     - area (um2)
   * - parameter cache
     - 15,765
     - 18.6%
     - 2,517
   * - anchor
     - 14,141
     - 16.7%
     - 1,892
   * - each lane (four)
     - 11,450 to 11,550
     - 13.5 to 13.7%
     - 1,471 to 1,481
   * - writer
     - 3,057
     - 3.6%
     - 453
   * - tag walker
     - 2,582
     - 3.1%
     - 458
   * - read port
     - 1,535
     - 1.8%
     - 231
   * - tag input
     - 433
     - 0.5%
     - 72
   * - macro wrappers and top
     - 1,032
     - 1.2%
     - 151
   * - all
     - 84,610
     - 100%
     - 11,685

The four lanes and the anchor take 71% of the cells. Each lane has a W path and a V path, each with
its own running sums and FP32 conversion. The W path adds the reciprocal (a table seed and one
Newton-Raphson step) and the V path the perspective multiply. The anchor evaluates planes in 48-bit
fixed point on two channels.

Floorplan
---------

The outline was set from the netlist of the frozen RTL at ``LANES = 4``: 11,267 um2 of cells
without ABC's buffers and 9,831 um2 of macros at 56% utilization and a width-to-height ratio of 1.6,
on whole sites and row pairs, inside a 2.16 um margin. That gives a core of 245.538 x 153.36 um
(4,547 sites by 284 row pairs, 37,656 um2) in a die of 249.858 x 157.68 um (39,398 um2). These
figures are fixed in ``flow/config.tcl``, so that a permitted RTL change or another synthesis result
does not move the die, and ``scripts/check_floorplan.py`` holds the placed block to them.
The macros are placed by
``flow/floorplan.tcl``, which finds them by master and instance name and places them from the
data flow.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - macros
     - place
   * - TB0, TB1
     - stacked at mid-height against the west edge with a 2.16 um channel between them, pins
       facing east to the tag input and walker
   * - PC0 to PC3
     - along the north edge west of centre, as two mirrored pairs whose pins face a 14.04 um
       channel that holds the fill and read registers and each pair's bank mux
   * - SB0, SB1
     - a mirrored pair at the east edge with a shared channel for the read port's registers, the
       writer west of it

The tag buffers' pins run from 0.05 um above the bottom edge to 0.31 um below the top edge. When
the two buffers abutted, the top pin of one and the bottom pin of the other stood 0.36 um apart, and
one M4 wire into them broke the spacing rule in run route-2. The 2.16 um channel (two halos) keeps
the pin columns apart and holds no rows.

The west, north and east macros sit 4.32 um inside the core edge, which leaves a strip for the
port buffers. Each macro has a 1.08 um halo and a 4.32 um soft keep-out in front of its pins for
the hold buffers of the macro inputs (about 50 ps of hold at every corner). The tag and status pins
are on the west edge, the L2 pins on the north edge, the shader port on the east edge, and
``clk``, ``rst_n`` and the scan pins on the south edge. East and west pins use M4 and M6, north and
south pins M5 and M7.

Signals route on M2 to M7 and the clock on M4 to M7. The grid runs from the M1 and M2 rails through
straps on M5 (10.8 um pitch), M6 (10.8 um) and M7 (21.6 um) to a mesh of 1.6 um straps on M8 at a
24.0 um pitch from 4.5 um and on M9 at a 32.4 um pitch from 8.1 um, with M5 straps at a 2.16 um
pitch over each macro to reach its M4 supply pins. The M8 pitch reaches both horizontal edges of
the core: at 32.4 um the top pair ended 12 um below the north edge, where the tree-stage estimate
of run route-5 put the worst VSS drop (3.40%). The macro grid takes no halo of its own, so the
core grid's straps run to each macro's edge: with the placement halo there too, the first row
above the central banks had its VSS rail on the halo's edge, lost its M2-to-M5 vias and was fed
from the ends of the bank row, which held the worst VSS drop of runs route-5 and route-6 (4.70%
and 4.16% at sign-off). ``make ir-estimate`` on route-6's tree stage reads 2.91% with the halo and
2.04% without it (run record route-7). For IR analysis each 256x128 macro draws 4.0 mW and each 256x64 2.5 mW, and the static drop
must stay under 3% of the supply on each rail. Taps stand at most 25 um apart.

Scan
----

Every flop is a scan flop (``SDFHx1``, whose QN output inverts along the chain). The flops are
swapped in the database after the floorplan and stitched by placement into eight chains of 1,661
or 1,662 flops after global placement, and stitched again by clock leaf once the tree is built
(Clock tree). Every clock gate takes ``scan_en`` as its test enable.

Clocks, reset and modes
-----------------------

There is one clock, ``clk``. Mode ``func`` runs it at 1.0 ns with ``scan_en`` low, and mode
``shift`` at 10 ns with ``scan_en`` high. The uncertainty is 30 ps for setup and 8 ps for hold in
both. ``rst_n`` is synchronous because ASAP7's scan flops have no asynchronous reset. The handshake
flops of every port take it straight from the pin and the rest of the block from a registered
copy, as the interface document gives edge by edge. Only control state is reset.

Full scan uses eight chains stitched by placement. Clock gating has three levels: the always-on
tag input and status, one gate for each unit and for each lane's two paths, and register gates
inferred from enables. Every unit gate's enable comes from a flop, and the registered reset holds
every gate open.

Operand isolation
-----------------

The multipliers and wide adders of the anchor unit and the lanes are isolated by their operand
registers. Every operand comes from a register that loads only for an entry of a live task and
holds its value otherwise, so an array whose unit carries no work sees no new input, and no AND
gate sits in front of it on the critical paths. The stage registers inside each block load on the
valid bits of their path, and each path runs on its own clock gate, which stays open from the cycle
after an entry until the path is empty. The table names the registers that hold each block's
operands and the valid bit or event that loads them.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - block
     - multipliers and wide adders
     - operand registers (loaded by)
   * - lane ``u_multiply``
     - 24 x 24 Booth multiply, 48-bit adder, rounding increment
     - ``v_delay[7]`` and ``v_stage_entry[7]`` (``v_valid[6]``), which selects the w store entry;
       then ``pair_1`` (``v_valid[7]``) and ``fraction_2`` (``v_valid[8]``)
   * - lane ``u_reciprocal``
     - 17-bit seed adder, 24 x 17 and 17 x 17 Booth multiplies, 27-bit and 47-bit adders
     - ``u_w_convert.result`` (``w_valid[2]``), then ``fraction_0`` and ``seed_0`` (``w_valid[3]``),
       ``error_pair_1`` (``w_valid[4]``), ``seed_2`` and ``correction_2`` (``w_valid[5]``),
       ``estimate_pair_3`` (``w_valid[6]``)
   * - lane ``u_w_accumulator``, ``u_v_accumulator``
     - 48-bit adder of the running sum and the step
     - ``running`` (the channel's valid) and the anchor channel's ``out_step`` (the plane's first
       entry)
   * - lane ``u_w_convert``, ``u_v_convert``
     - 48-bit increment of the magnitude
     - the accumulator's ``running``, then ``magnitude_q`` (``w_summed`` or ``v_summed``)
   * - anchor ``u_align``
     - mantissa times tile position (two 24 x 7 AND arrays and compressors), 46-bit and 34-bit
       negation adders
     - ``first_mantissa`` (``plane_valid``) with the tile position of the task's parity,
       ``second_offset`` (``first_valid``), ``third_gradient`` (``second_valid``)
   * - anchor ``u_w_channel``, ``u_v_channel``
     - mantissa times quad position (two 24 x 4 AND arrays), two 37-bit adders, four 48-bit anchor
       adders
     - ``plane_mantissa`` (the plane's acceptance), ``position``, ``e1_product`` and ``e2_base``
       (run-start entries only), ``e2_gradient`` (the plane's first entry)

Two inputs can change while their block does no work. The multiplicand is read from the w store
through a select, and the W path writes that store one task ahead of the V path, so a write into
the selected entry switches the multiplier's first stage without loading a result. The tile
position of ``u_align`` comes from the tag input and changes with every TILE packet. Both happen
only while tiles are in flight, so neither costs power at idle.

The power reports show the effect by block. At idle (3,000 cycles of the bench's ``idle`` run)
none of the 13,291 flops changes its output, the gated clocks of the anchor and of both lane paths
have no edge, and every multiplier and wide adder draws no dynamic power. The table gives the
dynamic power (internal and switching) at SS from ``scripts/power.py`` on the netlist of the clock
tree stage of the current flow, with parasitics estimated from placement (``estimate_parasitics
-placement``), so the figures are estimates. The lane figures add up the four lanes. The lanes' own
control flops on the free-running clock draw another 10.3 uW at idle, all of it in their clock
pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - block (dynamic power at SS)
     - idle (uW)
     - partial (uW)
     - full (uW)
   * - ``u_multiply``, four lanes
     - 0.0
     - 1,109.8
     - 4,850.3
   * - ``u_reciprocal``, four lanes
     - 0.0
     - 841.2
     - 909.7
   * - ``u_v_accumulator`` and ``u_v_convert``, four lanes
     - 0.0
     - 448.0
     - 1,941.8
   * - ``u_w_accumulator`` and ``u_w_convert``, four lanes
     - 0.0
     - 215.5
     - 232.2
   * - ``u_anchor.u_align``
     - 0.0
     - 70.8
     - 229.6
   * - ``u_anchor.u_v_channel``
     - 0.0
     - 202.5
     - 969.8
   * - ``u_anchor.u_w_channel``
     - 0.0
     - 107.9
     - 179.7

At partial load (two varyings) the lanes' V-path blocks draw 23% of their full-load power and the
W-path blocks 92 to 94%, since the W path works once per quad of a task whatever the number of
varyings. The hand-off reports (``make handoff-power``) give the same table for the routed block,
and the figures here are to be replaced from the closing run.

Clock tree
----------

The tree is built by ``flow/cts.tcl`` from LVT buffers (``BUFx16f`` at the root, ``BUFx4`` to
``BUFx12`` below), with clock wires estimated on M5 and routed on M4 to M7. Each gate is a subtree
of its own below the unit or register above it, so a register sees at most two gates between the
pin and its clock input. Besides the builder itself, the stage takes these steps:

* The 340 gates come from synthesis as ``ICGx1`` RVT, whose output edge at SS reaches 260 ps under
  a subtree's load. They are swapped for LVT ``ICGx4`` before the tree is built.
* The builder puts the gates of a net on its macro tree, which it clusters in fours within twice
  the largest SRAM's side (168 um), so the unit gates had leaf wires of 212 um. The gates are
  clustered like registers instead (12 within 30 um).
* The builder places a leaf buffer on its H-tree, which for a sparse gated net can stand 100 um
  from its registers and give them a 170 ps clock edge. A leaf whose registers spread over more
  than 40 um is split in two along its longer side, and every leaf buffer moves to the middle of
  its registers. The halves are split again until no leaf spreads over 40 um (after two rounds,
  one leaf of run route-11 still drove two registers 74 um apart, with 77.8 ps of slew at TT).
* Where a chain of the builder's delay buffers leads only to unit gates, through root-tree
  buffers, it is taken out, and each of those gates gets a chain of the same length below its
  output, so that its registers keep their arrival and the padding toggles only while the gate
  is open (``flow/gate_padding.tcl``).
* A gate whose enable starts at an input port (the parameter cache reader's two gates on
  ``l2_rvalid``, the writer's five on ``sh_ready``) is checked against its own clock pin, which
  its subtree puts 120 ps ahead of its registers, while the input budget counts from the
  registers' mean. Each such gate moves down to the first net of its subtree that fans out: a
  copy of the gate stands in for each buffer there, and the gate becomes a buffer of the same
  delay (``flow/gate_clones.tcl``; 44 copies, clock pins 45 to 55 ps later, run record
  trial-13). Their enables are repaired with 60 ps more setup margin at the tree and global-route
  stages.
* The builder delays the ungated registers to the latest gated branch, and most port registers
  are ungated. Delay buffers are taken out of the chain in front of the ungated tree until its
  registers sit at the mean arrival, which the port budgets count from.
* The builder pads each branch with delay buffers to the slowest gated subtree, and the padding
  overshoots (branches with 12 delay buffers ended 76 ps after those with none). In rounds, one
  delay buffer is taken out of every topmost branch whose registers sit more than 12 ps after the
  mean.
* The eight macros are kept off the tree while it is built, since the builder gives them a tree of
  their own. Each then gets a pair of buffers, one beside the driver of the branch of its register
  tree whose arrival comes nearest 50 ps ahead of the registers' mean and one beside its clock pin,
  so that neither the branch nor the pin sees the wire between them. An early macro clock helps
  the 50 ps hold of the macro inputs and the setup of the read data.

Repair follows with the constraints read again once the tree is built, with SS, TT and FF loaded
in one session. Hold is repaired at all three, because the scan flops' ``SI`` hold checks at SS and
TT are not covered by FF's. The SRAM views are typical only, so the macros' arrival and hold
figures are estimates.

After the tree is built, the scan chains are stitched again by clock leaf. Each flop takes the
centre of its leaf's registers as its place, so that a chain passes through all registers of one
leaf before it moves to the next, and a ``QN`` to ``SI`` link sees the skew between two leaves only
once for each leaf. The chain lengths and the serpentine of the scan stage stay.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The targets follow from the outline and the three gate levels. The clock pin is in the middle of
the south edge, and the farthest register is about 280 um away. With ``BUFx12`` and ``BUFx16f``
repeaters on M5 about every 60 um, each stage takes about 25 ps at SS, so the trunk reaches any
unit gate in about 125 ps. A unit gate and a register gate (``ICGx4``) below it each add about
45 ps, and the subtree root below each gate about 25 ps. The leaf clusters (12 registers within
30 um) add one or two levels of about 25 ps. A register behind two gates is therefore clocked
about 315 ps after the pin, and the ungated registers are delayed to match. The macros are clocked
50 ps ahead of the registers' mean.

The plan sets aside about 50 ps of the SS period for clock-path OCV and skew between gated branches
(Pipeline and schedule). With 350 ps of insertion and a common trunk of about 125 ps, the 5% derate
on each side of the 225 ps that two registers do not share costs about 22 ps. The targets are
therefore a mean register insertion delay of at most 350 ps at SS and a register skew of at most
50 ps at SS. ``make clock-tree`` measures both, with the port-register offset and the clock slew.

The tree that ``flow/cts.tcl`` builds misses both. On the closing run's tree stage (estimated
wires) the registers were clocked 471.9 to 600.4 ps after the pin at SS (mean 526.8 ps, skew
128.5 ps). The cause is in the root tree: the builder pads every branch of it with ``BUFx16f``
delay buffers so that each root sink (a unit gate, an ungated leaf or a macro buffer) matches the
deepest gated subtree below any sink. Traced paths carry 9 and 16 such buffers, about 20 ps each,
ahead of their unit gate. These buffers toggle in every load and cost about 1 mW. A trial with
``-no_insertion_delay`` (the builder leaves the gated subtrees unbalanced) cut the mean to 428.6 ps
but spread the registers over 441 ps, and hold repair then took 9,369 buffers against 4,495, with
setup at -82 ps after repair. Clustering the gates like registers and trimming the late branches (above) gave 466.7 ps and
93.3 ps on a copy of the same placed block, with 2,063 hold buffers in a hold-only repair against
4,414 (run record route-4). That tree still misses both targets, and its latest registers are in
the widest single-gate trees (710 registers over 303 um behind the parameter cache's unit gate).
Cloning every gate whose sinks span more than 60 um (one copy for each group within 50 um, 441
copies of 104 gates) took the same placed block to 409.9 ps and 73.4 ps, with 1,371 hold buffers
against 2,007, but carried the ungated tree out to 781 gates and doubled the builder's delay
buffers, so that standard-cell power at SS rose from 3.030 to 3.939 mW at idle and from 8.726 to
10.864 mW at partial load, over both ratios (run record route-7). The flow therefore does not
clone. A tree that balances a gated branch with delay below its gate, where the padding stops with
the gate, is the change that both targets and the power ratios allow, and the builder has no option
for it. ``flow/gate_padding.tcl`` now makes it for the chains that lead only to unit gates (15
gates, 45 delay buffers off the root tree), which saved 0.27 mW at idle and 0.25 mW at partial load
on the tree stage and left insertion and skew as they were (run record tree-12). Cloning only the
parameter cache's unit gate, one copy for each quadrant of its sinks, took the mean insertion from
455.8 to 405.4 ps on the same block at no cost in power, but the skew rose from 94.2 to 121.6 ps,
since the latest registers behind the cache's register gates did not move. The flow does not clone
yet.

RTL freeze
----------

The RTL is frozen at commit ``0ca1fba`` (the parameter cache's assertion that an idle hit starts
three cycles after its handshake), the last change that the placement and bench runs called for.
The outline that 56% utilization gives at ``LANES = 4`` stands with it: a core of
245.54 x 153.36 um inside a die of 249.86 x 157.68 um (floorplan log of the route-2 run). From this commit on, an RTL change needs a
reason from a report, a review finding or a failing test, and its commit message names it.

One change has followed, with such a reason: commit ``dfc4f0a`` moves the read port's ``sh_valid``
flop from the unit clock to the free-running clock, since the full sign-off run of route-2 found
it high one cycle after the first reset edge in gate-level simulation from a random start.
