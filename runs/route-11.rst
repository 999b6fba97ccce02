route-11: the late port registers' clock branches at global route, and hold repaired with margin
=================================================================================================

This run is ``make signoff JOBS=8`` in the checkout of commit ``f50e27a`` with an empty build
folder, on fourteen threads for the detailed route and four for the other OpenROAD stages.

Stage times
-----------

.. code-block:: text

   synth         92.5 s     0.65 GB
   floorplan     61.1 s     1.48 GB
   scan          33.3 s     0.74 GB
   place        109.8 s     1.12 GB
   cts          438.8 s     3.07 GB
   groute     2,211.8 s     4.62 GB
   route      5,126.2 s    37.2 GB (fourteen threads)
   swap         689.2 s     4.10 GB
   finish         9.9 s, GDS 52.7 s
   views         93.0 s, then 45.8, 45.2 and 48.4 s for the SS, TT and FF models
   signoff      620 s (signoff 1.6d, -j 8)

Against route-8 (the same synthesis, placement and tree), the global-route stage (a) looks for
port registers more than 30 ps from the registers' mean at any corner and gives their longest
clock wire a buffer of its own (``flow/clock_branches.tcl``), and (b) repairs hold with 3 ps of
margin in place of 0.015 ps.

Global route
------------

.. code-block:: text

   round   cells added (electrical, setup, hold)   after repair     after reroute     hold buffers
   before                                                           -15.38 / -17.09
   1       703, 8, 331                              +1.77 / +3.00    -83.96 / -44.29   2,338
   2       156, 11, 301                             +1.56 / +3.01    -37.13 / -7.61    2,639
   3       1, 0, 7                                  +0.86 / +3.01    +0.86 / +3.01     2,646
   (setup / hold in ps, SS, TT and FF in one session; 934 of the hold buffers on scan links)

The stage read the register clock means at 453.4 ps (SS), 334.6 (TT) and 269.0 (FF), and every
port register within 30 ps of them: the clock-branch step placed no buffer. The 3 ps hold margin
took fewer hold buffers than route-8's stage (2,646 against 2,834), since round 1's reroute cost
less hold (-44.29 against -69.41 ps), and the stage ran 36.9 minutes against 44.1.

Detailed route and swap stage
-----------------------------

Five passes (24,156 / 2,217 / 1,378 / 48 / 0 violations) in 80.7 minutes, 691,577 um of wire and
1,163,060 vias. On the extracted wires: setup -60.67 ps (TNS -0.43 ns), hold -16.73 ps, no slew
pin. The swap stage took 229 cells to SLVT for setup, 1,533 to RVT for hold, 17 clock cells for
port registers and 42 hold capture leaves to SLVT, and ended at setup +3.34 ps and hold +1.46 ps in
its own timing. The reader's ``count[0]`` went from +80.7 ps at SS to +37.9 (TT +51.9, FF +61.3)
with its six lowest clock cells in SLVT; ``count[1]`` and ``write_pointer`` share that path.

Sign-off of the swap stage's block
----------------------------------

The ``signoff`` run of ``make signoff`` (signoff 1.6d, ``-j 8``, 620 s):

.. code-block:: text

   SIGNOFF FAIL vit (not signed off): 27 passed; failed: slack, clocks
   slack       every item met: setup +3.34 ps at SS (TT +130.0, FF +187.6), hold SS +8.59,
               TT +6.17, FF +1.46 ps, both modes; failed only on the pending hold row, which
               nothing now fails under (removed)
   clocks      port_skew SS 42.4 ps (met), TT 54.6 and FF 62.9 ps (3 of 696 over 50 ps, worst
               u_param_cache.u_reader.count[1]); clock slew at TT 77.8 ps on 2 of 13,291 pins
               (u_tag_walker.entry_quads[107])
   passed      lock, size, structure, placement, crossings, bench, design, coverage, equiv, grid,
               lvs, rtl, parasitics, electrical, corners, power, macros, gatesim, ir, exceptions,
               constrained, sdc, drc, routing, mutants, goals, record
   figures     placed_cells 89,419, utilisation 63.15%, wire 691,577 um, vias 1,163,060,
               0 router violations, VDD drop 2.63% (18.4 mV), VSS 2.38%,
               power 77.05 mW (51.12 mW macros, 1.17 mW leakage), register clock mean 445.8 ps at SS

Own measurements of ``make final-measure`` on the same block:

.. code-block:: text

   CLOCK GATING PASS   99.45% of 13,291 flops behind clock gates
   VT SHARE PASS       SLVT 0.44% of 89,419 cells
   UTILIZATION PASS    62.65% of the core (63.15% with taps)
   FOURSTATE PASS, SCAN SHIFT PASS (8 chains, 13,291 flops)
   POWER PASS          idle / full 0.141 at SS (0.070 at TT), partial / full 0.398 at SS
                       (0.358 at TT); idle 3.129 mW, partial 8.822 mW in standard cells at SS
   CLOCK TREE FAIL     SS insertion 445.8 ps (mean), skew 150.8 ps (381.9 to 532.7), against the
                       plan's 350 and 50 ps (pending row clock_tree)
   FLAT TIMING PASS    6 mode and corner sessions
   HIT LATENCY PASS    24 cycles (limit 28)
   VIEWS CHECK PASS    every port within 5 ps of flat timing at SS, TT and FF

The views check, which missed by 0.5 ps at FF on route-7's block, passes on this one, and its
pending row is removed.

Cause of the remaining clock misses
-----------------------------------

The global route's estimate put every port register within 30 ps of the mean; on the extracted
wires the reader's ``count`` and ``write_pointer`` registers stood up to 80.7 ps late at SS. Their
clock net of eleven sinks (``clknet_3_4__leaf_u_param_cache.gated_clock_regs``) lost 89 ps of wire
in route-9's extraction; a session on this run's tree-stage database, with placement parasitics and
the M5 wire figures, read 32.6 ps for the same stage. The estimate of clock wire
before detailed routing is the gap: the buffers of the global-route stage need the extracted
figure to see these branches. The clock slew miss comes from the tree stage's leaf split, which
placed a leaf buffer midway between its two registers, 74 um apart.

ECO with clock-branch and clock-slew buffers (not completed)
------------------------------------------------------------

``make eco`` on the swap stage's block (``ECO_MODE=both``, fourteen threads, commit ``dae3c2f``)
found 20 port registers over the 30 ps aim and 4 register clock pins over 55 ps of slew. It gave
the reader's ``count`` and ``write_pointer`` branches a buffer of their own (``eco_clkbuf_0``,
taking ``clkbuf_leaf_47_u_param_cache.gated_clock_regs_1`` and ``_2`` off a net where they lost
84.6 and 82.5 ps of wire), put a buffer beside each of the four slow clock pins (worst
``u_tag_walker.entry_quads[107]``, 83.3 ps), and read the five nets whose sinks moved on the
session's estimate in place of their extracted wires (``flow/spef_drop.py``): setup -66.84 ps
and hold -64.10 ps before repair, which then resized 31 cells and placed 25 hold buffers (51 new
or resized cells). With the nets of the cells beside them, 1,086 nets were touched and 1,053
wires removed.

The incremental route stopped in its third pass with DRT-1231 in each of three tries, on pins of
nets that no edit had touched: ``u_writer.side_fp16[6]``'s ``D`` and
``g_lane[3].u_lane.u_multiply.pair_1[91]``'s ``SI`` (try 1, 52 minutes), then
``u_anchor.u_v_channel.e1_offset[10]``'s ``SI`` and ``g_lane[2].u_lane.w_store[92]``'s ``SE``
(try 2, 59 minutes), each try removing the previous pins' nets as well. Both tries read 5,419
violations after the first pass and 2,188 after the second. The third try was stopped in its
second pass, since it could not have been finished and signed off in the session. The same three
scan pins stopped the ECOs of runs route-9 and route-10 on route-8's placement, which this run
shares: the loss of access is tied to those pins, not to the patch, and widening the rerouted
area around the new cells did not prevent it. No block of the ECO was routed, so the swap stage's
block above stays the run's result.

Open
----

- Port registers at TT and FF (3 of 696 over 50 ps) and clock slew at TT (2 pins): the ECO's edits
  are written and measured in its session; its route needs the DRT-1231 pins' cause found (the
  same three scan pins in three runs), or the edits moved ahead of the detailed route, with the
  global route's clock wire estimate corrected to the extraction so that the global-route stage
  sees the late branches.
- The run is one ``make signoff`` from synthesis; the ECO above is a separate stage on its block.
