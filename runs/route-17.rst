route-17: the flow rebuilt from the checkout, and the ECO route among regular kept wires
=======================================================================================

Route-15's ECO met hold at every corner and both rails' drop, but its route broke the corner
spacing rule at 63 places: it routed the touched nets in a scratch database in which every kept
wire was special, and the detailed router does not hold a new wire to the corner spacing of a
special wire (run records route-15 and route-16). Route-15's build folder was lost with its
machine, so this run first rebuilt the block from the checkout, then ran the ECO with a route
that keeps the wires beside the new ones regular.

Flow to the swap stage
----------------------

``make swap`` in the checkout of commit ``07eaa6c``, with an empty build folder but for the
synthesis of the same inputs (the stages from the floorplan on have the inputs of every later
commit of this run). Fourteen threads for the detailed route, four for the other stages, and
nothing else on the machine but short trials.

.. code-block:: text

   synth          133.3 s     0.66 GB   (earlier build, same inputs)
   floorplan       75.5 s     1.48 GB
   scan            50.9 s     0.74 GB
   place          154.7 s     1.13 GB
   cts            710.5 s     3.13 GB
   groute       2,114.3 s     4.74 GB   (three rounds)
   route        4,673.7 s    36.15 GB   (seven passes)
   swap           441.8 s     3.92 GB
   eco_edit       303.7 s     5.02 GB

The stages did not repeat route-14's figures. The global-route stage ended with 1,858 hold
buffers (route-14: 1,880) and an estimate of setup +0.48 ps and hold +3.02 ps (+0.29 and +3.01).
The detailed route took seven passes (21,858 / 2,149 / 1,269 / 13 / 1 / 1 / 0 violations) and
78 minutes, for 651,208 um of wire and 1,132,070 vias (route-14: five passes in 152 minutes,
652,063 um). After the Vt swaps, setup read +5.24 ps and hold -2.48 ps at FF (route-14: +4.6
and -2.99). The edit then moved the same clock cell and placed 112 hold buffers (route-15: 87):

.. code-block:: text

   edit: delaybuf_182_clk (BUFx16f_ASAP7_75t_L, 40.6 uA) drops 10.51 mV along its rail at 70.794 86.940; moved to the via stack at x 80.652
   edit: 112 hold buffers
   edit: 187 nets to route

The ECO route
-------------

``eco/route.py`` now reads its scratch copy from the edit's database instead of its DEF, and
leaves kept nets within reach of the nets to route as regular nets with their wires. On the
flow's own example block (``gcd`` on ASAP7, every third net taken up and routed again) the
scripts of commit ``dbb9427`` left 11 corner spacing faults between new and kept wires that
the router's checker found, and the new ones none. Read from the DEF, with every kept net
regular, the router took up 183 of the 289 kept nets, and the checker read 43 markers where the
block before read 5; read from the database, whose kept wires keep their stored access points,
it changed 3 kept nets and the checker read the same 5.

Each try below ran ``make signoff JOBS=8`` from the edit's block, with the scripts of the commit
named.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - commit
     - change
     - result
   * - ``979ce4e``
     - kept nets within 2 um of the pin boxes of the 591 nets to route regular (32,981), the rest
       special (55,759)
     - 5,113 and 3,651 markers after the first two passes (12 minutes each); DRT-1231 at
       ``g_lane[3].u_lane.u_v_accumulator.g_one_slot.running[16]/SE`` in the third, whose escaped
       name the retry did not find
   * - ``7b85577``
     - reach from the guides of the nets to route, grown by 1.5 um (13,255 regular)
     - 5,344 markers after the first pass; DRT-1231 at the same pin in the second; stopped in
       the retry
   * - ``2215810``
     - the access check of ``flow/access_check.tcl`` on the regular kept wires; the nets that it
       names routed again, with the kept nets within reach of their guides
     - 403 wire ends on 196 nets (3.5 minutes); 33,297 kept nets regular after one check:
       stopped
   * - ``7254cbd``
     - the 196 nets routed again along their guides, no more kept nets regular (13,059)
     - 6,258 / 3,374 / 3,288 / 64 / 25 markers, then 15 to 27 for the remaining 59 passes, on M2
       between pairs of kept nets 45 to 55 um from any new cell; after 59 minutes the router
       crashed as it wrote the access points back (``dbITerm::setAccessPoint``), so the stage
       left no block
   * - ``42ca44f``
     - every cell's pin access cleared before the route, which computes it afresh
     - the same markers as ``7254cbd`` pass for pass, 15 left after the 64th (71 minutes, 32.8
       GB), no crash; 1,189 kept nets changed by the router, 1,976 wires copied. The stage then
       stopped, since ``route.sh`` wrote the router's log into the make rule's own log and grep read
       and wrote the same file; the check, run by hand on the block read back from the stage's DEF
       (the rule had removed its database), read 231 faults

The check on that block
-----------------------

.. code-block:: text

   check: 1976 routed nets, 10 bands, 37304 um2 checked
   check: 231 faults
   check: 1716 markers within 0.06 um of the checker's tile edges, 214 of them on routed nets (left to sign-off)

Of the 220 corner spacing faults (139 on M3, 31 on M5, 21 on M2, 19 on M4, 10 on M6), 194 lie
between a kept net that the router had taken up and routed again and a kept net that it had not,
16 between a net routed again for pin access and a kept one, 6 between two kept nets and 4
between two routed ones. The router's passes held every rule within reach, but in its passes that
mend markers it took up 1,189 regular kept nets, and their new wires ran out of reach, beside
special wires, where it does not hold corner spacing. The remaining 15 router markers (on M2)
lay between such kept nets, 45 to 55 um from any new cell.

The ECO's route is back at route-15's form (commit ``1d8cc15``): every kept net special, one
route, and the check on the spliced block, whose faults go to sign-off rather than stopping
``make signoff``. The scripts of the tries above run at their commits.

The route-15 route from the checkout
-----------------------------------

``make signoff JOBS=14`` at commit ``e516534``, from this run's swap-stage block, ran the edit
again (the same 112 buffers and one moved cell), the scratch route of route-15 and the check,
and went on past the faults:

.. code-block:: text

   route: 404 kept nets beside the 113 new and moved cells routed again (30 s)
   route: 88870 nets held as special wires (2261406 boxes), 591 to route (55 s)
   route: detailed route done, 0 violations (653 s)
   check: 591 routed nets, 10 bands, 21817 um2 checked
   check: 64 faults
   route: 64 faults left for sign-off (build/vit/eco_route/faults.txt)

The 64 faults are all corner spacing (6 on M2, 56 on M3, 1 on M4, 1 on M5), as route-15's 63.
On the extracted wires the ECO's block read setup -20.95 ps and hold -0.45 ps before the Vt
swaps, and +5.12 ps and +1.99 ps after them (5 setup and 49 hold swaps, 6 clock cells to SLVT
for hold), where route-15's trim stage ended at +4.63 and +2.18 ps.

Sign-off
--------

The same ``make signoff`` then finished the block, wrote the GDS and the views, and ran
``signoff run signoff/vit-eco.toml -j 14`` (about 28 minutes). Its own measurements
(``make final-measure``) were not run before the session ended.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed    drop/VSS 2.1127 % at clkbuf_regs_4_clk (214.38, 112.32)
                                             drop/VDD 2.3734 % at delaybuf_62_clk (214.38, 104.49)
   PASS  clocks       10 of 10 items passed  port_skew/func/SS 38.9 ps
   PASS  frozen       7 of 7 items passed
   OPEN  drc          3 of 5 items passed    rule/M2.S.6: 3, rule/M3.S.6: 19
   OPEN  routing      5 of 9 items passed    Corner_Spacing: 7 on M2, 56 on M3, 1 on M4, 1 on M5
   FAIL  goals        6 of 7 items passed    cells_added: 112 (at most 100)
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL vit-eco (not signed off): 27 passed; failed: goals; open: routing, drc

.. code-block:: text

                              route-15 (818486e, route-14's block)   route-17 (e516534, rebuilt)
   setup at SS                  +4.6 ps                                +5.1 ps
   hold at FF                   +1.3 ps                                +2.1 ps
   IR drop VSS / VDD            2.11% / 2.38%                          2.11% / 2.37%
   port skew at SS              37.4 ps                                38.9 ps
   router markers               63 (corner spacing)                    65 (corner spacing)
   DRC deck M2.S.6 / M3.S.6     1 / 15                                 3 / 19
   hold buffers of the edit     87                                     112
   workload power               76.80 mW                               76.81 mW

The ECO's own bound on added cells (100), set from route-15's count, is missed by this run's 112
hold buffers, and stands in ``signoff/pending``; the routing and drc rows now give this run's
figures.

State
-----

Regular kept wires within reach do not mend the faults, because the router then changes kept
nets well beyond reach. What would hold every rule is a route in which every wire that the router
may change is regular, and every wire that it may not is out of its reach: either the whole block
regular (route-16's trial A, about 37 minutes a pass), or the kept wires within reach made
unchangeable for the router, which this run did not try. Kept wires that end on a pin out of
reach of its access points (196 nets within reach here) stop a route among regular kept wires
with DRT-1231 unless they are routed again first, and the router needs the pin access of every
cell cleared first, or it crashes as it writes it back after a Vt swap or an edit. No ECO block of
the route among regular kept wires reached sign-off; the block of route-15's route did, and its
corner spacing faults stay in ``signoff/pending`` with this run's figures.
