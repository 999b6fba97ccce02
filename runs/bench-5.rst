bench-5: the room compare for tasks of three FP32 quads
=======================================================

The parameter cache starts a hit from C2 only if the task's words fit the room that the writer
reports. To keep the 9-bit compares short, ``task_fits`` in ``rtl/vit_param_cache.sv`` compares
the room with the number of varyings N, 2N, 3N or 4N, picked by the words per varying, instead
of forming the word count ``N * words_per_varying + 1`` ahead of one compare. The 3N term,
``triple = single + (single << 1)``, serves only tasks of three FP32 quads; an FP16 task has at
most two words per varying. A change of that line to ``single + (single << 0)``, which compares
2N in place of 3N, passed all twelve runs of the bench.

The bench could not show it, because no run brought a task of three FP32 quads to C2 with room
between 2N + 1 and 3N words. A copy of the RTL outside the repository, with a probe that prints
every cycle in which the two compares differ for the task in C2 with nothing ahead of it, printed
nothing in any of the twelve runs. The room is below 256 only while the other buffer is held by
the read port or still filling, so it takes a stopped shader port and a chosen sum of task sizes.

The new section
---------------

A section at the end of the ``backpressure`` case (``room_edge`` in ``tests/gen_cases.py``) does
it. The RTL, the bench and the other cases are unchanged, and the run count stays at twelve, which
is the most the design check allows. The section uses four primitives with eight FP32 varyings, so
a task takes 33 words for four quads, 17 for two and 25 for three.

1. A tile of one quad of each primitive makes the four records resident, and the block goes idle,
   which leaves both buffers empty.
2. The shader port stops for 3,000 cycles, and one tile sends 13 tasks of four quads, then one task
   of two quads of each of two primitives and one task of three quads, which leave in that order
   when the tile ends.
3. The first seven tasks fill buffer A to 231 words. The eighth does not fit and goes to buffer B,
   and A goes to the read port, which cannot release it while the port is stopped. Five more tasks
   of four quads and the two tasks of two quads bring B to 232 words, so the room is 24.
4. The task of three quads needs 25 words. It is a hit with nothing ahead of it, so it meets the
   room compare in C2: 24 is not above 3N = 24, and it waits until A is released.

The word count of each buffer follows from the order in which the walker forms the tasks, not
from the cycle timing of the walk or the cache, so the room of 24 holds as long as the task
formation and the buffer size of 256 words do. The probe shows the task waiting in C2 with a room
of 24 for 2,384 cycles, until the read port has read out and released A after the stop.

With the 2N compare, the task starts in the cycle it meets the compare, though B has room for 24 of
its 25 words, and the writer, finding too little room in B, reserves it in A, which the read port
holds (from the writer's logic; the probe does not follow it). On a build of the bench with
that change and without assertions (``--no-assert``, since the mutant check simulates the RTL
without them), the run fails at the shader port::

  BENCH ERROR at cycle 26361: tile-end record of tile 7 before 1 of its tasks, first missing header tag 0443 mask 0fff quads 003a3938 Q 3 N 8 fp16 0 error 0 tile (19,3) parity 1 [4000000000064c83003a39380fff0443]
  BENCH FAIL (1 errors in run backpressure)

With assertions on, the writer's assertion that a start never reserves more words than the room
fails first, at cycle 23744. The run fails in the same way from three random starts (Verilator
``+verilator+seed+7``, ``8`` and ``9`` with ``+verilator+rand+reset+2`` and
``+verilator+noassert``), and the RTL passes from each of them.

Every figure below comes from one of these commands, each with its own folder:

- ``signoff run signoff/vit.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tb-5``
- ``signoff run signoff/vit.toml --only gatesim -j 4 --out build/signoff/gs-5``, after ``make synth``
- ``make bench BENCH_BUILD=build/bench JOBS=4``
- the twelve runs of that build, one after the other, with the case files before and after the
  section

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 50

   * - figure
     - tb-5
   * - lock, design, bench, coverage, mutants
     - all pass (``SIGNOFF PARTIAL``: the other checks were not run)
   * - mutants over all modules
     - 96.7%, 29 of 30 (as in run bench-4)
   * - mutants in control logic
     - 95%, 19 of 20 (as in run bench-4)
   * - survivors
     - 13 and 109, the mutants argued as 13 and 108 in run bench-3 (same lines and changes)
   * - line and branch coverage
     - 100%, 100%
   * - bench figures
     - ``tile_cycles`` 2,493.8, ``strips_tile_cycles`` 2,272.2, first word 302 ns FP32 and FP16,
       as before
   * - ``backpressure`` run, simulated and wall time
     - 26 us, 0.60 s (22 us, 0.46 s before)
   * - wall time of all twelve runs
     - 4.3 s (4.7 s before)
   * - gatesim on the synthesised netlist
     - all twelve runs pass from three random starts and from all ones (147 s)

Not checked here: gatesim on the final netlist, which needs a laid-out block, so the ``gs-5`` run
reports that item as an error (``files.odb: there is no file build/vit/final/vit.odb``). The mutant
draw did not include this change, so the mutant check itself does not report it; the verdict above
comes from the build with the changed line. The section covers the 3N compare at its upper edge
only (room equal to 3N); a room between 2N + 1 and 3N - 1 is not reached.
