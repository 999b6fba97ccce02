trial-13: clock-gate enables fed from ports, the queue's slew and the hand-off model's outputs
==============================================================================================

These are trials at the tree and global-route stages, with their figures before and after each
change, made ahead of closing run route-13. They answer route-12's two sign-off misses (setup at
SS on one clock-gate enable, slew on 15 queue pins) and its views-check miss at FF.

The machine was new to this session and route-12's build folder was gone, so the tables that
needed route-12's routed and extracted block could not be made on it. Its placement was made
again: ``make groute`` of ``899e492`` (the flow of route-12; ``8c54689`` after it changed only the
ECO) from synthesis, in an empty build folder. Its tree stage reproduces trial B of run record
tree-12, that is route-12's tree stage: the same 15 padded unit gates, the same standard-cell power
at idle to the microwatt (2.570 mW at SS), setup +7.04 ps and hold -3.12 ps after repair (tree-12
trial B: +7.25 and -3.12 ps). That is the baseline here. Each trial ran ``flow/cts.tcl`` or
``flow/groute.tcl`` on its database in a build folder of its own.

Every figure is at SS on the stage's own wires (the tree stage's placement estimate, the global
route's estimate), from ``scripts/gate_enables.tcl`` (``make gate-enables``) for the clock gates,
``scripts/power.py`` for power and ``scripts/views_check.py`` for the model.

Clock gates and their enables
-----------------------------

The block has 340 clock gates after synthesis: 38 unit gates (no gate between them and the root;
11 of them with padding below, one more than the 15 the tree stage reports, since it trims some
padding stages again) and 302 register gates below a unit gate. Seven have an enable whose cone
starts at an input port, all register gates; none of the padded gates has one. The tree-stage
table of all 340 is ``runs/gates-13/tree-base.txt``; these are the port-fed gates and the padded
gate with the least slack (clock pin and registers' mean in ps, lead = mean less clock pin):

.. code-block:: text

   gate                                registers  clock   mean    lead  enable from   slack
   _149021_ (writer)                           9  414.5   483.3   68.8  sh_ready       11.2
   _149102_ (parameter cache reader)         133  375.5   493.5  118.0  l2_rvalid      15.9
   _149103_ (parameter cache reader)         133  375.5   493.5  118.0  l2_rvalid      22.9
   u_param_cache.u_input_gate (padded)        57  165.9   496.5  330.6  registers      51.8
   _149019_ (writer)                         128  373.5   493.7  120.2  sh_ready       58.0
   _149017_ (writer)                         130  373.5   495.5  122.1  sh_ready       66.9
   _149018_ (writer)                         130  373.4   495.2  121.7  sh_ready       89.4
   _149020_ (writer)                           8  413.8   482.2   68.4  sh_ready      114.9

Route-12's one miss, ``_149103_``, is therefore a register gate below the parameter cache's unit
gate, with no padding below it. Its record put the miss on the padding; that was wrong. Its lead
comes from its own subtree: the gate drives a ``BUFx16f``, eight ``BUFx8`` and 17 ``BUFx16f``
leaves for 133 registers spread over the parameter cache. With the derates, its path reads:

.. code-block:: text

   clock network delay (launch)     487.4   l2_rvalid budget 550.0 ps after it
   l2_rvalid (in)                    22.7
   hold8405/Y  BUFx2 (hold buffer)   46.8
   input135/Y  BUFx2                 42.3
   _147101_/Y  AND3x1                62.1   edge 87.7 ps
   clock at the gate (capture)      324.9   162.5 ps ahead of the launch
   uncertainty, ICG setup      30.0, 57.1
   slack                             22.9

The stages' own setup margins are hundredths of a picosecond (``flow/config.tcl`` says why), so
repair leaves the ``AND3x1`` as it is, and whatever the routed clock adds to the registers' mean,
from which the input budget counts, the enable loses at sign-off.

Of the issue's three fixes, (b) does not apply: no port-fed gate has padding. (a), a register at
the R channel or registered state in the reader's enables, changes the RTL. (c) is taken, with a
repair margin of its own for the class.

Trial t1: port-fed gates moved down their subtree
-------------------------------------------------

``flow/gate_clones.tcl``: each gate whose enable cone starts at an input port (``scan_en`` aside)
moves down to the first net of its subtree that fans out. A copy of the gate takes the place of
each buffer on that net, and the gate becomes a buffer, chosen among seven for the registers' mean
arrival that the gate gave them. The seven gates became 44 copies:

.. code-block:: text

   gate        copies  above       clock pin      registers' mean   enable slack (worst copy)
   _149017_         8  BUFx6f   398.6 -> 453.7   524.9 -> 527.1     66.9 -> 45.9
   _149018_         8  BUFx6f   398.7 -> 453.9   525.3 -> 527.2     89.4 -> 58.0
   _149019_         8  BUFx6f   398.7 -> 453.8   524.7 -> 526.0     58.0 -> 42.3
   _149020_         2  BUFx10   457.6 -> 502.9   526.4 -> 526.1    114.9 -> 157.9
   _149021_         2  BUFx10   458.4 -> 503.8   527.3 -> 527.1     11.2 -> 39.0
   _149102_         8  BUFx6f   373.8 -> 426.6   492.8 -> 497.8     15.9 -> 24.0
   _149103_         8  BUFx6f   373.7 -> 425.3   491.7 -> 498.0     22.9 -> 35.1
   (clock pin and mean as the move reports them, before the late-branch trimming)

Each clock pin moved 45 to 55 ps later and the registers stayed within 6 ps. The enables gained
less: an enable now drives eight copies across the cache, and on ``_149102_``'s worst copy a
``NOR2x1`` drove 15.4 fF with a 194.7 ps edge, which repair left, as above. Three writer gates lost
slack, though none fell below 42 ps. Setup +7.25 ps and hold -4.79 ps after the tree stage's
repair, 2,142 hold buffers (699 on scan links).

A repair margin for the class
-----------------------------

The input budgets count from the registers' mean clock arrival, and the routed clock wires move
that mean later than the estimate by more than they move a gate's clock pin higher in the tree,
so a port-fed enable loses more between global route and extraction than a path between
registers. Route-12's worst path lost 58.9 ps there (+0.15 ps on the last global-route round,
-58.72 ps extracted), and its one sign-off miss was such an enable. The tree and global-route
stages therefore repair these enables with 60 ps of margin (``port_gate_margin``), set as more
setup uncertainty on the gates' clock pins during repair only; sign-off reads the constraints
alone. The figures are from the closing run's tree stage (route-13, commit ``b1de192``), whose
placement is the baseline's but for the output buffers (below), and whose tree is t1's to the
tenth of a picosecond:

.. code-block:: text

   worst copy's enable slack       baseline   t1      route-13 tree stage
   l2_rvalid gates                 15.9       24.0    68.5
   sh_ready gates                  11.2       39.0    71.4
   register-fed gates, worst        7.2        7.2     7.2   (_149128_; u_tag_walker's gate 10.8)

The margin cost 11 cells at the tree stage. Setup +7.25 ps and hold -4.79 ps after repair
(without the margin), 2,012 hold buffers (687 on scan links).

Power at the tree stage
-----------------------

Standard cells at SS, estimated wires:

.. code-block:: text

                          baseline   t1         closing tree stage   tree-12 trial B
   idle                   2.5698     2.5683     2.5673               2.570
   partial                7.4516     7.4427     7.4419               7.452
   full, paced           19.0494    19.0424    19.0418              19.049
   idle / full            0.13490    0.13487    0.13483             0.135
   partial / full         0.39117    0.39085    0.39082             0.391

Neither ratio loses margin. The buffers above the copies toggle only while the parameter cache's
or the writer's unit gate is open, and the copies replace the buffers they stand in for.

Global route
------------

Route-13's global-route stage (commit ``940ff1e``, resumed at this stage; see the last section)
ran on the tree stage above. Setup and hold in ps, SS, TT and FF in one session, with the 60 ps
on the port-fed gates' clock pins in the reports after each reroute:

.. code-block:: text

   round   cells (electrical, of them queue nets, setup, hold)   after repair   after reroute     late port registers
   before                                                                       -10.75 / -17.62
   1       828, 211, 6, 321                                       +0.36 / +3.03  -156.79 / -66.14  24
   2       149, 15, 12, 508                                       +0.09 / -16.96 -37.12 / -17.60   25
   3       5, 0, 0, 12                                            +1.75 / +3.01  +1.63 / +3.01     25
   (route-12: -17.18 / -16.08 before, +0.15 / +3.01 after round 3; 2,853 hold buffers here,
   1,050 on scan links, against 2,691 and 941; 4,742 s)

On the stage's own wires (its SS SPEF) without the added margin, every port-fed gate's enable has
at least 82.9 ps (``runs/gates-13/groute-route13.txt``):

.. code-block:: text

   worst copy's enable slack       tree stage   last global-route round
   l2_rvalid gates                 68.5         84.5
   sh_ready gates                  71.4         82.9
   register-fed, worst              7.2         18.7   (_149128_; u_tag_walker's gate 21.3)
   whole block, SS alone                         +6.27

Route-12's worst path lost 58.9 ps between the same round and the extraction, and its one miss
was an ``l2_rvalid`` enable; the port-fed enables now stand 24 ps above that loss at the stage
that hands over to the detailed route, which is the aim. The loss of each kind on route-13's own
extraction is the next figure to read; route-12's extracted block, on which the issue asked for
the same table, is gone with the old machine.

The queue's nets took 211 cells at the 45% margin in round 1 and 15 in round 2. Their slew on the
stage's wires:

.. code-block:: text

   net (D pins of slots registers)   driver     fanout   sinks spread (um)   edge, tree stage   last round
   net7410 (tree stage; split)       BUFx16f        17   80.3 x 16.4         125.8              (net10283: 74.7, net9809: 36.7)
   net4600                           BUFx2          15   29.6 x 17.0         127.3              126.8
   net4683                           BUFx2          16   16.6 x 16.7         114.5              110.3
   net4640                           BUFx2          16   19.8 x 10.0         100.2              101.4
   net7417                           BUFx16f        16   47.2 x 13.8          67.8               45.8
   net7418                           BUFx12f        16   27.4 x 19.7          50.0               73.1

No D pin of the queue's ``slots`` registers reads over 127 ps on the stage's wires, against the
320 ps limit and route-12's 343.5 ps at sign-off. A routed wire 20 to 33% longer than the estimate
cannot take 127 ps to 343 ps on its own, and neither can a hold swap of a ``BUFx2`` driver to RVT,
which the swap stage makes without looking at slew (tried on this stage's wires: 126.8 to 154.0 ps
on ``net4600``). So the cause stated for route-12's slew misses, and the margin derived from it,
rest on less than the issue asked for: which nets missed, and their routed length, could not be
read, and the 45% margin buffered the longest of these nets (``net7410``) but is not shown to be
what closes them. The route stage's own slew check on route-13's block is the measurement.

The stage listed the late port registers (25 over the 30 ps aim at round 3, the reader's, as in
route-12) and the register clock pins over 40 ps (one, ``u_param_cache.u_queue.used[13]``, 41.5 ps)
without buffering them; the swap stage and the ECO take them on the extracted wires.

The output ports and the hand-off model
---------------------------------------

Route-12's views check read ``l2_rready`` 5.5 ps earlier in the FF model than flat. The model's
four inputs were tried one at a time at FF, on the baseline's tree stage with its placement
estimate written as SPEF (``write_timing_model`` as ``flow/views.tcl`` runs it, then
``scripts/views_check.py``'s two sessions):

.. code-block:: text

   writer session                                  worst output, model less flat
   constraints, then SPEF (the flow's order)       -7.92 ps  scan_out[7]; sh_valid -6.5, l2_rready -4.3
   SPEF, then constraints                          +6.8 ps   scan_out; l2_rready +5.8, sh_valid +5.8
   constraints without the 5 fF load, then SPEF    -7.92 ps  (as the first)
   SPEF, then constraints without the load         -7.92 ps  (as the first)

Inputs matched flat within 0.1 ps in every case, so the session's corner and the slew at the
port are not the cause. The outputs that miss are those whose buffer the placer had put far from
the pin: ``scan_out[7]`` 97.7 um, ``scan_out[0]`` 94.4 um, ``sh_valid`` 84.6 um, ``l2_rready``
62.3 um (all 194 outputs: 8.1 um on average). Flat timing gave those wires 35.6, 33.7, 28.6 and
18.2 ps at FF. The model folds the net from its last driver to the pin into the pin's capacitance
(14.7 fF on ``sh_valid``) and loses part of that wire's delay; with the SDC's 5 fF read before
the SPEF, the writer counts the load twice instead. No order of the writer's inputs gives the
wire back, so the fix is in placement: ``flow/place.tcl`` moves each output buffer beside its pin
after global placement, and the long wire now lies ahead of the buffer, where the model times it
as the block's own. On the closing run's tree stage the same experiment reads at most 0.31 ps at
FF (``l2_arid[0]``), against the 5 ps limit, and every output buffer lies within 23 um of its
pin (ties included).

The outputs' flat arrival rose by the wire the buffer no longer drives (``l2_rready`` 390.2 to
407.2 ps at FF, ``sh_valid`` 383.5 to 407.8 ps), which their budgets hold.

The parameter cache queue's slew
--------------------------------

On the baseline's tree stage, the ``slots`` registers' D pins sit on seven nets: six repeater or
placement-buffer nets of fanout 15 to 17 and ``push_slot[2]`` (fanout 3):

.. code-block:: text

   net       driver     fanout   sinks spread (um)   edge at the tree stage (ps)
   net7410   BUFx16f        17   80.3 x 16.4         125.8
   net4600   BUFx2          15   29.6 x 17.0         127.3
   net4683   BUFx2          16   16.7 x 16.7         114.5
   net4640   BUFx2          16   19.8 x 10.0         100.2
   net7417   BUFx16f        16   47.4 x 13.8          67.8
   net7418   BUFx12f        16   27.4 x 19.7          50.0
   push_slot[2] AO21x2       3   94.7 x  8.9         159.7

Route-12's record names the misses only by their pins (worst ``slots[36]``'s D, 343.5 ps), and its
routed block is gone, so which four of these nets missed cannot be said here, nor their routed
length against the estimate. What the records hold is route-11's table (run record
estimates-11): the nets of the path from this queue to the slot table carried 18 to 33% more
capacitance extracted than on the global route's estimate, where the block as a whole carried 15%
less. The sinks are not spread beyond what the block's other wide nets show (269 nets of fanout 8
or more span over 60 um), and four of the seven drivers are strong, so the flow took the estimate
as the cause: the routed wires of this queue's nets exceeding it by more than the block's 20%
margin covers, where a wire-dominated edge grows with resistance times capacitance (1.33 x 1.33 =
1.77). The global-route stage now repairs the nets with a load in ``u_param_cache.u_queue`` once
more at a margin of 45% (``slew_class_margin``, derived in ``flow/config.tcl``), holding every
other net. The global-route figures above weaken that reading (at most 127 ps on the stage's
wires), and the cause stays open until a routed block shows which nets miss (aim: no pin over
290 ps before the swap stage, as the flow's own check reads it).

The global-route stage's clock buffers
--------------------------------------

Since route-11 the global-route stage can give a late port register's clock branch a buffer of
its own, and a slow register clock pin a buffer beside it, each made in the database. Neither had
placed a buffer in a closing run (route-12 read 24 late port registers, with no stage of over
40 ps of wire, and no slow pin). Here they did, and each kind stopped the stage with EST-0104
(inconsistent parasitics state):

.. code-block:: text

   run                               buffer                         then                          result
   baseline, round 2                 1 branch buffer (47 late)      read the constraints          EST-0104
   t2 (t1's tree), round 2           5 branch buffers (64 late)     read the constraints          stopped
   baseline again, round 2 (b2)      1 branch buffer (25 late)      legalise, end the incremental
                                                                    route, estimate, read         passed
   b2, round 2                       1 clock-slew buffer (56.6 ps)  the same                      EST-0104
   route-13, first try, round 1      1 clock-slew buffer (40.0 ps)  the same                      EST-0104
   route-13, second try, round 1     the same                       legalise, estimate inside
                                                                    the incremental route         EST-0104

The branch buffers are now legalised, routed and estimated before the next timing query, as in
b2's passing case. The slow clock pins are listed at global route and left to the ECO, which
buffers them on extracted wires: route-12 placed none at this stage and its sign-off read no clock
pin over 60 ps. Route-13's third try ran with that (commit ``559fb80``), resumed at its global
route, since the stages before it have the same inputs in all three commits.

Route-13 after its global route
-------------------------------

Route-13's detailed route started at 04:38 with 14 threads on the global route above, alone on the
machine but for a CI run at the lowest priority, and had not finished at 06:24, when this record
was written (route-12's took 90.8 minutes). Its build folder is kept under ``/var/cache``, outside
the checkout; its swap stage, sign-off and own measurements have not run, so none of route-13's
figures after global route exist yet, and the aims for the extracted block (each gate-enable kind's
loss, no queue pin over 290 ps before the swap stage) are not yet measured.
