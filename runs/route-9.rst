route-9: sign-off's extraction in the flow, and closure on route-8's routed block
==================================================================================

This run starts from the routed block of run route-8 (``make signoff`` in a clean clone of
``f44084e``, swap stage of ``f9995a7``), and works on it with the flow of this commit. Each stage
below was run with the command of its Makefile recipe, in a checkout of this commit whose
``build/vit`` held route-8's ``route``, ``swap`` and ``synth`` folders; nothing before the swap
stage was rebuilt, since the changed ``flow/config.tcl`` would have rebuilt the block from
synthesis. The run is therefore not one ``make signoff`` from a clean checkout.

Cause of the slew and hold gaps: vias without resistance
--------------------------------------------------------

The kit's technology LEF gives the cut layers no resistance, and the flow's extraction counted
every via as a short. Sign-off's extraction sets each cut layer's resistance first (17.2 ohm on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9, the platform's via figures). The
flow now does the same before every extraction (``set_cut_resistance`` in ``flow/config.tcl``) and
puts the LEF's values back before a database is written. On route-8's swap block the flow's own
extraction then reads what sign-off read: the same 14 pins over the slew limit, worst
``_097061_/A`` at 326.68 ps, where route-8's swap stage had read none.

A second cause stands apart: ``extract_parasitics`` drops the router's patches from the wires of
its session. The first try of the ECO below extracted before its incremental route, and the
router then reported over a million violations at 30% of its first pass; it was stopped. The ECO
now reads the SPEF of the stage before it and extracts only after writing its database.

Port registers: where the clock is late
---------------------------------------

On route-8's swap block, with sign-off's wires, the registers' mean clock arrival at SS is
480.8 ps in the flow's session (sign-off's own mean, with its clock source, is 447.7 ps; the
offsets agree within 1 ps). 50 port registers stand over 30 ps late, 33 over 50 ps. The shader-read
address registers (``l2_araddr``, ``l2_arid``, ``l2_arlen``) hang under a clock gate whose path
crosses ``delaynet_94_clk``: a delay buffer with four sinks spread over 130 um, 78 fF and 5.7 kohm
of wire, with slews of 220 to 240 ps at its sinks, where the path loses 71.7 ps between the
buffer's output and ``clkbuf_leaf_13``'s input. The reader's ``count`` and ``write_pointer``
registers lose 89.1 and 86.2 ps on the leaf net ``clknet_3_4__leaf_u_param_cache.gated_clock_regs``
(eleven sinks, slews up to 290 ps). Every cell of the address registers' six lowest levels was
already SLVT, which is why route-8's swap stage moved them no further.

ECO with buffers (not completed)
--------------------------------

``flow/eco.tcl`` gained a clock mode: on each late port register's clock path, the stage with the
longest wire delay (at least 40 ps, twice what the buffer costs) gets a ``BUFx12f`` SLVT beside its
driver, which takes that sink alone. On route-8's block it placed two buffers (for
``clkbuf_leaf_13`` and for the two ``clkbuf_leaf_47`` leaves). With the new nets still without
wires, the session read the moved branches 52 ps earlier, setup -72.20 ps (``count[1]``) and hold
-57.91 ps (``wait_count[0]``); the repair in the same session took setup to +2.04 ps (27 cells
resized) and hold to +1.01 ps (96 hold buffers), and one slew net took two buffers: 116 new or
resized cells and 216 nets to route again.

The incremental detailed route on eight threads went over every worker in each pass, as a full
route does: the first pass took 36 minutes and ended with 2,312 violations (a clock-only try with
four changed nets also ended its first pass with 2,312), the second with 2,134, and the third
stopped after about 100 minutes in all with DRT-1231 on two pins whose nets were not touched
(``u_anchor.u_align.third_sign[1]``'s ``SE`` and ``g_lane[3].u_lane.u_multiply.pair_1[91]``'s
``SI``). The Makefile's retry, which removes those nets' wires and routes again, was not run: a
second route of the same length would not have left time for sign-off in this session. The ECO with
buffers is therefore written and its edits measured in the session, but no block of it was routed.

Vt swaps on the new extraction (trim)
-------------------------------------

``make trim TRIM_FROM=swap`` runs the swap stage's script again on route-8's swap block, whose wires
were extracted again with the cut layers' resistance. Against route-8's swap stage, the script now
(a) sees the slew pins, (b) also swaps cells on hold paths under a floor, since sign-off's
one-corner sessions read a scan input's hold below the three-corner session of the flow, and (c)
tries a port register's clock path up to twelve levels, undoing only the swap that costs setup or
hold, and does not try an undone cell again.

.. code-block:: text

   trim-1 (hold floor 1 ps)   1 slew driver to SLVT (14 pins -> 0), 153 hold swaps (worst +0.43 ps),
                              port clock swaps: 2 kept, 5 undone; after: setup +6.56, hold +0.23 ps
   trim-2 (hold floor 3 ps)   1 slew driver, 520 hold swaps, port clock swaps: 33 kept, none undone
                              (register mean 480.8 -> 471.8 ps); after: setup +4.15, hold +0.17 ps;
                              l2_araddr at +31.8 to +41.2 ps, count[0] +44.5 ps at SS

With more hold slack on the paths around them, the upper levels of the parameter cache's clock
could move, which they could not under trim-1.

Sign-off
--------

trim-1's block, finished and signed off (signoff 1.6d, ``-j 8``; the checkout had no lock folder
beside it, so ``lock`` was not applicable, and no synthesis netlist, so ``size``, ``equiv`` and
``gatesim`` stopped on the missing file):

.. code-block:: text

   PASS  electrical  no slew pin; FAIL only on the stale pending slew row
   OPEN  slack       setup +4.26 ps at SS; hold/func/FF and hold/shift/FF -0.555 ps, scan_in[7] to
                     g_lane[0].u_lane.u_reciprocal.error_pair_1[19] SI, 1 endpoint
   OPEN  clocks      port_skew SS 57.7, TT 55.4, FF 64.0 ps (33 to 36 of 696 over 50 ps)
   PASS  drc, routing, lvs, grid, ir, power, rtl, mutants and 13 more

trim-2's block (the flow of this commit: ``make trim TRIM_FROM=swap``, then the recipes of
``make finish views FINISH_FROM=trim``: finish 10 s of OpenROAD plus the GDS, views in a session a
corner) in the full ``signoff`` run (signoff 1.6d, ``-j 8``, 16.6 minutes), with route-8's
synthesis netlist and the lock beside the checkout:

.. code-block:: text

   SIGNOFF FAIL vit: 26 passed; failed: electrical (only the stale pending slew row, now removed);
                     open: slack, clocks
   slack       setup +4.15 ps at SS (TT +134.2, FF +193.3); hold SS +2.13, TT +5.19 ps,
               FF -0.897 ps on 1 endpoint (scan_in[7] to g_lane[0].u_lane.u_reciprocal.error_pair_1[19] SI)
   clocks      port_skew SS met, TT 55.9 ps (12 of 696 over 50 ps), FF 64.5 ps (27 over), worst
               u_param_cache.u_reader.count[0]; clock slew 59.1 ps at TT (limit 60)
   passed      lock, size, structure, placement, crossings, bench, design, coverage, equiv, grid,
               parasitics, rtl, corners, lvs, power, gatesim, macros, exceptions, constrained, sdc,
               ir, drc, mutants, routing, goals, record
   figures     placed_cells 89,567, utilisation 63.17%, wire 690,269 um, vias 1,163,054,
               0 router violations, 0 judged DRC markers, VSS drop 2.79% (19.5 mV),
               power 77.05 mW (51.12 mW macros, 1.17 mW leakage), register clock mean 439.5 ps at SS

With the slew row removed from ``signoff/pending``, ``signoff run --only electrical,slack,clocks``
on the same files ended in SIGNOFF PARTIAL: electrical passed (13 of 13), slack and clocks open
on the pending rows, so every failure of the full run is now either met or pending. The committed
``flow/swap.tcl`` is trim-2's (hold floor 3 ps).

The slew pins and the port skew at SS are met on this block, which route-8's was not. Hold at FF
on the one scan input link is 0.34 ps worse than after trim-1 (-0.555 ps): sign-off times each
corner in a session of its own and takes the input budgets from the register at that corner's mean
arrival (``u_param_cache.u_slots.tags[663]`` at FF), which the flow's three-corner session does
not reproduce; the link's two cells, ``hold8719`` and ``input145``, are RVT already, so no Vt swap
can slow it further, and a delay buffer needs the ECO's route. The port registers are met at SS and
not at TT and FF, where the reader's long clock wires weigh more; the swap stage aims at SS only.
The own measurements (``make final-measure``: power at three loads, clock tree, flat timing, views
read back) were not run on this block in this session; their figures stay those of route-7.

Open
----

- The ECO with buffers: route it to the end (the Makefile's retry with the DRT-1231 pins' nets
  removed), on an otherwise idle machine; it gives the reader's clock branches their own buffers
  and the scan link a delay buffer.
- Port skew at TT and FF: the swap stage's aim taken at each corner, or the tree built with the
  reader's branches short.
