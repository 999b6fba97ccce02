route-13: the closing run with port-fed clock gates moved down their subtree
=============================================================================

This run is ``make signoff JOBS=8`` in a clean checkout of commit ``b1de192`` with an empty build
folder, resumed at global route after its three EST-0104 stops with the global-route stage of
commit ``940ff1e`` (run record trial-13), and resumed once more at the detailed route, which the
end of a session had stopped after 106 minutes. The flow's inputs have not changed since
``940ff1e``: ``git diff 940ff1e`` over ``flow/``, ``constraints/``, ``rtl/``, ``scripts/`` and
``Makefile`` at commit ``ace3c1e``, from which the run finished, shows only the Makefile's
``gate-enables`` target, which no stage reads. Against route-12 it brings the two fixes of
trial-13: the seven port-fed clock gates moved down their subtree with 60 ps more setup margin on
their enables during repair, and the parameter cache queue's nets repaired at global route with
a 45% slew margin. Output buffers sit beside their pins.

![routed block](route-13.png)

Stage times
-----------

.. code-block:: text

   synth          264.9 s     0.65 GB
   floorplan      164.3 s     1.48 GB
   scan            86.0 s     0.74 GB
   place          330.2 s     1.12 GB
   cts          1,651.8 s     3.08 GB
   groute       4,741.6 s     4.87 GB   (last of four tries)
   route       11,704.9 s    38.15 GB   (fourteen threads; second try)
   swap         2,105.9 s     4.06 GB
   finish          19.5 s
   views           99.7 s, then 231.4, 133.1 and 122.1 s for the SS, TT and FF models
   signoff     2,300 s                 (signoff 1.6d, -j 8)

The stages up to global route shared the machine with the trials of run record trial-13 and a CI
run, and took two to three times route-12's. The detailed route ran alone, at 14 threads.

Detailed route
--------------

Eight passes (24,277 / 2,143 / 1,305 / 77 / 17 / 1 / 1 / 0 violations), 684,631 um of wire and
1,162,728 vias (route-12: seven passes, 687,916 um, 1,161,143 vias). The first two passes took
40.2 and 60.2 minutes, and the fourth and fifth 19.3 and 30.8 minutes for 77 and 17 violations,
most of that time on one thread. On the extracted wires, SS, TT and FF in one session:

.. code-block:: text

   tns max -1169.96
   wns max -82.66
   worst slack max -82.66
   worst slack min -28.46
   (route-12: -58.72 ps, TNS -0.51 ns, hold -30.36 ps)

Clock-gate enables
------------------

``make gate-enables GATES_STAGE=route`` on the extracted block, against the same table on the last
global-route round (``runs/gates-13/groute-route13.txt``), enable setup slack at SS alone:

.. code-block:: text

   kind                        gates   worst, global route   worst, extracted   largest loss
   port-fed (moved copies)        44    82.9                   82.2               13.7 (median gain 19.5)
   register-fed                  333    18.7 (_149128_)       -51.9 (_149128_)    70.6 (median loss 13.3)
   worst register to register           +6.27                 -82.66              88.9

The port-fed enables lost at most 13.7 ps, where route-12's ``l2_rvalid`` path lost 58.9 ps, so
moving the gates down their subtree took away the cause, and the 60 ps repair margin is larger
than this block needed. It cost no power at the tree stage (trial-13), so it stays until a run
with the estimate's fix below can size it again. The misses moved to register-fed enables and
register paths of the parameter cache. ``_149128_`` (a slot table gate) lost 70.6 ps: its enable
path crosses ``place4204`` (``BUFx6f``, 48.6 fF), whose wire takes 79.1 ps to ``_102456_``. The
worst register path runs from the queue's ``slots[13]`` to the slot table's ``unpinned[2]``
(1,442.4 ps arrival against 1,359.8 ps required), through ``place6016`` (``BUFx2``, 12 loads,
203 ps edge) and ``_100813_`` (``AND3x1``, 24.7 fF, 231 ps edge), with its launch clock 88 ps
after its capture clock. ``u_tag_walker``'s unit gate, fed from ``reset``, read -1.7 ps.

Slew
----

``make slew-nets`` lists every pin over 290 ps at SS, one entry a net (``scripts/slew_nets.py``).
On the route stage's extraction, before the swap stage, 13 nets and 65 pins, 7 of them over the
320 ps limit:

.. code-block:: text

   net                                   driver            fanout  load (fF)  worst (ps)  routed / global route (um)
   _034765_                              AND4x1 L              4     24.4       322.9      92.6 / 91.8   (M6 66.0)
   _034624_                              AND3x1 L              3     24.7       322.2      96.5 / 92.9   (M6 84.4)
   _014230_                              AO21x1 L              1     24.7       320.3     113.1 / 114.0  (M6 47.1, M7 64.1)
   clknet_3_4__leaf_..gated_clock_regs   BUFx16f L            13     68.2       312.9     272.8 / 269.6  (M7 172.3)
   net3993                               BUFx2 L               1     37.7       308.7     182.9 / 182.4
   _034515_                              INVx1 L               3     24.0       308.3      99.5 / 100.6
   (and seven more from 298.4 to 291.2 ps)

No queue ``slots`` pin is on the list, so the queue's 45% margin did what it was set for. Every
net on it is a weak driver (``x1`` to ``BUFx3``) or a leaf clock net on 60 to 270 um of wire,
mostly M6 and M7, and its routed length matches the global route's guides within 6% (the clock
net's 272.8 um is the global route's own detour, over a cell spread of 110.2 um). The length is
therefore not the cause. The extraction gives these nets 17 to 42% more wire capacitance than
the global route's estimate did (``_034624_``: 16.4 against 23.2 fF; ``_034765_`` 16.5 against
22.4 fF; the clock net 43.3 against 53.1 fF), where the platform's figures for M6 and M7
(0.176 and 0.147 fF/um) stand for the block's average. The cause is the estimate on long upper
layer wires in the parameter cache, as route-11's run record estimates-11 found on the path from
the queue to the slot table.

The swap stage took both classes back: 252 cells to SLVT took setup from -82.66 ps to +3.40 ps in
one round, and two slew drivers to SLVT left no pin over 320 ps. Its hold swaps then made one new
near-miss. On the swap stage's block, 10 nets are over 290 ps, and the worst is new:

.. code-block:: text

   net        driver                                          fanout  load (fF)  worst (ps)
   _003141_   u_param_cache.g_tag_copy[2].copy[10] SDFHx1         13     20.5       317.2   (L before the swap stage, R after)

The flop was swapped to RVT for hold after the slew step had run, and its net went from under
290 ps to 317.2 ps, 2.8 ps under the limit. That is the fault noted with trial-13: the hold swaps
check setup but not slew. ``flow/swap.tcl`` now undoes a hold swap that takes a pin on the cell's
output nets over 290 ps, and the swap stage runs again on this routed block (below).

Swap stage
----------

.. code-block:: text

   swap: 252 setup, 2 slew and 1721 hold swaps
   swap: 31 hold endpoints, 26 clock cells to SLVT, worst -1.65
   swap: 19 clock cells for port skew, 26 for hold, 4 undone, register clock mean 468.1 ps
   worst slack max 3.35
   worst slack min -1.65

The port registers of the parameter cache reader stood up to 115.4 ps after the mean at SS
before the swaps, and 86.1 ps after them (``entry_data[139]``), against sign-off's 50 ps. Their
clock reaches them through the net above, ``clknet_3_4__leaf_u_param_cache.gated_clock_regs``
(13 leaf buffers, 272.8 um, a 313 ps edge at the leaf buffers' inputs). The global-route stage
listed 25 late port registers and no longer buffers them (EST-0104, trial-13); the swap stage can
move a register by one Vt step of its clock cells, 10 to 20 ps, which is not enough here. The ECO
with buffers gives such a branch a buffer of its own on the extracted wires.

Sign-off of the swap stage's block
----------------------------------

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1229 s
           fail pending/slew/*: nothing fails under the pending row vit:electrical:slew/*: remove the row
   FAIL  slack        34 of 37 items passed, 1241 s
           fail hold/func/FF: -0.001652 ns (at least 0), u_tag_in.base_high[3]$_SDFFE_PP0P_/QN to
                u_param_cache.u_reader.base_low[3]$_DFF_P_/D; 3 of 27931 endpoints miss
           fail hold/shift/FF: the same
           fail pending/setup/func/SS: nothing fails under the pending row vit:slack:setup/func/SS: remove the row
   FAIL  clocks       7 of 10 items passed, 1943 s
           fail port_skew/func/SS/clk: 0.098809 ns (at most 0.05), u_param_cache.u_reader.write_pointer$_SDFF_PP0_/CLK
                at 0.5348, mean 0.436; 20 of 696 port registers over
           fail port_skew/func/TT/clk: 0.093989 ns; 14 of 696 over
           fail port_skew/func/FF/clk: 0.091479 ns; 14 of 696 over
   SIGNOFF FAIL vit (not signed off): 25 passed; failed: slack, clocks, electrical

Both of route-12's misses are gone: setup is met at every corner (SS +3.35, TT +129.6, FF
+183.3 ps) and no pin is over the slew limit, so their pending rows are removed. The new misses
are the reader's port registers, clocked up to 98.8 ps after the mean, and three hold paths into
them at FF (-1.65 ps). drc, lvs, routing, ir (2.67%), equiv, rtl, gatesim, power (76.94 mW for the
workload, 51.12 mW of it in the macros, an estimate), macros and mutants pass.

Among the reader's late clock paths the ECO found ``gateclone_70917_7``, one of the port-fed gate
copies that this run moved down the subtree: its output net runs 258.9 um (79 ps of wire) to four
tree buffers, and reaches 291 ps of edge. The move put the copy at its first fanout net's driver,
and the copies' nets were not rebuilt by the tree builder afterwards. Together with the leaf net
above, that is why this block's reader is later than route-12's (40 ps after the swap stage).

Own measurements
----------------

.. code-block:: text

   CLOCK GATING PASS: 99.45 % of 13291 flops behind clock gates
   VT SHARE PASS: SLVT 0.45 % of 89780 cells (target at most 32 %)
   UTILIZATION PASS: 62.81 % of a 245.54 x 153.36 um core
   FOURSTATE PASS
   SCAN SHIFT PASS: 8 chains, 13291 flops
   POWER PASS
   CLOCK TREE FAIL: 3 corners
   FLAT TIMING FAIL: 6 mode and corner sessions   (hold -1.7 ps at FF in func and shift)
   HIT LATENCY PASS: 24 cycles over 9 idle hits in FP32 and FP16 (limit 28)
   VIEWS CHECK PASS   (worst 0.47 ps at SS, l2_rready; route-12: 5.5 ps at FF)

The clock tree reads a register insertion of 436.0 ps and a skew of 159.1 ps at SS, the port
registers up to 98.8 ps from the mean, and the slowest register clock edge 49.4 ps at SS. The
views check passes with output buffers beside their pins, so its pending row is removed.

Power at three loads (``make handoff-power``, extracted wires), standard cells, in mW:

.. code-block:: text

   load                         SS cells  SS macros   TT cells  TT macros
   idle                           2.8800    11.7912     1.4888    11.7912
   partial                        8.6125    14.2966     8.9361    14.2966
   full, paced                   22.0819    21.8695    25.6074    21.8695

   ratio                  SS       TT    limit
   idle / full         0.130    0.058     0.15
   partial / full      0.390    0.349     0.40

Swap stage again, and the ECO
-----------------------------

With the hold swaps' slew ceiling (``flow/swap.tcl``), the swap stage ran again on this routed
block in a second build folder with the same stage inputs, so that the run's own blocks stay as
they were signed off: 1,720 hold swaps in place of 1,721, setup +3.35 ps, hold -1.65 ps and no pin over 320 ps, as
before; whether ``_003141_`` now stays under 290 ps was not read. ``make eco`` then started on that block at 11:40 to buffer the late clock branches
(``count[0]``: 99.9 ps of wire after ``clkbuf_3_4__f_u_param_cache.gated_clock_regs``;
``entry_data[128]``: 79.5 ps after ``gateclone_70917_7``) and repair hold on the extracted wires.
Its incremental route (1,478 more wires removed for pin access) passed three passes without
DRT-1231 (7,975 / 2,357 / 2,188 violations) and was at 543 violations in its fourth when the
session ended, so no ECO block is routed or signed off.

Not done in this run: a block that passes, and so no release.
