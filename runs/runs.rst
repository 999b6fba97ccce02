Runs
====

Every run is the full design at ``LANES = 4`` on ASAP7, timed at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the 30 ps setup uncertainty. Runs up to place-5 have ideal clocks and
placement parasitics. Later runs have the built tree, setup at SS and hold at FF in one session,
on the parasitics of the stage named. Cell counts and areas leave out taps and the eight macros
(9,830 um2). Overflow is the global router's on M2 to M7, and DRC the detailed router's count.

.. list-table::
   :header-rows: 1
   :widths: 12 24 9 9 9 9 8 10 10

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - place-1
     - detailed placement
     - -442
     - -628.2
     - +19
     - not run
     - not run
     - not recorded
     - 13,405 (synthesized)
   * - place-2
     - detailed placement
     - -174
     - -20.2
     - +10
     - not run
     - not run
     - 114,432
     - 15,303
   * - place-3
     - global route
     - -156
     - -17.8
     - +9
     - 0
     - not run
     - 83,205
     - 12,512
   * - place-4
     - global route
     - -244
     - -9.7
     - +9
     - 0
     - not run
     - 83,430
     - 12,610

   * - place-5
     - global route
     - -10.6
     - -0.01
     - +12
     - 0
     - not run
     - 85,731 with taps
     - not recorded
   * - route-1
     - detailed route, stopped
     - -110.9 (global route)
     - -5.29
     - -72.4
     - 0
     - about 30,000 after the first pass
     - 97,014 with taps
     - not recorded

   * - route-2
     - GDS, full sign-off
     - -34.1 (sign-off, SS)
     - -0.10
     - -11.4 (FF)
     - 0
     - 1 (detailed router and sign-off)
     - 92,883 (99,261 with taps)
     - 13,910
   * - route-3
     - detailed route, stopped in its third pass at the end of a session
     - -168.1 (global route)
     - -3.60
     - -86.7
     - 0
     - 3,507 after the second pass
     - 91,674
     - not recorded
   * - route-4
     - detailed route, stopped in the resumed session's second pass
     - -17.4 (global route)
     - -0.07
     - -6.8
     - 0
     - 23,847 after the first pass, 16,550 after the resumed session's first
     - 91,731
     - not recorded
   * - route-5
     - detailed route, Vt-swap ECO and full sign-off (-103.9 ps before the swaps)
     - +0.5
     - 0
     - -2.3
     - 0
     - 0
     - 88,948
     - 13,694

Records: ``place-1.rst``, ``lane-count.rst`` (place-2 and its two-lane twin), ``place-3.rst``,
``place-4.rst``, ``route-1.rst``, ``route-2.rst`` (with the first full sign-off run), ``route-3.rst`` (the closing run's first attempt, through global route),
``route-4.rst`` (the closing run of the flow of ``9781885``), ``route-5.rst`` (the closing run of
the flow of its day). place-5 is the parameter cache change that the cache's commit message describes
(registered C2 miss and entered-slot mask).
Later records: ``route-6.rst``, ``route-7.rst`` (the block with the swap stage of ``f9995a7``
that missed only the VSS drop), ``route-8.rst`` (the macro grid without halo) and ``route-9.rst``
(route-8's routed block with the flow's extraction matched to sign-off's, the ECO with buffers
that did not finish its route, and the Vt swaps again), ``route-10.rst`` (the ECO with buffers
routed on route-9's block, whose build folder was lost before it was finished) and ``route-11.rst``
(``make signoff`` from synthesis with the clock-branch step and the hold margin at global route);
their figures are in those records. ``estimates-11.rst`` compares the tree-stage and global-route
wire estimates with route-11's extraction, ``tree-12.rst`` holds the tree-stage trials on route-12's
placement (padding below the unit gates, the parameter cache's unit gate cloned), and
``route-12.rst`` the closing run of ``e1cf5c0``, ``trial-13.rst`` the stage trials on its placement, and
``route-13.rst`` the closing run of ``b1de192`` with the global-route stage of ``940ff1e``, and
``route-14.rst`` the closing run of ``427ea8b`` (the mended RTL and the shift-mode timing of
``scan_en``), and ``route-15.rst`` the ECO of ``818486e`` on route-14's block, whose sign-off
figures ``signoff.csv`` holds under ``vit-eco``, written by ``signoff run --record``.
``route-16.rst`` holds the trials to mend route-15's corner spacing faults, which laid out no block.
``route-17.rst`` rebuilds the block from the checkout to the swap stage, holds the tries of the
ECO route among regular kept wires, and the full sign-off of route-15's ECO route on the rebuilt
block (``make signoff`` of ``e516534``).
``bench-3.rst`` records a testbench run (mutant survivors, reset tests and the strips goal),
``bench-4.rst`` the section of the ``replay`` case for the replay queue's pin survivor, and
``bench-5.rst`` the section of the ``backpressure`` case for the room compare of tasks of three FP32
quads; they build no layout and so have no row here.
