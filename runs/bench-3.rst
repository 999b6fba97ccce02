bench-3: mutant survivors, reset tests and the strips goal
==========================================================

This run answers the four mutants that survived the testbench, adds the reset tests that the
requirements ask for, and checks the new throughput goal for the strips tile. The RTL, the mutant
draw and the bench's twelve runs are unchanged. The bench gained checks that apply in every run,
and the ``reset`` case gained one reset and one stray R beat. Every figure below comes from one of
these commands, each with its own folder:

- before: ``signoff run signoff/vit.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/tb-1``
- after: the same command with ``--out build/signoff/tb-3``
- goal: ``signoff run signoff/vit.toml --only bench,goals -j 2 --out build/signoff/tb-goals``
- ``make bench BENCH_BUILD=build/bench-tb JOBS=2``

The run before the changes left these survivors::

  PASS  mutants      2 of 2 items passed, 1190 s
        note: survivor 1 (all): rtl/vit_read_port.sv:212: u_read_port.landing stuck at 1 in 'skid_valid[0] | landing', in the logic of u_read_port.output_load
        note: survivor 9 (all): rtl/vit_cache_queue.sv:80: 'head == 4'(e)' inverted in 'pop && head == 4'(e)', in the logic of u_param_cache.u_queue.used
        note: survivor 13 (all): rtl/vit_sram_256x64.sv:14: u_tag_in.buffer_enable[0] stuck at 1 at pin we_in of g_tag_buffer[0].u_buffer.u_macro
        note: survivor 108 (control): rtl/vit_tag_walker.sv:45: reset stuck at 0 in 'clock_on | reset', in the logic of u_tag_walker.u_gate.enable

Survivor 1
----------

With ``landing`` stuck at 1 in the output load's term for a taken word, the read port's output
register reloads from the buffer's read register whenever a word is taken with nothing behind it.
The data is the word that has just left, but ``sh_first`` and ``sh_last`` are recomputed for the
next position in the task, so the flags change while ``sh_valid`` is low after the last word of a
buffer. Nothing checked the payload while ``sh_valid`` was low, and the interface document did not
say what it should be.

The RTL keeps the word last taken, and a reset clears both flags by the second edge after E0. The
interface document now says so (shader port and reset sections), and the bench checks it at every
edge, so the mutant fails once the first buffer has been read out::

  BENCH ERROR at cycle 1089: shader payload changed while sh_valid is low: first 1 last 0 data 00000000000000008070807080708070, before 0 1 00000000000000008070807080708070
  BENCH FAIL (1 errors in run reciprocal)

Survivors left
--------------

The run after the changes reports::

  PASS  mutants      2 of 2 items passed, 984 s
        note: survivor 9 (all): rtl/vit_cache_queue.sv:80: 'head == 4'(e)' inverted in 'pop && head == 4'(e)', in the logic of u_param_cache.u_queue.used
        note: survivor 13 (all): rtl/vit_sram_256x64.sv:14: u_tag_in.buffer_enable[0] stuck at 1 at pin we_in of g_tag_buffer[0].u_buffer.u_macro
        note: survivor 108 (control): rtl/vit_tag_walker.sv:45: reset stuck at 0 in 'clock_on | reset', in the logic of u_tag_walker.u_gate.enable

Survivor 13 ties tag buffer 0's ``we_in`` high, so every walker read of that buffer also writes the
tag input register to the address being read. The kit's macro model, which the mutant check
simulates, returns the stored word on a write access, so the walker still reads the right tags. The
stray write lands on an address the walk has just read. Before the walker reads buffer 0 again, the
next tile writes all 256 of its addresses, also after a reset that cuts a tile short, so the changed
word is never read and nothing reaches a port. Our own macro model returns X on a write access, so
``make bench`` would catch it, but the mutant check uses the kit model. A build of the bench on a
copy of the RTL with both tag buffers' ``we_in`` tied high and a read-first macro model passed all
twelve runs.

Survivor 108 drops ``reset`` from the walker's gate enable. The enable flop ``clock_on`` takes
``reset`` one edge later, so the gate opens at the second edge after E0 instead of the first.
``rst_n`` is low for at least eight cycles, so from that edge to E1 both versions reset every walker
flop at every edge. Only the first edge differs, and only if the walker was idle with its gate
closed. Its flops then hold their idle values for one more cycle, and its outputs go to units that
are in reset themselves. No port can tell. A single-cycle reset, below the interface's minimum, is
the only case that could differ. A build of the bench with the mutant passed all twelve runs.

Survivor 9 inverts the head compare in the replay queue's pin bits. A pop then clears the pin of
every other waiting entry and leaves the popped entry's pin set until the next pop. Pins only steer
the victim choice, which takes the first free, unpinned slot at or after the round-robin pointer. A
changed pin could only show if the pointer came round to the slot of a task that still waits, with
the record already there, and a miss then replaced it. The task would then read another
primitive's planes. While a task waits, at most 30 slots are allocated, because everything behind
it in the queue was allocated after its slot and the queue holds 16. Each allocation moves the
pointer by one slot, plus at most one skipped because the compare stage matches it and one pinned
by the plane sequencer. The pointer would have to be driven that way on most of the 30 allocations
to cover the 63 other slots. We found no tag stream that does this, and we have not proved that none
exists, so the mutant stays a survivor.

Reset tests
-----------

The ``reset`` case already reset the block with four reads outstanding, with units idle and gated,
with R beats flowing and with shader words flowing, and presented a tag beat at E0 and in the first
cycle after E1. It now also cuts a tile after 100 of its 256 tag beats. At that reset the tile
before it is still in flight, with a read outstanding and ``l2_rvalid`` high. In the first cycle
after the reset that forgot four reads, the L2 model sends an R beat on ID 0, which must be dropped
with ``status_error`` set. The bench now holds ``sh_ready`` high in the first cycle after every
reset. Every run checks that no AR and no shader word appears before the first TILE packet after a
reset, and that ``status_idle`` is 1 at the second edge after E1 when no tag beat has been taken.

Each new check was seen to fail on a changed copy of the RTL, built outside the repository. A
``status_idle`` held low failed the status check, ``l2_arvalid`` raised by the registered reset
failed the AR check, and the reader's ID table left out of reset hung the ``reset`` run after the
stray beat. Survivor 1 failed the payload checks, and so did the same stuck-at in the output
load's other term. In the mutant check the new checks also fire on drawn mutants 25 (registered
reset stuck at 0) and 93 (output load stuck at 1), which older checks catch as well.

Strips goal
-----------

The strips tile, whose eight vertical strips four pixels wide leave every task half full, meets
the new goal. The bench prints ``FIGURE strips_tile_cycles 2272.25``, and the goals check reads it
as ``bench_strips_tile_cycles`` (items from the run's report)::

  bench_tile_cycles          pass   2493.8 (at most 2600)
  bench_strips_tile_cycles   pass   2272.2 (at most 2600)
  die_area_um2               error  this run measured no figure die_area_um2; it has bench_first_word_cycles, ...

The check as a whole ends in ERROR only because ``die_area_um2`` comes from the layout, which
``--only bench,goals`` leaves out.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - tb-1 (before)
     - tb-3 (after)
   * - mutants over all modules
     - 90%, 27 of 30
     - 93.3%, 28 of 30
   * - mutants in control logic
     - 95%, 19 of 20
     - 95%, 19 of 20
   * - survivors
     - 1, 9, 13, 108
     - 9, 13, 108
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - bench check
     - 12 runs pass, 356 s
     - 12 runs pass, 330 s
   * - ``bench_strips_tile_cycles``
     - 2,272.25
     - 2,272.25

``make bench`` passes all twelve runs. Not checked here: the gate-level runs (``gatesim``), which
need the flow's netlists, so the new checks have not yet run on a netlist. Instead the RTL bench
was run from an all-ones start and from three random starts (``+verilator+rand+reset+2``, seeds 7,
8 and 9), and every run passed. The random starts needed ``+verilator+noassert``, because the
RTL's own assertions in the read port and the writer fail at the first edge from a random state,
before reset has acted. Survivor 9 is neither killed nor proved equivalent.
