route-5: the closing run of the present flow
============================================

This run is ``make signoff`` at commit ``281cb40`` in the clone of route-4, with route-4's build
folder. The stages from synthesis to placement have the same inputs as route-4's and were not run
again (the Makefile compares the content of each stage's inputs). The run starts at the tree
stage, which now clusters the clock gates like registers, trims late branches and repairs hold in
two passes, and it routes in one session. It had started detailed routing when this record was
written.

Tree stage
----------

The stage took 1,108 s. Its tree is the one studied in route-4's record (53 delay buffers taken out
of late branches). Setup repair added 10 cells and hold repair 2,007 buffers (649 on scan links),
with one ``RSZ-0064`` in the first hold pass. On placement parasitics the stage ends at +5.82 ps of
setup and -3.23 ps of hold, with SS, TT and FF loaded.

``make clock-tree`` on the stage's database (estimated wires):

.. code-block:: text

   corner  clock pins       count   min ps  mean ps   max ps  skew ps
   SS      registers        13291    415.8    463.9    510.0     94.2
   SS      macros               8    373.9    393.5    423.6     49.8
   TT      registers        13291    306.3    344.2    385.7     79.5
   FF      registers        13291    246.2    278.0    319.9     73.7
   SS port offset 26.7 ps (limit 50), TT clock slew 29.9 ps (limit 60)
   clock_tree: SS: register insertion delay 463.9 ps (mean), over 350 ps
   clock_tree: SS: register skew 94.2 ps (415.8 to 510.0), over 50 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree stage
     - route-3 and route-4
     - route-5
     - change
   * - register mean, skew at SS (ps)
     - 526.8, 128.5
     - 463.9, 94.2
     - -62.9, -34.3
   * - port registers over 50 ps from the mean
     - 65
     - 0
     - -65
   * - hold buffers (on scan links)
     - 4,495 (1,104)
     - 2,007 (649)
     - -2,488
   * - setup, hold after repair (ps)
     - +3.05, -3.61
     - +5.82, -3.23
     -
   * - stage time (s)
     - 874, 901
     - 1,108
     -

Global route
------------

The global route (settings of route-4) drew 844,655 um with no overflow, and before repair it read
-13.43 ps of setup and -17.12 ps of hold with SS, TT and FF loaded (route-4: -16.24 ps and
-31.18 ps on its tree). The first repair round added 390 cells for slew and capacitance, 9 for
setup and 175 for hold, and its reroute read -75.26 ps and -34.87 ps. The second added 124, 10 and
339, and the stage ended at -27.10 ps of setup (TNS -247.59 ps) and -17.25 ps of hold, with no
slew or capacitance violator listed, after 3,686 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - end of the global-route stage
     - route-4
     - route-5
   * - setup WNS, TNS
     - -17.43 ps, -69.94 ps
     - -27.10 ps, -247.59 ps
   * - hold WNS
     - -6.78 ps
     - -17.25 ps
   * - hold buffers (on scan links)
     - 5,147 (1,366)
     - 2,521 (856)

The smaller tree costs half the hold buffers and leaves more for the ECO stage to repair on the
extracted wires.

Detailed route
--------------

The first detailed route of this run was lost with the session it ran in. The stage was run again
from the saved global route, on the same inputs (``make route``, fourteen threads), and took
14,221 s with a peak of 37.9 GB. It ended with no violation.

.. code-block:: text

   pass                  violations after   elapsed (min)
   0  optimization              23,608          60.1
   1  optimization               2,249          84.3
   2  optimization               1,277          37.7
   3  optimization                  33          19.9
   4  guides tiles                  10           7.1
   5  guides tiles                   4           0.9
   6  stubborn tiles                 0          18.0

   wire 685,578 um, vias 1,156,403

The first pass had its violations on every layer from M2 to M7 (M2 end-of-line keep-out 4,992,
M6 shorts 1,068 and spacing 895). The second pass was the longest, 84 minutes against route-2's
whole route of 113 minutes on twelve threads.

On the extracted wires (one extraction corner, SS, TT and FF loaded) the routed block read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed block, extracted
     - route-2
     - route-5
   * - setup WNS (ps), TNS (ns)
     - -34.1 (sign-off)
     - -103.92, -1.766 (55 endpoints)
   * - hold WNS (ps)
     - -11.4 at FF (sign-off)
     - -18.14
   * - slew violators (320 ps at SS)
     - 39
     - 32, worst 354.1 ps (``u_param_cache.c2_varyings[1]`` D)
   * - detailed-route violations
     - 1
     - 0

The twelve worst setup endpoints are all in the parameter cache's slot search
(``u_param_cache.u_slots.unpinned`` and ``candidate``). The worst path starts at a queue slot
register and runs through a chain of OR5 gates to ``unpinned[38]``:

.. code-block:: text

   clock network delay (launch)     481.8
   u_queue.slots[13] QN             588.5
   place6016 BUFx2, fanout 12       693.1
   _100813_ AND3x1                  870.0
   OR5x1 chain (5 gates)           1399.1
   _101621_ NAND2x1 -> D           1476.5
   clock network delay (capture)    411.0, pessimism removal +25.3, uncertainty -30.0
   slack                           -103.9

The data path is 994.7 ps, and the capture clock arrives 70.8 ps before the launch clock, so the
tree's skew costs 45.5 ps of the miss after pessimism removal. At global route the same stage read
-27.1 ps, so the gap from global route to extraction is 77 ps here against 31 ps in route-2. Hold
misses (-18.1 ps) are on the slot search's ``candidate`` registers.

ECO
---

The ECO stage (``make eco``) repaired on the extracted wires with SS, TT and FF loaded:

.. code-block:: text

   before repair      setup -103.92 ps (TNS -1.766 ns), hold -18.14 ps, 32 slew pins
   repair_design      57 buffers on 51 nets
   repair_timing      setup: 55 endpoints, 36 cells resized (11 up, 25 to a faster Vt),
                      3 buffers, WNS +0.55 ps in the resizer's own estimate
                      hold: 221 endpoints, 263 buffers
   legalisation       348 new or resized cells
   reroute            692 nets touched, 369 wires removed

The resizer warned that new nets had no estimated parasitics (``EST-0027``), so its +0.55 ps
counts the new buffers' wires as zero. The incremental detailed route then worked over every
worker of the die like a full pass. After 25.6 minutes on eight threads it was at 30% with
1,659 violations and 33.6 GB, so it was stopped, because the rest of the route, the extraction
and the sign-off run would not have fitted in the session. The sign-off run below is therefore of
the detailed route's block without the ECO (``make finish views FINISH_FROM=route``).

Two things follow for the next ECO. A Vt swap keeps the cell's footprint and pins, so its nets
need no reroute, but the stage removes the wires of every cell whose master changed. And the 263
hold buffers, spread over the die, touch nets in most of the router's workers.

Sign-off of the detailed route's block
--------------------------------------

``make finish views FINISH_FROM=route``, then the full ``signoff`` run (signoff 1.6d, eight jobs)
beside ``make final-measure``. Finish placed 444,299 fill cells. The run ended in SIGNOFF FAIL with
22 checks passed.

.. image:: route-5.png
   :width: 100%

.. code-block:: text

   FAIL  clocks   port_skew/func/SS/clk 64.2 ps (at most 50), u_param_cache.u_reader.count[0],
                  4 of 696 port registers over (TT 61.6, FF 59.9); slew/func/TT 61.5 ps (at most 60)
   FAIL  ir       drop/VSS 4.6956 % (at most 3), 32.9 mV at clkbuf_3_7__f_u_param_cache.gated_clock_regs
                  (101.358, 152.28)
   FAIL  rtl      registers: 2071 of 13460 registers' next states differ from the RTL
   FAIL  routing  only the pending row of route-2's M4 spacing violation, which no longer fails
   FAIL  record   setup_slack_ns and wire_length_um against route-2's figures
   OPEN  slack    setup/func/SS -103.9 ps (57 endpoints); hold SS -1.6, TT -8.2, FF -17.2 ps (156)
   OPEN  electrical  slew/func/SS 32 pins over, worst 354.1 ps
   PASS  lvs, drc, grid, power, gatesim, equiv, macros, bench, coverage, corners, parasitics, ...

   figures: placed_cells 88,948, cell_area 13,694 um2, utilisation 62.97%, wire 685,579 um,
            vias 1,156,404, power 76.96 mW (51.12 mW macros), ir_drop 4.70%

The routing failure is the stale row only, which is removed from the pending list. The record
was renewed with ``signoff run --only slack,routing --record``. The IR drop sits where
the tree-stage estimate put it (3.40% there, above), in the strip north of the central macro row,
which the top M8 pair of the 32.4 um pitch did not reach. The flow has since moved to seven M8
pairs at 24.0 um from 4.5 um, which is not laid out yet.

The rtl comparison found two registers whose next states differ (``u_tag_in.buffer_state``, a
packed array of two enumerated states, and ``u_tag_walker.read_slot[0]``), 2,069 unmatched and
one undecided multiplier bit. The equiv check (final netlist against the synthesised one) and
gatesim pass on the same block, and route-2's rtl check passed on the same RTL but for
``sh_valid``, under an earlier version of the command. The cause is not yet found.

``make final-measure`` on the same block (extracted SPEF per corner):

.. code-block:: text

   CLOCK GATING PASS 99.45%    VT SHARE PASS 0.06% SLVT    UTILIZATION PASS 62.48%
   FOURSTATE PASS              SCAN SHIFT PASS 8 chains    POWER PASS
   CLOCK TREE FAIL             FLAT TIMING FAIL            HIT LATENCY PASS 24 cycles
   VIEWS CHECK FAIL

   corner  clock pins       count   min ps  mean ps   max ps  skew ps
   SS      registers        13291    397.1    451.7    522.5    125.4
   SS      macros               8    364.0    378.9    400.3     36.3
   TT      registers        13291    290.5    334.6    402.0    111.5
   FF      registers        13291    232.2    270.0    335.3    103.0

   load                         SS cells  SS macros   TT cells  TT macros
   idle                           3.0611    11.7912     1.7835    11.7912
   partial                        8.7406    14.2966     9.1644    14.2966
   full, paced                   22.0522    21.8695    25.6378    21.8695

   ratio                  SS       TT    limit
   idle / full         0.139    0.070     0.15
   partial / full      0.396    0.357     0.40

``make views-check`` read the LEF, GDS and each Liberty back: outline, 407 signal pins on the
planned sides and layers, VDD and VSS on M9. It failed on the port timing. The models' output
arrivals are later than flat timing by up to 15.24 ps at SS (``scan_out[6]``), 9.81 ps at TT and
6.80 ps at FF, against its 5 ps tolerance, while every input agrees to 0.0 ps.

Flat timing equals sign-off's on every mode and corner. Both power ratios hold at SS on the
extracted wires, by 1.1 and 0.4 points. The clock tree's skew grew from 94.2 ps at the tree stage
to 125.4 ps on the routed wires.

ECO by Vt swaps
---------------

The incremental route was what made the ECO too long, so a second ECO stage (``make swap``,
``flow/swap.tcl``) repairs by Vt swaps alone. In this library a cell's LVT, RVT and SLVT
flavours share footprint and pins, so the routed wires and their extraction stay valid, and no
router runs. Every cell on the 200 worst failing setup paths goes to SLVT, then the driver of
each pin over its slew limit, and then cells on failing hold paths go to RVT, a swap being undone
when it makes the worst setup slack negative. The stage took 325 s on four threads.

.. code-block:: text

   before             setup -103.92 ps (TNS -1.766 ns), hold -18.14 ps, 32 slew pins
   setup round 0      239 cells to SLVT, worst setup +3.50 ps
   slew               4 drivers to SLVT, 1 slew pin left
   hold rounds 0-5    619, 70, 22, 6, 2, 0 cells to RVT, worst hold -15.47, -9.57, -6.87, -3.99 ps
   after              setup +0.52 ps, hold -3.99 ps, 1 slew pin (c2_varyings[1] D, 344.5 ps)

The block was then finished and signed off again (``make finish views FINISH_FROM=swap``, the
full ``signoff`` run and ``make final-measure``). Because the flow's configuration had changed
since (the M8 pitch of commit 98bef95), the build used the configuration of commit 281cb40, so
that the stages up to the route were not rerun.

.. code-block:: text

   FAIL  slack      the pending setup row no longer fails (removed); setup/func/SS +0.52 ps;
                    hold/func/FF -2.3 ps, u_sequencer.varyings[0] to u_sequencer.active, 23 endpoints;
                    hold at SS +2.3 ps and TT +2.5 ps
   OPEN  electrical slew/func/SS 1 pin over, u_param_cache.c2_varyings[1] D 344.5 ps
   OPEN  clocks     port_skew 64.2 ps (4 of 696), clock slew at TT 61.5 ps, as before
   OPEN  ir         drop/VSS 4.70%, as before
   OPEN  rtl        registers, as before
   FAIL  record     setup_slack_ns against the figure recorded before the swaps
   PASS  routing, drc, lvs, gatesim, power, equiv, grid, corners, mutants and 16 more (23 in all)

   make final-measure: VT SHARE PASS 0.33% SLVT; FLAT TIMING FAIL setup -0.7 ps at SS on one
   endpoint, hold -2.3 ps at FF on 23; CLOCK TREE FAIL as before

   ratio (make handoff-power)  SS       TT    limit
   idle / full               0.139    0.070     0.15   (3.0723 of 22.0524 mW at SS)
   partial / full            0.397    0.358     0.40   (8.7492 mW at SS)

Every multiplier, reciprocal, accumulator and converter of the four lanes and the anchor's
channels draws 0.0000 mW of dynamic power at idle in the same report. The swaps add 0.011 mW at idle
(3.0611 to 3.0723 mW at SS) and 0.1 point of
the partial ratio. The project's flat timing reads the one remaining setup endpoint 1.2 ps worse
than sign-off, on the views' own extraction. The record was renewed again with ``signoff run
--only slack --record``. What is left for the next ECO is hold at FF (23 endpoints, 2.3 ps), which
needs buffers and so a reroute, and the one slew pin.

Power at the tree stage
-----------------------

``make power`` on the stage's netlist, with a SPEF of its placement estimate for SS and TT
(``estimate_parasitics -placement -spef_file``), so the figures are estimates. Each load is its
own bench run, and full load is the workload paced to one tile every 2,600 cycles.

.. code-block:: text

   load                         SS cells  SS macros   TT cells  TT macros
   idle                           3.0305    11.7912     1.7860    11.7912
   partial                        8.7262    14.2966     9.1809    14.2966
   full, paced                   22.0974    21.8695    25.7204    21.8695

   ratio                  SS       TT    limit
   idle / full         0.137    0.069     0.15
   partial / full      0.395    0.357     0.40

   clock tree at SS (mW): idle 1.4469, partial 3.3179, full 7.7903

route-3's tree stage read 14.2% and 39.7% at SS by the same method, so the trimmed tree gives
half a point of the idle ratio. Both ratios stay close to their limits, and the partial ratio's
excess comes mostly from the tag input and walker (0.21 mW) and the clock tree (0.20 mW). Every
multiplier and adder of the lanes and the anchor draws 0.0000 mW of dynamic power at idle.

Static IR drop at the tree stage
--------------------------------

``analyze_power_grid`` at SS on the stage's database, with the placement-estimate SPEF and the
full load's activity from the power run (``read_saif``), fed over the top straps
(``-source_type STRAPS``). It is an estimate of the method that sign-off uses on the final block.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - rail
     - worst drop
     - where
   * - VSS
     - 21.4 mV, 3.40%
     - (100 to 105, 152) um, the strip between the central macro row and the north edge, above the
       parameter cache's sequencer (``u_param_cache.u_sequencer.read_row[4]``, clock buffers of the
       cache); all nodes within 80% of the worst lie at x = 80 to 120 um, y = 140 to 160 um
   * - VDD
     - 15.4 mV, 2.44%
     - (71, 71) um, the south side of the central macro row near its west end, then x = 180 to 200 um along
       the east macros' west side

Route-2's final block read 2.86% on VSS at sign-off. This estimate is over the 3% limit, so the
grid needs more margin in the north strip (straps on M5 to M7 through it, or an M9 pin shape
above it) before the final block is judged. With default activity instead of the bench's
(``analyze_power_grid`` alone), the same analysis gave 155 mW and a drop of 24%, which is why
activity is read first.

Fixes tried afterwards on this block
-----------------------------------

Four later fixes were checked on this block's Vt-swap database before a new layout.

The rtl comparison failed because synthesis widens the tag walker's three-entry slot pipeline
(``read_slot``) into one memory word, so that the flops of entries 1 and 2 are named
``read_slot[0][2]`` to ``read_slot[0][5]``. The comparison paired them by name with entry 0 and
reported a difference, and that clash also kept it from pairing the merged registers behind
it, which were the 2,069 unmatched ones. The netlist itself was right (equiv and gatesim pass).
Finish now renames the four flops to their own entries. With that, ``signoff run --only
rtl,equiv`` on a renamed copy of the final database proved 13,539 of 13,539 registers against
the RTL in full, with no random-run note, and equiv proved 13,292 of 13,292. The same rename of
``read_lower`` was tried as well and made it worse (2,015 registers), since the RTL's
``read_lower[0]`` is merged into ``buffer_address[3]``, so it is not done.

The views read-back failed because each corner's model read its SPEF before its SDC. The SDC
times the block for its port budgets, the wires reduced at that point kept the 5 fF output load,
and ``write_timing_model`` then counted the load again. With the SDC read first, the three
models rebuilt from this block's files agree with flat timing to -3.72 ps at SS, -3.97 ps at TT
and -4.49 ps at FF (worst ``l2_rready``, a 24 fF output wire), and the read-back
(``scripts/views_check.py`` on those models) passes.

The swap stage got clock-path swaps, and it now reads the SPEF once for each corner, after which
its own figures equal sign-off's (setup +0.52 ps, hold -2.33 ps). Run on this block:

.. code-block:: text

   swap: hold round 0, 67 cells to RVT, worst -1.205840987439301
   swap: 696 port registers, register clock mean 484.9 ps
   swap: u_param_cache.u_reader.count[0]$_SDFF_PP0_/CLK at +67.5 ps, 4 clock cells to SL, now +35.7 ps
   swap: 4 hold endpoints, 2 clock cells to SLVT, worst 0.055483395877342905
   swap: 10 clock cells for port skew, 2 for hold, 1 undone, register clock mean 484.6 ps

``signoff run --only slack,clocks,electrical -j 2`` on that database after finish:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - Vt-swap block
     - with the clock swaps
   * - setup at SS
     - +0.52 ps
     - -0.31 ps, 1 endpoint (``sh_ready`` to a clock gate's ``ENA``)
   * - hold, worst corner
     - -2.3 ps at FF, 23 endpoints
     - +0.06 ps, met at every corner
   * - port registers over 50 ps
     - 4 of 696, 64.2 ps
     - none
   * - clock pin slew at TT
     - 61.5 ps, 1 pin
     - 61.5 ps, 1 pin
   * - data slew at SS
     - 344.5 ps, 1 pin
     - 344.5 ps, 1 pin

The clock swaps were allowed to take setup down to zero in the stage's own timing, and sign-off
then read -0.31 ps on a path that the stage had above zero. The stage now keeps setup 3 ps above
zero through every swap. The two slew misses need a larger driver, so they stay for the next
layout.

Open
----

* One data slew pin and one clock pin slew, which need a larger driver and a reroute.
* The IR drop with the new M8 pitch, on a new layout.
* The clock tree still misses the plan's 350 ps and 50 ps at SS.
