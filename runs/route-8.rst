route-8: the closing run with the macro grid without halo
=========================================================

This run is ``make signoff JOBS=8`` in a fresh clone of commit ``f44084e`` with an empty build
folder. Against route-7 it lays out the macro grid without a halo (commit ``7bdba87``), reads the
SDC again on the estimated and extracted wires in the global-route, route and swap stages (commit
``3e62a0a``), and lets the swap stage's hold clock swaps reach the macros' clock pins. Before the
swap stage ran, the clone took ``flow/swap.tcl`` of commit ``f9995a7`` (port registers aimed at 30
ps), which no earlier stage reads. RTL, synthesis, placement and tree are those of route-7 (2,007
hold buffers at the tree stage, +5.82 ps setup and -3.23 ps hold on placement parasitics).

Stage times
-----------

Wall time and peak memory from each stage's ``time.txt``; detailed route on 14 threads, the other
OpenROAD stages on 4.

.. code-block:: text

   synth        115.9 s     0.66 GB
   floorplan     63.3 s     1.48 GB
   scan          34.5 s     0.74 GB
   place        117.4 s     1.12 GB
   cts          543.3 s     3.09 GB
   groute     2,643.7 s     4.60 GB

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - round
     - cells added (electrical, setup, hold)
     - after repair
     - after legalisation
     - after reroute
     - hold buffers
   * - before
     -
     -
     -
     - -15.38 / -17.09
     - 2,007
   * - 1
     - 703, 8, 127
     - +1.77 / +0.02
     - +1.77 / +0.02
     - -79.61 / -69.41
     - 2,134
   * - 2
     - 116, 6, 693
     - +0.91 / +0.02
     - +0.91 / +0.02
     - -4.16 / -3.11
     - 2,827
   * - 3
     - 3, 3, 7
     - +1.78 / +0.02
     - +1.78 / +0.02
     - +1.78 / +0.02
     - 2,834

With the SDC read again on the estimated wires, round 1's reroute cost 37 ps more hold than in
route-7 (-69.41 against -37.45 ps), and round 2 placed 693 hold buffers against 155. The stage
ended with both slacks positive.

Detailed route, swap stage and sign-off
---------------------------------------

Detailed routing took 6,711 s on 14 threads (38.0 GB; another run's CI checks ran beside its first
pass) and ended with no violation after seven passes (23,943 / 2,171 / 1,230 / 30 / 4 / 4 / 0),
690,269 um of wire and 1,163,054 vias. On the extracted wires, with the SDC read after them, setup
read -86.68 ps (TNS -0.65 ns), hold -19.93 ps and 4 slew pins. The swap stage (435 s) took 226 cells
to SLVT for setup (+10.01 ps), 1,635 to RVT for hold, 30 clock cells for port registers and 5 for
hold, and ended at +3.21 ps setup and +0.016 ps hold in its own timing; of the port registers over
30 ps from the mean at SS, many (u_param_cache.u_reader's l2_araddr, l2_arid and l2_arlen, 45 to 57
ps) found no swap that kept setup and hold, and stayed.

The ``signoff`` run of ``make signoff`` (signoff 1.6d, ``-j 8``) ended in SIGNOFF FAIL with 25
checks passed, drc, routing, lvs, gatesim, rtl, equiv, power and mutants among them. The clone's
pending list was that of ``f44084e``, so some failures are its stale rows.

.. code-block:: text

   FAIL  ir          only the stale pending row: VSS drop 2.79% (19.5 mV), under the 3% limit
   FAIL  slack       hold/func/FF and hold/shift/FF -0.725 ps, scan_in[7] to
                     g_lane[0].u_lane.u_reciprocal.error_pair_1[19] SI, 1 endpoint; setup +3.65 ps at SS
   OPEN  electrical  slew/func/SS 14 pins over, worst _097061_/A 326.7 ps
   FAIL  clocks      port_skew SS 57.6, TT 56.4, FF 64.7 ps (33 to 36 of 696 port registers over);
                     clock slew 59.1 ps at TT (limit 60)

   figures: placed_cells 89,567, wire 690,269 um, vias 1,163,054, power 77.05 mW (51.12 mW macros),
            ir_drop 2.79%

The macro grid without halo takes the VSS drop from route-7's 3.65% to 2.79% at sign-off, and the
DRC deck passes the new strap ends. Setup is met. The port registers miss the 50 ps at every corner,
which route-7's block met after the same stage; this tree and global route put the parameter
cache's read-address registers later (the stage's register mean 482.5 ps), and their clock swaps
were undone. One scan link misses hold by 0.7 ps at FF, and 14 pins are over the slew limit by up
to 6.7 ps, though the swap stage read none after its setup swaps.
