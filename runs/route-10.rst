route-10: the ECO with buffers routed, and the port registers aimed at every corner
====================================================================================

This run continues route-9 on the same routed block (route-8's, ``make signoff`` in a clean clone of
``f44084e``), in a checkout of ``4b86e7e`` and then ``1bfddfa``. Its build folder was lost with
its machine before the last stage below had finished: no block of this run was finished or signed
off, and none is left. The figures are those that its stage logs printed, read in the session that
ran them; they stand here as the record of three attempts at the port skew and of the cause that
moved the clock fix to the global-route stage (run route-11).

Stages
------

.. code-block:: text

   stage      from      what                                                     time, peak
   eco        trim-2    make eco ECO_MODE=both, fourteen threads                 two tries
   trim       eco       make trim TRIM_FROM=eco, swap stage of 1bfddfa           388 s, 4 GB
   trim3      trim-2    the same swap stage on route-9's trim-2 block            stopped
   eco2       trim      make eco ECO_MODE=repair ECO_STAGE=eco2                  lost in pass 2

ECO with buffers, round 1
-------------------------

On route-9's trim-2 block, the clock mode placed two buffers (``eco_clkbuf_011340`` for the leaves
``clkbuf_leaf_47_u_param_cache.gated_clock_regs_1`` and ``_2``, ``eco_clkbuf_111341`` for
``clkbuf_leaf_13_u_param_cache.gated_clock``), the repair resized 29 cells and placed 41 hold
buffers: 61 cells, 109 nets touched, 66 wires removed.

The first try of the incremental route stopped after 57 minutes with DRT-1231 in its second pass,
on three scan pins of nets that the ECO had not touched (``u_anchor.u_v_channel.e1_offset[10]``'s
``SI``, ``u_tag_in.tile_y[3]``'s ``SI``, ``g_lane[2].u_lane.w_store[92]``'s ``SE``, all
``SDFHx1_ASAP7_75t_L``). The Makefile's retry removed those nets' wires as well, and the second try
routed clean in seven passes:

.. code-block:: text

   violations   2,292 -> 2,064 -> 2,058 -> 26 -> 4 -> 4 -> 0
   pass (min)   22.5, 23.9, 12.8, 12.0, 5.1, 2.6, 6.8
   total        5,722 s on 14 threads, 43.0 GB peak, 690,346 um of wire

The incremental route assigned tracks to all of the block's wires and ripped up every net in its
first two passes, as a full route does; it saved a sixth of the full route's time.

On the extracted wires of the routed ECO, setup read +4.65 ps and hold -26.63 ps on 9 endpoints
(``u_param_cache.u_bank0`` and ``u_bank1`` read data to ``c1_quads`` ``SI``). Cause: the clock
buffer split ``delaynet_94_clk``, and the sinks left on it (``clkbuf_leaf_17`` and the banks'
read-data registers among them) arrived 54 ps earlier once it was rerouted (94.6 to 40.4 ps of
wire delay at SS). In the ECO's session the edited net kept the parasitics of its old wire, so the
hold repair could not see the change. The port registers stood within 42 ps of the mean at SS.

Vt swaps on the ECO's block (trim)
----------------------------------

The swap stage of ``1bfddfa`` aims each port register at 30 ps of the mean at every corner, with
the latencies that the constraints' port budgets use, and gives hold paths under the 3 ps floor
SLVT capture leaves. On the ECO's block it made 157 hold swaps to RVT, moved 8 port clock cells
(worst at FF, ``entry_data[12]``, from +39.5 to +33.4 ps; ``sh_valid`` from +41.4 to +25 ps) and
73 hold capture leaves to SLVT, and ended at setup +12.52 ps and hold -10.46 ps. Register clock
means: SS 435.7, TT 323.8, FF 262.6 ps.

Per-corner aim without buffers (trim3)
--------------------------------------

The same swap stage on route-9's trim-2 block (no ECO) left the ``l2_araddr`` registers at FF
+46 to +51.8 ps from the mean, with no clock cell left to move (every cell of their path SLVT).
Vt swaps alone therefore cannot bring the parameter cache reader's registers within 50 ps at FF
on this tree.

ECO round 2 (lost)
------------------

``make eco ECO_FROM=trim ECO_MODE=repair ECO_STAGE=eco2`` placed one slew buffer and six hold
buffers (hold -10.457 to +1.032 ps in its session): 7 cells, 14 nets, 7 wires removed. Its
incremental route ended its first pass with 1,300 violations and was in its second when the
machine stopped.

What follows
------------

Three attempts at the port skew after routing stand recorded: the swap stage aimed at SS (route-9),
the same aimed at every corner without buffers (trim3: no cell left), and the ECO with buffers
(round 1: routed, but the split net's other sinks moved 54 ps on wires that its repair could not
see, which needs a second ECO of about 95 minutes). The clock buffers therefore move to the
global-route stage (``flow/clock_branches.tcl``, shared with the ECO), ahead of three rounds of
repair on rerouted wires and of the detailed route: run route-11.
