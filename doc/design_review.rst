Design review
=============

The review of the plan lists 17 findings, each a concrete case worked from the requirements and
the plan alone, before design work. Cases 18 to 22 come from a second pass over the same two
documents, and case 23 from checking the testbench's reset runs against the requirements. Each row
gives the failing case, its severity, the fix that the plan or the interface document now carries,
and the test or run that covers it. The result column is filled in from the run named in it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 18 12

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - 1
     - Replays could start only when the walker offered no task, so with 16 parked misses and one
       more the walker held its task forever and no replay started.
     - serious
     - The replay queue's head starts ahead of the walker's task once its slot is ready.
     - bench ``replay``; Murphi message model (deadlock)
     - pass; Murphi liveness holds
   * - 2
     - The header had no write cycle: 4N lane words plus a header into a single-port buffer.
     - serious
     - Tasks start at most once every ``max(4, N*Q*SLOTS + 1)`` cycles; the header takes a spare
       cycle.
     - bench ``workload``; writer assertion that no word is dropped
     - pass
   * - 3
     - Space was reserved only in the buffer being filled, so every hand-over drained the
       pipeline (about 2,603 cycles per tile).
     - serious
     - A task goes to the other buffer as soon as the read port has emptied it.
     - bench ``workload`` and ``backpressure``
     - pass, 2,493.75 cycles per tile
   * - 4
     - The hit latency was counted from the hand-off, not from the formation of the run.
     - serious
     - The latency counts from the cycle the walker forms the task; 24 cycles with four lanes.
     - RTL assertion on every hit into an idle pipeline
     - pass in every bench run
   * - 5
     - With tile A's last task on a long miss, an empty tile B finished first, and tile C reused
       A's parity.
     - serious
     - End records leave in tile order, and a tile is in flight until its own end record is
       written.
     - bench ``replay`` (empty tile after a late miss); Murphi message model (order)
     - pass; Murphi order holds
   * - 6
     - Reset with reads outstanding left stale beats that the next fill took as its record.
     - serious
     - ``rst_n`` is also the L2 port's ARESETn; the bench's L2 model resets with it.
     - bench ``reset`` (four reads outstanding)
     - pass
   * - 7
     - A synchronous reset never reached flops behind a closed clock gate.
     - serious
     - The registered reset holds every gate enable open; ``rst_n`` is low for at least 8 cycles.
     - bench ``reset`` with units idle and gated
     - pass
   * - 8
     - Resetting every flop put a clear gate in front of 8,100 scan flops.
     - serious
     - Only control state is reset.
     - first synthesis (cell count); four-state simulation after reset
     - 82,192 cells; four-state run passes
   * - 9
     - Readies and valids stayed high for an edge or two after ``rst_n`` fell.
     - serious
     - Port handshake flops take ``rst_n`` from the pin; the interface document gives the edges.
     - bench ``reset`` (transfers on the entry edge and the first ready cycle)
     - pass
   * - 10
     - A task per primitive per 4x4 block cost 32 lane cycles however few pixels it covered.
     - serious
     - The walker packs runs of quads into tasks of up to four quads with four open tasks.
     - bench ``workload``
     - pass
   * - 11
     - Helper pixels of edge quads were not computed.
     - serious
     - Every pixel of a quad that holds the primitive is computed.
     - bench (every word compared with the model, helper pixels included)
     - pass
   * - 12
     - The placed-cell count left out hold buffers and the clock tree, and the power loads could
       not run with two lanes.
     - serious
     - Placed cells are counted with those additions; power loads run at one tile every
       ``2,600*4/LANES`` cycles.
     - first synthesis and placement at both lane counts
     - both counted; ``LANES = 4`` (lane count record)
   * - 13
     - The 830 ps logic budget left out clock OCV and skew between gated branches.
     - minor
     - Stages are sized for 750 ps.
     - placed timing at the slow corner
     - open: -156 ps at run place-3
   * - 14
     - A slot could be evicted between its compare and its first plane read.
     - minor
     - Slots are pinned from the compare stage.
     - Murphi pipeline model (ownership)
     - the model found a wider case, fixed (see the plan)
   * - 15
     - A record could cross a 4 KB boundary.
     - minor
     - Records are 256-byte aligned.
     - bench checks every AR
     - pass
   * - 16
     - The descriptor's N was trusted, so N of 0 or above the record length broke the schedule.
     - minor
     - N is clamped to 1 to ``length - 1`` and an out-of-range N sets ``status_error``.
     - bench ``misses``
     - pass
   * - 17
     - With two lanes, one running sum per lane could not cover two pixels of a quad.
     - minor
     - With two lanes each lane keeps two sums per path.
     - synthesis at ``LANES = 2``
     - synthesized and placed at ``LANES = 2``; the bench runs at 4 only
   * - 18
     - A partly filled shader buffer was never handed to the read port, so the last task and
       end record of a frame never reached the shader.
     - serious
     - A non-empty buffer is also handed over once its words are written and no task is in flight
       or waiting.
     - bench ``idle`` (one quad, then no traffic)
     - pass
   * - 19
     - A BASE packet right after a tile took effect before the tile had been walked, so the tile
       read records from the new base.
     - serious
     - Configuration packets are legal only between tiles and wait until no tile is in flight.
     - bench ``control``
     - pass
   * - 20
     - Full tiles with more than four primitives per quad row left every task half full, about
       4,225 cycles for eight vertical strips.
     - serious
     - A task uses lane cycles and words only for its quads, with the quad count in the header.
     - bench ``strips`` (2,180 cycles expected)
     - pass, 2,272.25 cycles
   * - 21
     - Two lookups of one missing tag one cycle apart allocated two slots.
     - serious
     - A lookup that compares while the same tag is allocated in the encode stage takes that
       slot.
     - bench ``replay``; Murphi pipeline model
     - pass; Murphi pipeline model holds
   * - 22
     - The hit latency differed between FP16 and FP32 by one cycle.
     - serious
     - FP32 words wait one slot so that both formats write their first word at the same cycle.
     - RTL assertion in both formats; bench ``misses`` (FP16 primitives)
     - pass, 302 cycles in both formats
   * - 23
     - The bench reset the block only after a tile's last tag beat. Nothing tested a reset that
       cuts a tile's tag beats, an R beat in the first cycle after reset on the ID of a read that
       the reset forgot, or the shader payload and ``status_idle`` in the first cycles after reset.
     - minor
     - The interface document gives each port's behaviour during and after reset, and the bench
       resets in each of those states and accesses every port in the first cycle after reset.
     - bench ``reset`` (five resets), checks in every run
     - pass at run bench-3
