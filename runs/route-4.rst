route-4: the closing run, with layers assigned by resistance
============================================================

This run is ``make signoff`` from a fresh clone with an empty build folder, on the RTL of
``0ca1fba`` with ``dfc4f0a``. Synthesis to the tree stage ran at commit ``871a3e2`` and gave the
same netlist, placement and tree as run route-3 (the tree stage's log reads the same counts). The
clone was brought to commit ``9781885`` before global route, whose settings changed there, and
every later stage ran from that commit. Stage times are wall-clock seconds from each stage's
``time.txt``. The run was stopped at 21:39 in the resumed detailed route's second pass, which had
changed nothing (16,549 violations at 90% of it), so that the next run could start from the new
tree stage. It has no routed, ECO or sign-off figures.

.. image:: route-4-groute.png
   :width: 100%

The picture (``flow/image.py`` on the global-route database) colours registers by unit. Other
cells are grey, the macros dark and their keep-outs pink.

Global route
------------

route-3's global route read far worse than the placement estimate of the same database, and its
repair did not hold once the nets were rerouted (-168.1 ps after one round). We ran the global
route alone on the tree-stage database with SS loaded and read the worst path with its loads and
slews:

.. code-block:: text

   pin                                           loads   cap      slew     delay
   u_param_cache.u_queue.slots[49]$_DFF_P_/QN    11      55.3 fF  711.8 ps 318.4 ps
   _095379_/Y (INVx1)                            5       28.7 fF  423.8 ps 320.3 ps
   _101961_/Y (OR5x1)                            1       32.9 fF  324.8 ps 159.0 ps
   slack -399.7 ps   (placement estimate of the same database: +3.1 ps)

A 55 fF net is about 300 um of wire where its pins lie about 100 um apart. The congestion report
gives the reason. Layers were assigned from the bottom, so M2 and M3 carried 54% of the demand and
M7 1.4%, and the long nets of the north half stayed on the crowded lower layers with detours. The
clock net to the moved leaf buffer of route-3's worst path (73 ps on its wire, 220 ps edge) is the
same effect on a clock net.

The global route now keeps more capacity back on M2 (0.60) and M3 (0.50), assigns layers by
resistance (``-resistance_aware``) and routes the worst 10% of nets first
(``-critical_nets_percentage 10``). The repair at global route runs two rounds, since a round's new
nets are timed on estimated wires until the incremental reroute draws them.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - global route of the tree-stage database, SS
     - route-3 settings
     - route-4 settings
   * - demand on M2, M3, M7 (gcell edges)
     - 280,288, 358,870, 16,756
     - 208,803, 320,746, 52,466
   * - wirelength (um)
     - 845,830
     - 849,816
   * - worst setup, worst hold (ps)
     - -399.7, -114.6
     - -32.7, -28.2

In the flow (SS, TT and FF loaded), the stage read -16.24 ps and -31.18 ps before repair. The
first round added 437 cells for slew and capacitance, 8 for setup and 435 for hold, and its reroute
read -102.99 ps and -41.11 ps. The second round added 113, 7 and 217, and its reroute read
-17.43 ps of setup (TNS -69.94 ps) and -6.78 ps of hold, with no slew or capacitance violator.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - end of the global-route stage
     - route-3
     - route-4
   * - setup WNS, TNS
     - -168.1 ps, -3,597.65 ps
     - -17.43 ps, -69.94 ps
   * - hold WNS
     - -86.7 ps
     - -6.78 ps
   * - worst slew
     - 612 ps
     - no violator
   * - hold buffers (on scan links)
     - 5,302 (1,356)
     - 5,147 (1,366)
   * - stage time
     - 3,643 s
     - 4,193 s

Detailed route
--------------

This run routes in two stages. ``flow/route_first.tcl`` (commit ``972c865``) stops the router after
its first pass and saves the database, and ``flow/route.tcl`` resumes from it in the router's
incremental mode. The first pass took 56.8 minutes on fourteen threads (peak 33.0 GB) and left
23,847 violations, against 65 minutes and 26,871 in route-3, with 697,011 um of wire (M6 181,689, M4
131,730, M3 119,247, M7 119,068 um) and 1,211,375 vias.

The resumed session did not start where the first pass ended. Its first pass is again an initial
pass over every worker, in which the incremental mode keeps every routed net. It took 56.4 minutes
(peak 37.0 GB) and left 16,550 violations. The router then runs its second and third passes in the
incremental mode too, and these went over every worker at the same speed (about 5.3 minutes for
each tenth of the die) without removing a violation (16,549 at 90% of the second pass). So the split cost at least one full pass more than the router's own
schedule in one session, and the checkpoint could not be used without paying that pass again. The
flow after this run routes in one session (commit ``6aba843``).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - stage
     - time (s)
     - result
   * - synth, floorplan, scan, place
     - 199, 115, 89, 252
     - as route-3
   * - cts
     - 901
     - as route-3: 340 clock gates resized, 158 leaf buffers moved and 214 leaves split, 4,495 hold
       buffers (1,104 on scan links)
   * - groute
     - 4,193
     - above
   * - route_first
     - 3,780
     - 23,847 violations after the first pass
   * - route
     - stopped
     - 16,550 violations after the resumed session's first pass (56.4 minutes), 16,549 at 90% of its
       second, stopped there

Clock tree, third attempt
-------------------------

The tree stage was studied on a copy of this run's placed database (estimated wires, SS). The
builder puts the clock gates of a net into its macro tree, which by default clusters four sinks
within 168 um (twice the largest SRAM's side), so the 38 unit gates on ``clk`` had leaf wires of
212 um on average. It then pads every branch with ``BUFx16f`` delay buffers to the slowest gated
subtree, and the padding overshoots: branches with no delay buffer arrive at 537.8 ps on average
and those with 12 at 614.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - tree stage, SS, estimated wires
     - mean (ps)
     - skew (ps)
     - delay buffers
     - hold buffers
   * - present flow
     - 530.5
     - 128.7
     - 257
     - 4,414
   * - gates clustered as registers (12 within 30 um)
     - 485.6
     - 131.5
     - 227
     - 3,870
   * - the same, with delay buffers taken out of every branch whose registers sit over 12 ps late
     - 466.7
     - 93.3
     - 174
     - 2,063

Hold buffers here are from a hold-only repair with SS, TT and FF loaded. With the whole tree stage
and its setup repair, the third tree took 1,959 hold buffers and stopped at -35.25 ps
(RSZ-0064), and a second hold pass closed it with 122 more. The change is in
``route-4-cts.diff`` against ``flow/cts.tcl`` of this run. It is not in this run, which was past the
tree stage, and it still misses the plan's 350 ps and 50 ps. The flow after this run takes it, with
a second hold pass at the tree stage. The latest registers are then in the widest
single-gate trees (710 registers over 303 um behind the parameter cache's unit gate), which need
gate clones or tree roots at their gates, outside the builder's options.

Open
----

* Routed, ECO and sign-off figures. The next run (route-5) starts from commit ``281cb40``, with
  the tree change above and the detailed route in one session.
* The clock tree's insertion and skew (third attempt above, in the flow from ``281cb40`` and not
  yet laid out).
