route-7: the closing run with the global-route study
====================================================

This run is ``make signoff JOBS=8`` in a fresh clone with an empty build folder. It started at
commit ``1edb317``, whose tree stage cloned the wide clock gates; that tree broke both power
ratios (below), so the run was stopped in its tree stage and started again at commit ``c31f105``,
which takes the cloning out and keeps the global-route reports of ``1edb317``. Synthesis,
floorplan, scan and placement were not run again, since their inputs had not changed. RTL,
synthesis, floorplan and tree are those of route-6 (same netlist, 2,007 hold buffers at the tree
stage, +5.82 ps setup and -3.23 ps hold on placement parasitics). Before the swap stage ran, the
clone took ``flow/swap.tcl`` of commit ``a65e284`` (setup by clock-edge swaps), which no earlier
stage reads.

Stage times
-----------

Wall time from each stage's ``time.txt``; detailed route on 14 threads, the other OpenROAD stages
on 4.

.. code-block:: text

   synth         98.4 s     0.65 GB
   floorplan     72.5 s     1.47 GB
   scan          53.6 s     0.74 GB
   place        126.7 s     1.12 GB
   cts          540.9 s     3.08 GB
   groute     2,025.0 s     4.47 GB
   route      5,470.8 s    37.23 GB
   swap         372.2 s     3.94 GB

Tree-stage trials on route-6's placement
----------------------------------------

A copy of route-6's flow up to the tree stage (same commit, same results) served as the base of
two trials, each judged at the tree stage with ``make clock-tree``, ``make power`` on the stage's
netlist with the placement estimate written as SPEF, and the new ``make ir-estimate``.

Clock-gate cloning (commit ``1edb317``). 126 of the 340 gates drive sinks spread over more than
50 um (the parameter cache's unit gate 714 registers and 165 register gates over 303 um, the tag
copies' gates 78 registers over 130 to 140 um). Each gate whose sinks span more than 60 um was
cloned, one copy for each group of at most 50 um: 104 gates, 441 copies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree stage, estimated wires
     - route-6's tree
     - with cloned gates
   * - register insertion at SS, mean (ps)
     - 463.9
     - 409.9
   * - register skew at SS (ps)
     - 94.4
     - 73.4
   * - clock slew at SS (ps)
     - 37.3
     - 27.7
   * - clock nets, delay buffers placed by the builder
     - 2,945, 229
     - 4,382, 465
   * - hold buffers (on scan links)
     - 2,007 (649)
     - 1,371 (525)
   * - setup / hold after repair (ps)
     - +5.82 / -3.23
     - +1.46 / -1.01
   * - standard-cell power at SS, idle / partial (mW)
     - 3.030 / 8.726
     - 3.939 / 10.864
   * - ratios at SS, idle / partial (limits 0.15 / 0.40)
     - 0.137 / 0.395
     - over both

The copies carry the ungated tree out to 781 gates, and the builder pads twice as many branches,
so idle power rose by 0.91 mW and partial load by 2.14 mW. Both ratios would fail, so the run's
tree is route-6's. ``signoff run --only equiv`` on the cloned tree stage passed, so cloning itself
is sound; a tree that balances gated branches below their gates, where padding is gated too, is
what it would need.

IR drop in the row above the central banks (commit ``7bdba87``). ``make ir-estimate`` on route-6's
tree stage reads VSS 2.91% and VDD 2.22% at SS, with all instances within 80% of the worst VSS
drop in one row, y = 152.28 um, x = 92 to 112 um, the first row above the central banks. That
row's VSS rail lies on the edge of the macro grid's halo, where pdngen removed the M2-to-M5 vias,
so the rail is fed from the ends of the bank row. With the macro grid's halo at zero, the core
grid's M5 straps reach that rail, and the estimate reads VSS 2.04% (VDD 2.22%) on the same tree.
This run was already past its floorplan, so it keeps the old grid; route-6's sign-off read 4.16%
at the same place.

Global route
------------

Each round now reports slack after its repair, after legalisation and after the incremental
reroute (estimated wires, SS, TT and FF loaded).

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - round
     - cells added (electrical, setup, hold)
     - after repair
     - after legalisation
     - after reroute
     - hold buffers
   * - before
     -
     -
     -
     - -17.98 / -17.14
     - 2,007
   * - 1
     - 738, 4, 166
     - +0.36 / +0.04
     - +0.36 / +0.04
     - -76.45 / -37.45
     - 2,173
   * - 2
     - 71, 7, 155
     - +1.66 / +0.02
     - +1.66 / +0.02
     - -16.58 / -0.18
     - 2,328
   * - 3
     - 3, 0, 2
     - +0.12 / +0.02
     - +0.12 / +0.02
     - +0.12 / -7.50
     - 2,330

Legalisation moves nothing that the estimate sees; the slack is lost in the reroute, and the loss
follows the number of cells the round added (908, 233, 5). Round 1's electrical repair, 738
buffers at the 20% slew margin, is most of it. The stage ended at +0.12 ps setup and -7.50 ps hold,
against route-6's +1.66 / +0.03 from the same tree, so global route does not repeat exactly from
run to run.

A second global route of the same tree with ``-critical_nets_percentage 30`` in place of 10 (the
upper layers carry little: M5 16%, M6 24%, M7 6.5% of their capacity) ended at +0.09 / +0.04 ps
after reroutes of -115.82 and -43.82 ps, with M7 at 6.8%. The share hardly moved any net, and the
end state differs from this run's by less than the run-to-run spread, so the setting stays at 10.

Detailed route and swap stage
-----------------------------

Detailed routing ended with no violation after seven passes (24,100 / 2,263 / 1,358 / 67 / 1 / 1
/ 0), 685,451 um of wire and 1,157,345 vias, in 91 minutes on 14 threads; route-6 took 239
minutes for the same work on a machine that was busy beside it. On the extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - (ps)
     - route-6
     - route-7
   * - global route's end, setup / hold
     - +1.66 / +0.03
     - +0.12 / -7.50
   * - extracted, setup (TNS) / hold
     - -113.6 (-0.95 ns) / -31.2
     - -76.24 (-0.74 ns) / -20.69
   * - slew pins over 320 ps at SS
     - 60
     - 5, worst 339.9 ps
   * - swap stage: setup, slew, hold swaps
     - 239, 2, 1,157
     - 271, 1, 1,181
   * - swap stage's own end, setup / hold
     - -25.81 / -0.63
     - +4.27 / -3.51

The gap from global route to extraction was 76 ps on setup and 13 ps on hold, against 115 and 31
ps in route-6. One round of data-path swaps took setup to +13.37 ps and cleared every slew pin.

Sign-off
--------

The ``signoff`` run of ``make signoff`` (signoff 1.6d, ``-j 8``) ended in SIGNOFF FAIL with 25
checks passed, among them routing, drc, lvs, gatesim, equiv, rtl, power, macros, mutants and
record.

.. code-block:: text

   FAIL  electrical  only the pending slew row, which no longer fails (no pin over its limit)
   OPEN  slack       setup/func/SS -9.43 ps, l2_rvalid to u_param_cache.u_reader.l2_rready, 3 of 27,894 endpoints
                     hold/func/FF and hold/shift/FF -3.5 ps, u_writer.buffer_data[24] to
                     g_shader_buffer[1] wd_in[24], 20 endpoints; hold at SS +0.2 ps, TT +2.5 ps
   OPEN  ir          drop/VSS 3.65% (25.5 mV) at clkbuf_3_7__f_u_param_cache.gated_clock_regs (101.4, 152.3)
   FAIL  clocks      port_skew/func/FF 51.1 ps (u_param_cache.u_reader.count[0], 2 of 696); the pending
                     clock-slew row no longer fails (48.1 ps at TT)

   figures: placed_cells 89,047, cell_area 13,731 um2, wire 685,452 um, vias 1,157,345,
            power 76.96 mW (51.12 mW macros), ir_drop 3.65%

The swap stage timed setup at +4.27 ps where sign-off read -9.43 ps. The port budgets count from
the registers' mean clock arrival, which the SDC takes when it is read, and the stage read the SDC
before the extracted SPEF. Read again after it, the same database times -6.30 ps on the same three
endpoints (commit ``3e62a0a``, which does the same in the global-route, route and ECO stages).
The 20 hold misses are all on the shader buffers' write-data pins; the stage's hold clock swaps
looked for a ``CLK`` pin and passed over the macros' ``clk`` (commit ``f44084e``).

``make final-measure`` on the same block:

.. code-block:: text

   CLOCK GATING PASS 99.45%    VT SHARE PASS 0.42% SLVT    UTILIZATION PASS 62.57%
   FOURSTATE PASS              SCAN SHIFT PASS 8 chains    POWER PASS
   CLOCK TREE FAIL             FLAT TIMING FAIL            HIT LATENCY PASS 24 cycles
   VIEWS CHECK FAIL            (FF: l2_rready arrival 406.4 ps in the model, 411.9 ps flat, 5 ps allowed)

   corner  clock pins       count   min ps  mean ps   max ps  skew ps
   SS      registers        13291    395.9    447.6    514.4    118.5
   SS      port registers     647    425.4    443.4    484.0     58.7

   load                         SS cells  SS macros   TT cells  TT macros
   idle                           3.0943    11.7912     1.7928    11.7912
   partial                        8.7692    14.2966     9.1704    14.2966
   full, paced                   22.0708    21.8695    25.6396    21.8695

   ratio                  SS       TT    limit
   idle / full         0.140    0.070     0.15
   partial / full      0.397    0.358     0.40

Flat timing, which reads each mode's SDC after the SPEF, reads setup -6.3 ps at SS on the same 3
endpoints (3.1 ps less than sign-off) and hold -3.5 ps at FF on 20, as sign-off does.

The swap stage again on the same routed block
----------------------------------------------

The routed block was taken through the swap stage twice more, each followed by ``make finish
views`` and a full ``signoff`` run (signoff 1.6d, ``-j 8``), with the stage's fixes as they landed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off
     - swap of ``a65e284``
     - with ``f44084e``
     - with ``f9995a7``
   * - setup at SS (ps)
     - -9.43, 3 endpoints
     - +4.16
     - +4.84
   * - hold, worst corner (ps)
     - -3.5 at FF, 20 endpoints
     - +0.006 at FF
     - +0.006 at FF
   * - port registers from the mean, worst (ps)
     - 51.1 at FF, 2 of 696
     - 51.1 at FF, 2 of 696
     - 49.8
   * - clock slew at TT (ps)
     - 48.1
     - 48.1
     - 47.2
   * - VSS drop
     - 3.65%
     - 3.65%
     - 3.65%
   * - checks passed
     - 25
     - 25
     - 25, the rest only stale pending rows and the IR drop

``f44084e`` reads the SDC again after the extracted SPEF, so the stage times the port paths
against the mean clock arrival on the extracted wires (its own setup then stopped at +4.56 ps,
3 ps above zero), and lets the hold clock swaps reach the macros' ``clk`` pins (hold from -3.51
to +0.0055 ps, 3 clock cells to SLVT). ``f9995a7`` aims the port registers at 30 ps from the mean
at SS with up to six clock cells each (``u_param_cache.u_reader.count[0]`` from +69.2 to +31.1 ps,
14 clock cells in all), after which port skew passes at every corner. On that last block the
sign-off figures are: setup +4.84 ps (SS), +119.6 (TT), +181.9 (FF); hold +0.22 (SS), +2.53 (TT),
+0.006 ps (FF); port skew 49.8 ps; clock slew 47.2 ps; power 76.98 mW (51.12 mW in the macros);
VSS drop 3.65%. Nothing fails but the VSS drop and the pending rows that no longer match a miss,
which are removed (commit ``14c37d8``), so with them gone the same run reads SIGNOFF OPEN on the
VSS drop alone.

Margins and the global-route estimate
-------------------------------------

``repair_timing`` reads ``-setup_margin`` and ``-hold_margin`` in the SDC's unit, ps. A repair of
route-6's tree stage with ``-setup_margin 15`` took setup from +5.62 to +16.90 ps, so the flow's
0.010 to 0.040 have been hundredths of a picosecond, and each global-route round stops just above
zero (+0.09 to +1.78 ps above). A tree and global route with the margins meant (15 ps hold, 30 ps
setup at the tree, 40 ps at global route) placed 5,348 hold buffers at the tree stage against
2,007 and still lost its gain in the first reroute (+9.59 / +15.00 ps to -101.46 / -80.38 ps), so
that trial was stopped and the figures stay as they have run (``flow/config.tcl`` says so).

A comparison of the global-route estimate with the extraction, made in a fresh session from the
routed database and the saved guides, is not usable: its launch clock arrivals came out about
600 ps earlier than the extraction's, so it did not rebuild the clock's wires as the stage had.
Per net, that estimate's capacitance was 13% above the extraction's (median ratio 0.58 on the
many short nets) and its resistance 20% above. A correlation needs the global-route stage to write
its own estimate as SPEF, which is the next change there.
