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

Detailed route
--------------

Detailed routing was in progress when this part of the record was written: 23,943 violations
after the first pass and 2,171 after the second.
