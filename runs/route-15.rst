route-15: an ECO on route-14's block for the VSS drop and the hold misses at FF
==============================================================================

Route-14 missed two results that route-13 had met or nearly met: the static drop of VSS (3.05%
against 3%) and hold at FF (-2.99 ps on 16 ``l2_rdata`` inputs). This run is an ECO on route-14's
swap-stage block (``make signoff`` of commit ``427ea8b``), with the scripts of ``eco/``: the edit,
a route of the touched nets alone, extraction, the Vt swaps of the swap stage once more, the
finish, the views and ``signoff run signoff/vit-eco.toml``. The stages ran by hand in the order of
the Makefile, each from the scripts of commit ``818486e``, on a copy of route-14's build folder.

![routed block](route-15.png)

Causes
------

The drop. The M1 and M2 rails reach the grid only through the via stacks under the M5 straps,
every 10.8 um. The channel between the plane banks' macro columns is 11.9 um wide and holds one
strap, at x = 80.46 um, so a row in it is fed from that one stack, up to 9.7 um away. The
block's hottest standard cell, ``delaybuf_182_clk`` (``BUFx16f``, 28.2 uW at the clock's
activity), sat at the channel's west end. Sign-off's voltage map falls along that rail from
21.3 mV at the cell to 10.2 mV at the stack, so half of the drop lay in 9 um of 18 nm rail. In
route-13 the root's delay buffers stood elsewhere. The next worst points were 2.11% or less.

The hold misses. The reader's R-buffer registers are clocked through the moved gate copy
``gateclone_70911_7``, 26.9 ps after the mean from which the input delays count, so an
``l2_rdata`` input with its input buffer and one hold buffer arrives too early. Vt swaps cannot
add the delay.

Edit
----

``eco/edit.tcl`` estimates each clock cell's current from its typical-corner power and the rail
length between the cell and the grid, and moves a cell that would drop more than 9 mV along its
rail beside the nearest via stack. It adds an RVT ``BUFx2`` at the register pin of every port
path with less than 4 ps of hold slack at any corner, which is the 0.8 ps by which its session
reads better than sign-off, and the 0.7 ps by which flat timing read worse, with some room for the
new wires.

.. code-block:: text

   edit: delaybuf_182_clk (BUFx16f_ASAP7_75t_L, 40.3 uA) drops 10.43 mV along its rail at 70.794 86.940; moved to the via stack at x 80.652
   edit: 2951 clock cells, 1 moved
   edit: 87 hold buffers            (86 l2_rdata inputs into u_reader.entry_data, 1 scan_in)
   edit: delaybuf_182_clk now at 80.082 86.940, 0.24 mV along its rail
   edit: 145 nets to route

Route
-----

The earlier ECO route (``flow/eco.tcl``) rerouted inside the routed block, and passed over
every worker in each pass (36 minutes a pass in route-9) and stopped with DRT-1231 on kept wires
that end off their pins' access points. ``eco/route.py`` instead reads the edit's DEF into a
scratch database, turns every kept net into a special net with its wire as special boxes, routes
the touched nets, and copies each new wire opcode by opcode into the edit's database, whose other
wires stay as they are.

.. code-block:: text

   route: 344 kept nets beside the 88 new and moved cells routed again (49 s)
   route: 89015 nets held as special wires (2268866 boxes), 489 to route (104 s)
   [INFO DRT-0199]   Number of violations = 944.  79.  69.  18.  14.  13.  13.  0.
   route: detailed route done, 0 violations (902 s)
   route: 489 wires copied into the edit's database (907 s)

Trials, each with its figures on the extracted wires (SS, TT and FF in one session):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - A1
     - only the 147 touched nets routed
     - 8 violations at the new cells' pins from the third pass on, stopped
   * - A2
     - kept wires on M1 to M3 within 0.2 um of a new or moved cell routed again too
     - 0 violations, but the two moved clock nets went from M6 and M7 down to M3 to M5; hold
       -29.70 ps, 5 pins up to 322.1 ps of slew
   * - A3
     - clock nets on M6 and M7, layers by resistance, the global-route stage's capacity
       adjustments
     - hold -14.37 ps: the second moved cell (``clkbuf_2_1_0_clk_regs``, 8.07 mV along its
       rail at a 5 mV limit) put the tag input's registers 15 ps later
   * - B
     - rail limit 9 mV, so only ``delaybuf_182_clk`` moves
     - setup +4.63 ps, hold +1.65 ps, no slew pin over

The trim stage (``flow/swap.tcl`` on trial B's block) found 7 port registers over its 30 ps aim
at SS, the reader's entry registers at up to 37 ps before the mean, took 7 clock cells to RVT for
them and 6 to SLVT for hold, and ended at setup +4.63 ps and hold +2.18 ps.

.. code-block:: text

   edit        608 s    5.0 GB
   route       910 s   11.4 GB
   extraction  519 s    4.1 GB
   trim        309 s    3.9 GB
   finish       22 s, GDS 121 s
   signoff   about 3,000 s (signoff 1.6d, -j 8)

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed    drop/VSS 2.1127 % at clkbuf_regs_4_clk (214.38, 112.32)
                                             drop/VDD 2.3786 % at delaybuf_62_clk (214.38, 104.49)
   PASS  clocks       10 of 10 items passed  port skew 37.4 ps at SS
   FAIL  frozen       5 of 8 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (124.37, 141.58)
           fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (160.98, 135.37) ...
   FAIL  routing      5 of 9 items passed    Corner_Spacing: 4 on M2, 56 on M3, 2 on M4, 1 on M5
   ERROR record       runs/signoff.csv has no row for vit-eco
   SIGNOFF FAIL vit-eco (not signed off): 26 passed; failed: frozen, routing, drc, record

Hold is met at every corner in both modes (SS +5.9, TT +7.0, FF +1.3 ps) and setup too (SS +4.6,
TT +123.9, FF +185.7 ps). Both rails are under 3%. gatesim, lvs, electrical, equiv, rtl, power
(76.80 mW, 51.11 mW of it in the macros, an estimate) and the rest pass.

The ECO broke the corner spacing rule. Each of the 63 router markers lies between a wire that
the ECO routed again and a kept one, and so does each of the deck's 16 (read on the spliced
block). In the scratch
database the kept wires are special, and the detailed router does not hold its new wires to
their corner spacing, so it reported no violation. A check of the router's own on the spliced
block, whose nets are all regular again, shows them: on a 26 x 20 um window at the reader it read
21 corner spacing markers, where route-14's block read 7 (false markers at its tiles' edges,
which sign-off leaves out). No round that routes the nets of such markers again has been run,
so they stand as pending rows.

``frozen`` failed on two counts that its table did not yet allow. Its start was the swap stage's
block, and the finish stage renames four of the tag walker's slot flops (``flow/finish.tcl``), which
showed as removed and added registers and as 447 registers whose logic differed; and the Vt swaps of
the trim stage change clock cells' masters (``clock_tree``). The start is now the swap stage's block
finished on its own (``build/vit/eco_start``), and the table leaves the clock tree out. ``signoff
run --only frozen`` on the same block then passed (87 cells added, 9 resized, 1 moved, none removed,
463 nets rerouted). ``record`` had no rows for the new configuration, which ``signoff run --record``
then wrote (``exceptions``, ``constrained``, ``slack``, ``routing``, ``power`` and ``size``, then
``bench`` and ``placement``).

Own measurements
----------------

.. code-block:: text

   CLOCK GATING PASS: 99.44 % of 13314 flops behind clock gates
   VT SHARE PASS: SLVT 0.39 % of 88395 cells
   UTILIZATION PASS: 62.45 % of a 245.54 x 153.36 um core
   FOURSTATE PASS
   SCAN SHIFT PASS: 8 chains, 13314 flops
   POWER PASS                          (idle / full 0.128, partial / full 0.388 at SS)
   CLOCK TREE FAIL: 3 corners          (SS: insertion 391.9 ps, skew 117.8 ps)
   FLAT TIMING PASS: 6 mode and corner sessions   (hold +2.2 ps at FF, setup +4.6 ps at SS)

Before and after
----------------

.. code-block:: text

                              route-14 (swap stage)   route-15 (ECO)
   setup at SS, sign-off        +4.6 ps                 +4.6 ps
   hold at FF, sign-off         -2.99 ps (16)           +1.29 ps
   flat timing, hold at FF      -3.7 ps (22)            +2.2 ps
   IR drop VSS / VDD            3.05% / 2.79%           2.11% / 2.38%
   port skew at SS              37.5 ps                 37.4 ps
   router markers               0                       63 (corner spacing)
   DRC deck, new classes        none                    M2.S.6 (1), M3.S.6 (15)
   cells placed                 88,308                  88,395
   wire, vias                   652,063 um, 1.133 M     651,491 um, 1.135 M
   workload power               76.81 mW                76.80 mW
