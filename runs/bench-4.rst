bench-4: the replay queue's pin survivor
========================================

Run bench-3 left mutant 9 as a survivor. It inverts the head compare in the replay queue's pin
bits, so a pop clears the pin of every task still waiting and keeps the pin of the task that has
just left. That record argued that the mutant can only show if the victim pointer comes round to
the ready slot of a waiting task, and that the queue allows about 30 allocations while the task
waits. We found a tag stream that does it in 22 allocations and added it to the end of the
``replay`` case. The RTL, the mutant draw and the bench itself are unchanged. The stream extends an
existing run instead of adding one, because the design check allows twelve runs and the bench
already has twelve (``bench/runs pass 12 runs (at most 12)``).

Every figure below comes from one of these commands, each with its own folder:

- before: ``signoff run signoff/vit.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/tb-3`` (run bench-3)
- after: the same command with ``--out build/signoff/q-1``
- ``make bench BENCH_BUILD=build/bench-q JOBS=2``

Driving the pointer
-------------------

The victim is the first free, unpinned slot at or after the round-robin pointer, and the pointer
moves past the slot a miss takes. One allocation can move it by three slots. Take a miss between
two hits whose slots are the two at the pointer. The first hit's slot is pinned while that hit sits in C2 and then in the plane sequencer. The second
hit matches the candidate in C1, so the miss skips that slot and takes the third. This only works
if the first hit starts in the cycle it enters C2. With the groups back to back it waits out the
start interval of the hit ahead of it, and the miss then takes the second hit's slot. The walker
hands a task on four primitives after its own quad, so eight empty quads in each group hold the
first hit back by just enough.

The new section resets the block and uses records of four planes with a 40-cycle L2 latency.

1. A tile of 64 one-quad primitives fills every slot in order and leaves the pointer on slot 0.
2. The next tile looks up primitive S, which misses into slot 0 with a 230-cycle fill. Then come
   14 groups, whose misses take slots 3, 6 and so on up to 42, and then S again. S is still
   filling, so its second task is queued as the 16th entry.
3. The fill of S ends 79 cycles later. The queue starts the first task of S and the 13 misses whose
   fills are done, and stops at the 14th, whose fill takes 600 cycles. The second task of S waits
   behind it with slot 0 ready.
4. After 80 empty quads the third tile's seven groups move the pointer from slot 43 to slot 63, and
   the next fresh miss finds slot 0 just after the pointer.

The RTL skips slot 0, which the waiting task pins, and takes slot 1. With the mutant the pops in
step 3 have cleared that pin, so the miss takes slot 0, and the second task of S reads the new
primitive's record once the slow fill ends. The mutant check reports the replay run failing at
that task's header (``mutants/runs/9.log``, data words shortened)::

  BENCH ERROR at cycle 13053: tile 9: header tag 0940 mask 000f quads 0000009b Q 1 N 1 fp16 1 error 0 tile (4,2) parity 1 [40000000000411110000009b000f0940], expected header tag 0940 mask 000f quads 0000009b Q 1 N 2 fp16 0 error 0 tile (4,2) parity 1 [40000000000410210000009b000f0940]
  BENCH ERROR at cycle 13054: tile 9 task header tag 0940 ... word 1 wrong, attribute 1, FP16 quads 0 and 1: quad 0 pixel 0 got bcde expected 1baa; ...
  BENCH FAIL (4 errors in run replay)

The section keeps the check that no record is fetched twice in one configuration, so on the RTL
every planned hit stays a hit. We worked out the stream on a copy of the RTL with the mutant's
change and on a copy of the bench with a probe of the cache's allocations, both outside the
repository. The probe gives the section's margins. The fill of S ends 79 cycles after its second
task is queued, the queue is down to the slow miss 118 cycles before the third tile's first group
reaches the cache, and the slow fill ends 337 cycles after slot 1 is taken.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 22 22

   * - figure
     - tb-3 (before)
     - q-1 (after)
   * - mutants over all modules
     - 93.3%, 28 of 30
     - 96.7%, 29 of 30
   * - mutants in control logic
     - 95%, 19 of 20
     - 95%, 19 of 20
   * - survivors
     - 9, 13, 108
     - 13, 108
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - bench check, with the build
     - 12 runs pass, 330 s
     - 12 runs pass, 313 s
   * - ``replay`` run, simulated and wall time
     - 11 us, 0.31 s
     - 13 us, 0.63 s
   * - wall time of all twelve runs
     - 10.7 s
     - 11.8 s

Every other mutant keeps its verdict from tb-3. ``make bench`` passes all twelve runs, and the
``replay`` run also passes from an all-ones start and from three random starts (seeds 7, 8 and 9,
with ``+verilator+noassert`` as in run bench-3), while the changed copy of the RTL fails it from
each of those starts. Not checked here: the gate-level runs, which need the flow's netlists.
Survivors 13 and 108 stand, for the reasons given in run bench-3. The section depends on the exact
cycle timing of the walker and the cache, which the bench cannot see. A change that moves a cycle
there can leave the run passing without the pointer ever reaching slot 0, and only the mutant
check would then show it.
