estimates-11: wire estimates of the tree and global-route stages against route-11's extraction
=================================================================================================

We compared the wire estimates that the tree stage and the global-route stage work on with the
extracted wires of the routed block, all on run route-11's databases (``make signoff`` of commit
``f50e27a``). The detailed route changes no cell, so the global-route, routed and extracted
figures below are all of one netlist. The tree stage's netlist differs from it only by the
global-route stage's repair, and its clock tree only by legalisation.

Routed wires per micron
-----------------------

``scripts/wire_rc.py`` reads the routed database and its extracted SPEF, and divides each class
of net's total resistance and capacitance by its routed length:

.. code-block:: text

   clock: 2945 nets, 57590 um, 39.58 ohm/um, 0.1676 fF/um, 1.617 vias/um
     layers: M2 3.2%, M3 7.5%, M4 8.0%, M5 6.4%, M6 43.2%, M7 31.6%
   signal: 87455 nets, 633987 um, 47.02 ohm/um, 0.1695 fF/um, 1.688 vias/um
     layers: M2 11.5%, M3 18.7%, M4 20.3%, M5 10.2%, M6 24.0%, M7 15.3%

The resistance includes the vias, which the extraction counts at the cut layers' figures. Three
quarters of the clock wire lies on M6 and M7, and what lies on M2 and M3 is pin access, so the
router does not take clock nets onto thin layers and a routing rule for them is not called for.

Register clock arrival and slew
-------------------------------

``scripts/clock_arrivals.tcl`` writes each register clock pin's late arrival and slew at SS, with
the SDC's 5% derate, from one stage's database and wires. Against the extraction (13,299 clock
pins, mean arrival 483.3 ps, slowest edge 83.3 ps):

.. code-block:: text

   wires                                 mean error   spread   worst offset   slowest edge
                                               (ps)  (sd, ps)    error (ps)           (ps)
   tree stage, M5 (19.3 ohm/um, 0.172 fF/um)  +14.4     12.5          79.9           37.3
   tree stage, 40 ohm/um, 0.17 fF/um          +45.6     10.9          72.2           37.5
   tree stage, platform (51.4, 0.145)         +45.5     12.3          89.0           37.4
   tree stage, 40 ohm/um, 0.25 fF/um         +109.2     17.0          94.7           38.2
   tree stage, 60 ohm/um, 0.20 fF/um         +114.6     21.0         132.1           38.2
   routed netlist, M5 placement estimate      +17.4     12.2          80.1           37.6
   global route, first route                   +3.3     13.9          94.4           39.5
   global route, after three rounds            +8.2      6.9          27.9           63.7
   extracted                                      0        0             0           83.3

The offset error is the error in a pin's distance from the registers' mean, which the port
budgets and the skew depend on. A larger wire figure at the tree stage moves every register
later without closing the gap on the few that the estimate misses, because the misses are in
length, not in the per-micron figures. The worst of them are in the parameter cache, whose
registers the extraction puts 98.6 ps after the mean and the tree-stage estimate 18.7 ps after
it. On their path, the net after ``clkbuf_1_1_0_u_param_cache.gated_clock`` was estimated at
30.9 fF and extracted at 59.0 fF, and the one after ``clkbuf_1_1_0__078007_`` at 29.9 and
46.6 fF. The reader's leaf-level net ``clknet_3_4__leaf_u_param_cache.gated_clock_regs`` (eleven
sinks over about 70 by 37 um) was routed with 235 um of wire, about twice its Steiner length.

The global route's first estimate is no better than the tree stage's. Its estimate after the
three rounds of repair and reroute is within 28 ps of the extraction on every pin and sees the
slow edges. The reroutes lengthen the clock nets, so the reader's ``count[0]`` stood 16.5 ps
after the mean on the first route, 67.8 ps after it on the last, and 85.3 ps after it once
extracted. Run route-11's global-route stage looked for late port registers on the first route
alone and found none.

Signal nets
-----------

.. code-block:: text

   wires                                 setup WNS at SS   signal wire C   signal wire R
   routed netlist, placement estimate          +1.01 ps
   global route, after three rounds            +8.66 ps       124,131 fF      37,198 kohm
   extracted                                  -60.67 ps       107,466 fF      29,807 kohm

In total the global route estimates 15% more capacitance and 25% more resistance than the
extraction, so its per-micron figures are not optimistic. The worst path is still 69 ps
optimistic. It runs from the parameter cache's queue to its slot table, and its data part took
861 ps on the estimate and 941 ps extracted. Five of its nets carry 18 to 33% more capacitance
extracted (``place6016``: 23.8 against 28.6 fF, ``_100813_``: 17.8 against 23.7 fF).

Conclusion
----------

No per-micron figure brings either estimate to within 10 ps of the extraction, since the
estimates already meet or exceed it on average and the errors lie on a few long nets. The
figures in ``flow/config.tcl`` therefore stay as they were: M5 for the clock at the tree stage
and the platform's layer figures at global route. What changes is where the clock is checked.
The global-route stage now looks for late port registers and slow register clock pins in every
round on the wires of the last reroute, which are within 28 ps of the extraction, rather than
on the first route alone. The aim of 10 ps at the tree stage and of 15 ps of setup at global
route is not met.

Not run: a comparison at placement for the clock, whose wires are ideal there, and any
estimate on another block.
