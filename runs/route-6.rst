route-6: the closing run from a clean checkout
==============================================

This run is ``make signoff JOBS=8`` in a fresh clone of commit ``a2c2c91`` with an empty build
folder, so every stage from synthesis on ran. It lays out the M8 grid of commit ``98bef95`` and
the global-route changes of ``a2c2c91`` (a third repair round, a 20% slew margin there). While
detailed routing ran, the clone was brought to commit ``4fc06ec``, whose changes touch only the
swap, finish and views stages, which had not started. RTL and synthesis are those of route-5
(same netlist), and the tree stage gave the same result as route-5's (2,007 hold buffers, 649 of
them on scan links, +5.82 ps setup and -3.23 ps hold on placement parasitics).

Stage times
-----------

Wall time and peak memory from each stage's ``time.txt``. Detailed route ran on 14 threads, the
other OpenROAD stages on 4.

.. code-block:: text

   synth        183.7 s     0.65 GB
   floorplan    104.6 s     1.48 GB
   scan          73.5 s     0.74 GB
   place        233.1 s     1.12 GB
   cts          956.5 s     3.07 GB
   groute     4,160.7 s     4.48 GB

Global route
------------

Each repair round is followed by an incremental reroute, and each reroute moves the slack again.
Route-5 ended on the second reroute unrepaired. Here the third round repairs that state, and its
small change (14 electrical, 8 hold buffers, 11 resized cells) leaves the last reroute close to
it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route (ps, setup / hold)
     - route-5
     - route-6
   * - before repair
     - -13.4 / -17.1
     - -30.3 / -17.1
   * - after round 1's reroute
     - -75.3 / -34.9
     - -159.1 / -60.6
   * - after round 2's reroute
     - -27.1 / -17.3 (end of stage)
     - -90.8 / -28.4
   * - after round 3's reroute
     - not run
     - +1.66 / +0.03 (end of stage)
   * - hold buffers (on scan links)
     - 2,521 (856)
     - 2,821 (982)

Two pins were over the slew limit at the end of the stage (``load_slew11361/A`` at 368.7 ps and
``_101854_/A1`` at 332.5 ps), both from the last reroute, which no round repaired.

Detailed route and swap stage
-----------------------------

Detailed routing took 14,365 s on 14 threads with a peak of 38.0 GB and ended with no violation
after seven passes (23,929 / 2,311 / 1,546 / 38 / 2 / 2 / 0), 700,292 um of wire. On the
extracted wires the block reads far worse than the global route's +1.66 ps promised:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - extracted wires (ps)
     - route-5
     - route-6
   * - setup at the detailed route
     - -103.9 (TNS -1.77 ns)
     - -113.6 (TNS -0.95 ns)
   * - hold at the detailed route
     - -18.1
     - -31.2
   * - slew pins over the limit
     - 32
     - 60
   * - after the swap stage: setup, hold
     - +0.52, -2.33 (older stage)
     - -25.81, -0.63
   * - swap stage: setup, slew, hold swaps
     - 239, 4, 719
     - 239, 2, 1,157
   * - port registers over 40 ps from the mean, clock swaps
     - 8, 10 clock cells (test on route-5's block)
     - 13, 20 clock cells, u_reader.entry_data[138] left at +53.5 ps
   * - stage time (s)
     - 325
     - 686

The global route's estimate was 115 ps optimistic on setup here, against 77 ps on route-5 and 31
ps on route-2, so the third repair round bought nothing that survived routing. Setup repair by
Vt swaps stops at -25.8 ps because the cells on the failing paths are already SLVT, and 59 slew
pins are left because their drivers are. Both need buffers and sizing after routing, which the
flow can only do with a reroute that takes most of a full pass, or a global-route estimate that
matches the extraction, which this run shows it does not.

Sign-off
--------

The ``signoff`` run of ``make signoff`` (signoff 1.6d, ``-j 8``, 2,306 s) ended in SIGNOFF FAIL
with 23 checks passed, among them routing, DRC, LVS, gatesim, equiv, grid, power, macros and
mutants.

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 730 s
           fail pending/registers: nothing fails under the pending row vit:rtl:registers: remove the row
   FAIL  slack        33 of 36 items passed, 920 s
           fail setup/func/SS: -0.037401 ns (at least 0), l2_rvalid to u_param_cache.u_reader.l2_rready$_SDFF_PN0_/D; 11 of 27894 endpoints miss
           fail hold/func/SS: -0.000625 ns (at least 0), u_param_cache.u_sequencer.stage_bank[2]$_DFF_P_/QN to u_param_cache.c2_quads[4]$_DFF_P_/SI
   OPEN  electrical   slew/func/SS: 59 pins over; worst _095030_/A 0.4741 ns (at most 0.32)
   OPEN  ir           drop/VSS: 4.1553 % (at most 3), 29.1 mV at clkbuf_3_7__f_u_param_cache.gated_clock_regs (101.358, 152.28)
   OPEN  clocks       port_skew/func/SS/clk: 0.050909 ns (at most 0.05), u_param_cache.u_reader.entry_data[138]$_DFF_P_/CLK; 1 of 696
                      port_skew/func/FF/clk: 0.058299 ns (at most 0.05), u_param_cache.u_reader.count[0]$_SDFF_PP0_/CLK; 3 of 696
                      slew/func/TT: 79.021 ps (at most 60), u_param_cache.c1_quads[42]$_DFF_P_/CLK; 2 of 13291 pins over
   FAIL  record       fail setup_slack_ns: -0.037401, recorded as 0.000524 (within 0.02)

The rtl comparison now proves the final netlist against the RTL, and only its stale pending row
fails, which is removed. Sign-off reads setup 11.6 ps worse than the swap stage, on a port path
(``l2_rvalid``) whose budget counts from the mean clock arrival, which the swap stage's session
takes once before the swaps. The seven M8 pairs took the VSS drop from 4.70% to 4.16% at the same
clock buffer, so the drop there builds up below M8. Port skew is down from 64.2 ps to 50.9 ps at
SS but not under 50 ps at TT and FF, because the stage aims at 40 ps in its own timing, whose mean
(489.7 ps with derates) differs from sign-off's (455.7 ps).

Open
----

* The correlation of global-route parasitics with the extraction (a 115 ps gap, growing from run
  to run) is the first cause of the setup and slew misses, and needs its own study before the
  next layout.
* Setup -37.4 ps (11 endpoints), 59 slew pins and hold -0.6 ps at SS, which need sizing and
  buffers with a reroute.
* VSS drop 4.16% in the strip north of the central macros, which needs more strap below M8.
* Port skew (50.9 to 58.3 ps) and clock slew at TT (79.0 ps, 2 pins).
* The record of ``runs/signoff.csv`` still holds route-5's figures.
