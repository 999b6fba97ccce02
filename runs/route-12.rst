route-12: the closing run, with padding below the unit gates and the clock checked on every reroute
======================================================================================================

This run is ``make signoff JOBS=8`` in a clean checkout of commit ``e1cf5c0`` with an empty build
folder. Against route-11 it brings four changes:

- the tree stage splits leaves until none spreads over 40 um (``flow/cts.tcl``);
- delay chains that lead only to unit gates move below each gate (``flow/gate_padding.tcl``,
  trial B of run record tree-12);
- the global-route stage looks for late port registers and slow register clock pins in every
  round, on the last reroute's wires (run record estimates-11), and makes its clock buffers in the
  database;
- the ECO reroutes every kept wire that ends on a pin out of reach of its access points (below).

First try
---------

The first try, of commit ``ffb1374``, stopped in global route after 40 minutes with signal 8:

.. code-block:: text

   groute round 1: 696 port registers, register clock mean by corner SS 454.1, TT 335.2, FF 269.5 ps, 0 over 30 ps late
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

It was the first clock slew buffer of that stage, placed with ``insert_buffer -location``. The
same command had run in ECO sessions and in a tree-stage session of our own, so we did not find
why it failed here. The clock buffers of the global-route stage and of the ECO are now made and
connected in the database and legalised with the next detailed placement, which a tree-stage
session checked (``check_placement`` clean after seven slew buffers and six branch buffers).

Stage times
-----------

.. code-block:: text

   synth        113.1 s     0.66 GB
   floorplan     62.3 s     1.48 GB
   scan          43.1 s     0.74 GB
   place        137.1 s     1.12 GB
   cts          534.4 s     3.08 GB
   groute     2,285.6 s     4.66 GB
   route      5,448.3 s    37.16 GB   (fourteen threads)
   swap         855.1 s     4.08 GB   (two copies at once, see below)
   finish        11.5 s, GDS 53.1 s
   views        119.9 s, then 58.0, 63.1 and 66.1 s for the SS, TT and FF models
   signoff    1,509 s                 (signoff 1.6d, -j 8)
   in all    13,236 s to the end of the own measurements

The swap stage ran twice at once: the ECO's script, started beside the run, took the swap
stage's timing file for its end and started ``make eco``, which found no swap database and ran
the stage itself. Both sessions read the same inputs on four threads and wrote their database
within the same second. The ECO and the finish stage both read it back without error.

Tree and global route
---------------------

The tree stage is trial B of run record tree-12: 251 leaves split in five rounds, the padding of
15 unit gates moved below them, 2,099 hold buffers (679 on scan links), setup +7.25 ps and hold
-3.12 ps after repair.

.. code-block:: text

   round   cells added (electrical, setup, hold)   after repair     after reroute      port registers over 30 ps
   before                                                           -17.18 / -16.08
   1       619, -1, 264                             +2.16 / +3.01    -124.56 / -62.54   2
   2       177, 10, 328                             +1.68 / +3.01    -36.99 / +3.01     24
   3       3, 0, 0                                  +0.15 / +3.01    +0.15 / +3.01      24
   (setup / hold in ps, SS, TT and FF in one session; 2,691 hold buffers, 941 on scan links)

From round 2 on, the stage read 24 port registers over the 30 ps aim, all of them the parameter
cache reader's, but no stage of their clock paths had more than 40 ps of wire on the estimate, so
it placed no buffer. On the reader's ``count[0]`` path, for example, the stage from
``clkbuf_3_4__f_u_param_cache.gated_clock_regs`` (13 sinks, 38.7 fF) through
``clkbuf_leaf_47_u_param_cache.gated_clock_regs_1`` took 70.9 ps at SS on the stage's own
estimate, wire and leaf buffer together, where the ECO on route-11's extracted block read 84.6 ps
of wire alone. No register clock pin was over 40 ps of slew.

Detailed route and swap stage
-----------------------------

Seven passes (24,347 / 2,076 / 1,299 / 35 / 7 / 7 / 0 violations) in 90.8 minutes, 687,916 um of
wire and 1,161,143 vias. On the extracted wires: setup -58.72 ps (TNS -0.51 ns), hold -30.36 ps.
The swap stage took 217 cells to SLVT for setup, 1,354 to RVT for hold, 20 clock cells for port
registers and 36 hold capture leaves to SLVT, and ended at setup -4.17 ps, hold +1.97 ps and 15
slew pins over 320 ps. Every port register stood within 40 ps of the mean at every corner.

Sign-off of the swap stage's block
----------------------------------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 554 s
           fail slew/func/SS: 15 pins over; worst u_param_cache.u_queue.slots[36]$_DFF_P_/D 0.3435 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 564 s
           fail setup/func/SS: -0.00369 ns (at least 0), l2_rvalid to _149103_/ENA; 1 of 27894 endpoints miss
   FAIL  clocks       10 of 12 items passed, 1038 s
           fail pending/port_skew/*: nothing fails under the pending row vit:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row vit:clocks:slew/*: remove the row
   SIGNOFF FAIL vit (not signed off): 25 passed; failed: slack, clocks, electrical

Port skew and clock slew now pass, and their pending rows are removed. Hold is met at every
corner (SS +4.03, TT +5.07, FF +1.98 ps), setup at TT (+113.6 ps) and FF (+181.0 ps). The IR drop
is 2.65% on VDD and 2.44% on VSS, the workload's total power 76.85 mW (51.12 mW of it in the
macros, an estimate). drc, routing, lvs, equiv, rtl, gatesim, power, macros and mutants pass.

The one setup miss is new. ``_149103_`` is a unit gate whose enable comes from ``l2_rvalid``, and
with its padding below it, its clock arrives earlier and the enable path has that much less time.
The slew misses are all on the parameter cache queue's ``slots`` inputs, which the global route's
estimate with its 20% margin did not show.

Own measurements
----------------

.. code-block:: text

   CLOCK GATING PASS: 99.45 % of 13291 flops behind clock gates
   VT SHARE PASS: SLVT 0.42 % of 89438 cells (target at most 32 %)
   UTILIZATION PASS: 62.67 % of a 245.54 x 153.36 um core
   FOURSTATE PASS
   SCAN SHIFT PASS: 8 chains, 13291 flops
   POWER PASS
   CLOCK TREE FAIL: 3 corners
   FLAT TIMING FAIL: 6 mode and corner sessions
   HIT LATENCY PASS: 24 cycles over 9 idle hits in FP32 and FP16 (limit 28)
   views_check: FF: l2_rready max arrival 386.9 ps in the model, 392.4 ps flat
   VIEWS CHECK FAIL

Flat timing fails on the same ``l2_rvalid`` path (-4.8 ps at SS). The clock tree reads a mean
insertion of 436.2 ps and a skew of 151.3 ps at SS (route-11: 445.8 and 150.8 ps), with the port
registers at most 45.0 ps (SS), 38.5 ps (TT) and 37.4 ps (FF) from the mean and the slowest clock
edge 39.0 ps at SS.

Power at three loads (``make handoff-power``, extracted wires), standard cells:

.. code-block:: text

   load                         SS cells  SS macros   TT cells  TT macros
   idle                           2.8815    11.7912     1.4943    11.7912
   partial                        8.6037    14.2966     8.9287    14.2966
   full, paced                   22.0130    21.8695    25.5249    21.8695

   ratio                  SS       TT    limit
   idle / full         0.131    0.059     0.15
   partial / full      0.391    0.350     0.40

Both ratios gained about a point on route-11's (0.141 and 0.398). By unit at SS, in mW:

.. code-block:: text

   unit                          idle   partial      full    excess  idle leak
   parameter cache             0.3758    0.6395    1.3687    0.0920     0.3575
   anchor                      0.2354    0.5643    1.5354   -0.0499     0.2354
   lane 0                      0.1877    0.8521    2.3503   -0.0880     0.1857
   writer and read port        0.0928    0.4905    1.6286   -0.1609     0.0867
   clock tree                  1.2384    3.1614    7.7776    0.0504     0.3041

   block (dynamic power only)            idle  partial     full
   g_lane[0].u_lane.u_multiply         0.0000   0.2786   1.2177
   g_lane[0].u_lane.u_reciprocal       0.0000   0.2117   0.2296
   g_lane[0].u_lane.u_v_accumulator    0.0000   0.0463   0.2003

At idle the lanes and the anchor draw their leakage alone (lane 0: 0.1877 mW against 0.1857 mW of
leakage), and the multipliers, the reciprocal and the accumulators have no dynamic power, so the
operand registers hold their arrays still. At partial load, with one pixel in four covered, the
multipliers take 23% of their full-load dynamic power. The clock tree's excess over 40% of full
load fell from 0.2107 mW (route-11) to 0.0504 mW with the padding below the gates.

ECO and DRT-1231
----------------

We looked for the cause of the ECO's DRT-1231 on route-11's blocks first. The detailed router
raises it when a worker's net holds a pin, through a kept wire that ends on the pin inside the
worker's box, and none of the pin's access points lies in that box. On route-11's routed and swap
databases, the four pins of its failed tries all had a wire that ended exactly on a gcell line,
with a stub of 3 to 27 nm across it to the access point:

.. code-block:: text

   pin                                            wire end (M2)       gcell line    access points
   u_writer.side_fp16[6]/D                        156750, 101637      x = 275 * 570  x 156753 to 156843
   g_lane[3].u_lane.u_multiply.pair_1[91]/SI      224580, 125937      x = 394 * 570  x 224505 to 224577
   u_anchor.u_v_channel.e1_offset[10]/SI          49020, 19323        x = 86 * 570   x 48933 to 49005
   g_lane[2].u_lane.w_store[92]/SE                160740, 60525       x = 282 * 570  x up to 160731

The wires were the same before and after the swap stage, and so were the four flops' masters,
places and access-point classes, and every cell within 3 um and one row of them. A Vt swap, a
neighbouring cell and a moved filler or tap are therefore not the cause. The wires were left so
by the detailed route, and an ECO route whose worker edge falls on that line in a later pass
stops. ``flow/access_check.tcl`` finds such ends: each kept wire end on a pin that some gcell line
can cut off from all of the pin's access points. On route-11's swap database it reads six misses
on the four flops (the four pins, and ``pair_1[91]``'s clock pin), and none once their five nets'
wires are removed. It reads the whole block in about 13 minutes.

The ECO removes those nets' wires too, in place of the nets of the changed cells' neighbours,
which an earlier run had added on a guess. Its first try on route-12's swap block:

.. code-block:: text

   eco: 696 port registers, register clock mean by corner SS 436.2, TT 323.5, FF 261.5 ps, 23 over 30 ps late
   eco: eco_clkbuf_0 (BUFx12f_ASAP7_75t_SL) at 113.508 148.878 drives clkbuf_leaf_47_u_param_cache.gated_clock_regs_1/A
   eco: eco_clkbuf_1 (BUFx12f_ASAP7_75t_SL) at 100.807 148.662 drives clkbuf_4_0__f__077998__1/A, ...
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 34 hold buffers.
   eco: 41 new or resized cells
   eco: 72 nets touched, 32 wires removed
   access: 12390 wire ends on pins out of reach of their access points, on 4372 nets
   eco: 4372 more wires removed for pin access
   [INFO DRT-0199]   Number of violations = 14082.
   [INFO DRT-0199]   Number of violations = 2569.
   [ERROR DRT-1231] Pin u_anchor.u_v_channel.e1_offset\[10\]$_DFF_P_/SI does not have access point

It stopped in its third pass, on one of route-11's four pins, after 70 minutes of routing at
42.7 GB. That try ran the check after a ``pin_access`` of its own session, as the router's access
points would be. On route-12's swap database the check reads the miss at that pin on the access
points that the detailed route stored (wire end at 49020, access points up to 49005), and no miss
after a ``pin_access``, so the check missed it in that order. It now runs before any pin access
(commit ``8c54689``). A second try with that order, on the same block, read 3,299 such ends on
1,463 nets on the stored access points, ``e1_offset[10]/SI`` among them, and routed them again:

.. code-block:: text

   access: 3299 wire ends on pins out of reach of their access points, on 1463 nets
   eco: 1463 more wires removed for pin access
   [INFO DRT-0199]   Number of violations = 8210.
   [INFO DRT-0199]   Number of violations = 2371.
   [INFO DRT-0199]   Number of violations = 2248.
   [INFO DRT-0195] Start 3rd optimization iteration.

It passed the third pass, where every earlier ECO route on this placement had stopped, without
DRT-1231. The session ended during its fourth pass, so its end is not in this record.

Not done in this run: a routed ECO block, and so no ``signoff`` of one, and no release.
