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
     - the same markers as ``7254cbd`` in every pass read so far (6,258 / 3,374 / ... / 19 at the
       17th); running when this record was written

State
-----

With the kept wires near the new ones regular, the router's passes hold every rule between new
and kept wires, and no corner spacing marker outlived its third pass. What keeps the stage from a
clean block is elsewhere: kept wires that end on a pin where a worker's box can cut them off from
its access points stop the router with DRT-1231, and once such nets are routed again the router
leaves 15 to 27 markers on M2 between kept nets that it took up, which no pass cleared. No ECO
block of this route has reached sign-off, so route-15's block and figures stand, and the three
rows of its corner spacing faults stay in ``signoff/pending``.
