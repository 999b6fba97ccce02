tree-12: delay padding below the unit gates, and the parameter cache's unit gate cloned
========================================================================================

These are tree-stage trials on one placed block, that of run route-12, which its first try (commit
``ffb1374``) and its closing run (commit ``e1cf5c0``) placed byte for byte alike. Each trial ran
``flow/cts.tcl`` on it in a build folder of its own, and was measured on its tree-stage database
with estimated wires:
``scripts/clock_tree.py`` for the clock and ``scripts/power.py`` at idle, partial and full load
(SS and TT, estimated wires, so the ratios read higher than on an extracted block).

The tree of route-11 carries 174 ``BUFx16f`` delay buffers, all of them on the root tree, where
they toggle in every load. Walking up from each of the 340 gates, the unit gates sit behind 4 to
14 of them, except the parameter cache's unit gate (4,438 registers behind it, counting those
behind its 52 register gates), which has none and sets the insertion delay of every other branch.

Trials
------

- **A**: the flow of ``ffb1374`` (leaves split until none spreads over 40 um).
- **B**: A, and ``flow/gate_padding.tcl``: a chain of delay buffers whose loads lead only to unit
  gates, through root-tree buffers, is taken out, and each of those gates gets a chain of the
  same length and cell below its output. It served 15 unit gates, took 45 delay buffers off the
  root tree and placed 63 below the gates. The other chains also lead to ungated registers or
  macro buffers, and stay.
- **C**: B, and the parameter cache's unit gate cloned before the tree is built, one copy for
  each quadrant of its 879 sinks (217 to 223 each), each placed at the middle of its sinks.

.. code-block:: text

                                        A          B          C
   register insertion, mean at SS   463.9 ps   455.8 ps   405.4 ps
   register skew at SS               94.4 ps    94.2 ps   121.6 ps
   registers, earliest to latest    415.5-509.9 415.0-509.2 366.1-487.7
   port registers from the mean      29.5 ps    37.0 ps    33.2 ps    (worst corner)
   slowest register clock edge       37.3 ps    37.3 ps    37.3 ps    (SS, estimate)
   delay buffers trimmed after       55         65         54
   hold buffers (on scan links)      2,054 (679) 2,099 (679) 1,814 (638)
   setup / hold after repair         +5.62 / -4.33 +7.25 / -3.12 +2.76 / -2.51 ps
   standard cells, idle, SS          2.835 mW   2.570 mW   2.540 mW
   standard cells, partial, SS       7.698 mW   7.452 mW   7.482 mW
   standard cells, full (paced), SS 19.243 mW  19.049 mW  19.266 mW
   idle / full at SS                 0.147      0.135      0.132     (limit 0.15)
   partial / full at SS              0.400      0.391      0.388     (limit 0.40)

Moving the padding below the gates saves 0.27 mW at idle and 0.25 mW at partial load, and both
ratios gain about a point. Insertion and skew barely move, as expected, since the padding keeps
its delay. It goes into the flow (commit ``e1cf5c0``), and the tree stage of run route-12's closing
run is trial B's netlist, byte for byte.

Cloning the one gate that sets the insertion took 50 ps off the mean at no cost in power, and the
tree needed 285 fewer hold buffers. The skew grew from 94 to 122 ps, though: the latest registers
stay where they were (509 ps to 488 ps), while the cloned branch now comes early. The
late-branch trimming only takes delay buffers out, and the latest registers sit behind the
parameter cache's register gates with no delay buffer left to take. The clone is therefore not
taken into the closing run. A tree that pulls the parameter cache's register-gate subtrees in as
well, or that balances the rest of the block down to the cloned branch, is the next step.

Neither tree meets the plan's 350 ps and 50 ps at SS.
