route-14: the mended RTL and the shift-mode timing of scan_en, from synthesis to sign-off
=========================================================================================

This run is ``make signoff JOBS=8`` in a clean checkout of commit ``427ea8b`` with an empty build
folder, in one go from synthesis to the full ``signoff`` run. Against route-13 it brings the RTL of
``753a995`` (``status_idle`` stays low until the parameter cache has taken a configuration clear,
and an R beat belongs to a read only if that read is outstanding at the edge where the beat is
taken) and the constraints of ``427ea8b`` (mode ``shift`` leaves ``scan_en`` free, so its switches
into and out of capture are timed at the shift period). The flow's stages are route-13's (commit
``940ff1e``, with the swap stage's slew guard of ``7deed7a``). Later commits change only comments
in ``flow/``. The own measurements ran beside the ``signoff`` run, with ``make final-measure`` in
the same checkout, once the views were written.

![routed block](route-14.png)

Stage times
-----------

.. code-block:: text

   synth          291.7 s     0.66 GB
   floorplan      166.6 s     1.48 GB
   scan           106.0 s     0.74 GB
   place          321.8 s     1.13 GB
   cts          1,513.6 s     3.13 GB
   groute       4,968.6 s     4.74 GB   (three rounds, first try)
   route        9,121.3 s    36.43 GB   (fourteen threads)
   swap           647.9 s     3.91 GB
   finish          18.0 s
   views          200.0 s, then 111.8, 110.3 and 103.9 s for the SS, TT and FF models
   signoff      about 2,330 s          (signoff 1.6d, -j 8)

The stages from synthesis to the first global-route round shared the machine with three CI runs,
niced.

The RTL change
--------------

The reader's new state (a taken-beat count and an outstanding bit for each of the four IDs, and
a bit for each skid-buffer entry) is 22 registers fed from ``l2_rid``, ``l2_rlast`` and
``l2_rvalid``, and the port registers go from route-13's 696 to 718. On the route stage's
extraction the worst of the new ones, ``id_taken[11]``, has 17.7 ps of setup slack at SS.

Global route
------------

Three rounds, no overflow on M2 to M7 (812,406 um estimated), 1,880 hold buffers at the end (729
on scan links). After the last reroute the estimate read setup +0.29 ps and hold +3.01 ps. The
port registers' clock mean was 406.1 ps at SS, with one register over 30 ps late and 100 of the
reader's ``entry_data`` registers 30 to 33 ps early.

Detailed route
--------------

Five passes (22,034 / 2,120 / 1,099 / 9 / 0 violations) in 2 hours 22 minutes, 652,063 um of
wire and 1,133,375 vias (route-13: eight passes in 3 hours 15 minutes, 684,631 um, 1,162,728
vias). On the extracted wires, SS, TT and FF in one session:

.. code-block:: text

   tns max -660.05
   wns max -99.92
   worst slack max -99.92
   worst slack min -12.32
   (route-13: -82.66 ps, TNS -1.17 ns, hold -28.46 ps)

The worst path is route-13's: from the queue's ``slots[21]`` to the slot table's
``unpinned[25]``, launched 49.7 ps after its capture clock, through ``_101948_`` (``AND3x1``,
22.6 fF, a 295 ps edge). Nineteen endpoints miss, all in the parameter cache (the slot table's
``unpinned`` and ``candidate`` bits, ``c2_varyings`` and the gate ``_149137_``). Route-13's record
traced the same loss to the global route's estimate on long upper-layer wires in the parameter
cache. This run changes nothing in the flow, so that cause stands, and the swap stage makes up
for it as it did in route-13.

Swap stage
----------

.. code-block:: text

   swap: setup round 0, 171 cells to SLVT, worst -16.0921276947303
   swap: setup round 1, 8 cells to SLVT, worst 4.621414380770937
   swap: 2 slew drivers to SLVT, 0 slew violations left
   swap: 718 port registers, register clock mean 421.8 ps
   swap: 103 hold endpoints, 34 clock cells to SLVT, worst -1.960098757807882
   swap: 0 clock cells for port skew, 34 for hold, 1 undone, register clock mean 421.6 ps
   swap: 179 setup, 2 slew and 764 hold swaps
   worst slack max 4.62
   worst slack min -1.96

Setup closes in two rounds of SLVT swaps (route-13: +3.35 ps). Hold at FF stays 1.96 ps short
after 764 swaps to RVT and 34 clock cells to SLVT.

Sign-off of the swap stage's block
----------------------------------

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 838 s
           fail hold/func/FF: -0.002992 ns (at least 0), l2_rdata[12] to
                u_param_cache.u_reader.entry_data[140]$_DFF_P_/D; 16 of 27977 endpoints miss, by 0.01403 ns in all
           fail hold/shift/FF: the same, 16 of 41668 endpoints
   FAIL  clocks       10 of 11 items passed, 1692 s
           fail pending/port_skew/*: nothing fails under the pending row vit:clocks:port_skew/*: remove the row
   FAIL  ir           1 of 2 items passed, 2052 s
           fail drop/VSS: 3.0497 % (at most 3), 21.3 mV at delaybuf_182_clk (71.388, 86.94)
   PASS  mutants      2 of 2 items passed, 2167 s
           note: survivor 103 (control): rtl/vit_cache_reader.sv:196: u_param_cache.u_reader.push_expected
                stuck at 1 in 'if (push && write_pointer == 1'(e)) begin', in the logic of u_param_cache.u_reader.entry_expected
   FAIL  record       21 of 24 items passed, 0 s
           fail exceptions: 1, recorded as 2 (within 0.02)
           fail timed_endpoints: 70011, recorded as 56154 (within 1.12e+03)
           fail wire_length_um: 6.5206e+05, recorded as 6.8558e+05 (within 1.37e+04)
   SIGNOFF FAIL vit (not signed off): 24 passed; failed: ir, clocks, record; open: slack

Setup is met at every corner in both modes (func: SS +4.6, TT +133.4, FF +197.4 ps). In mode
``shift`` the worst setup path now starts at ``scan_en`` and reaches a clock gate's test enable with
3,052 ps to spare at SS, against the tester's 4 ns budget and the 10 ns period. The shift mode's 16
hold misses have func's count and total (14.0 ps), where ``scan_en`` is held at 0. Port skew is met
(the clock tree script reads 37.5 ps at SS against 50, route-13 98.8 ps), so its pending row is
removed. Why the reader's registers are now within the limit was not traced beyond the figures. drc,
lvs, routing, equiv, rtl, gatesim, power (76.81 mW for the workload, 51.11 mW of it in the macros,
an estimate), electrical and the rest pass.

The hold misses are all port paths into the reader's R buffer. ``l2_rdata[12]`` reaches
``entry_data[140]`` through ``hold8062`` (``BUFx2`` RVT) and ``input33`` at 250.7 ps at FF, and the
register's clock comes through the moved gate copy ``gateclone_70911_7`` at 242.5 ps, 26.9 ps after
the mean that the port budgets count from, so the path is 3.0 ps short. The swap stage's own
timing read -1.96 ps at worst after its RVT swaps, and sign-off reads 1 ps more. Hold repair with
buffers on these inputs is what the ECO with buffers does and the swap stage cannot; it was not run
on this block.

The IR drop of VSS rose from route-13's 2.67% to 3.05% on the same grid, at the clock root's delay
buffer ``delaybuf_182_clk``. Where the drop comes from beyond that point (the placement of the
root's delay buffers, or the new block's activity) was not traced in this session; it stands as a
pending row with its figure.

Mutant 103 survived the bench of ``427ea8b``, which did not yet have the runs that stray beats need.
On the bench of ``ab94e0c`` the same change (``entry_expected[e] <= 1'b1``, applied by hand to a
copy) fails the ``control`` run with the missing record's task carrying the error bit and the
stray beat's N, so the present bench catches it. CI on ``ab94e0c`` drew other mutants and caught
96.7% of all and 95% of control (the two survivors argued in run record bench-3).

The ``record`` figures in ``runs/signoff.csv`` came from an earlier run. Wire length (652,063
against 685,579 um), timed endpoints (70,011 against 56,154) and exceptions (1 against 2) moved
by more than 2%, the last two with the shift mode's constraints. They were recorded again from
this block by ``signoff run --only exceptions,constrained,slack,routing,power,size --record`` in
the same checkout, with the pending rows of commit ``5e6b124`` copied in (the figures do not depend
on them). Cell area and the bench figures were left as recorded, within 2% of this run's.

Own measurements
----------------

``make final-measure`` in the same checkout, started beside the ``signoff`` run once the views
were written (the copy that ``make signoff`` starts after its ``signoff`` run was stopped, so that
the two would not write the same folders).

.. code-block:: text

   CLOCK GATING PASS: 99.44 % of 13314 flops behind clock gates
   VT SHARE PASS: SLVT 0.39 % of 88308 cells (target at most 32 %)
   UTILIZATION PASS: 62.43 % of a 245.54 x 153.36 um core
   FOURSTATE PASS
   SCAN SHIFT PASS: 8 chains, 13314 flops
   POWER PASS
   CLOCK TREE FAIL: 3 corners          (SS: insertion 391.9 ps, skew 118.6 ps; port registers 37.5 ps)
   FLAT TIMING FAIL: 6 mode and corner sessions   (hold -3.7 ps at FF in func and shift, 22 endpoints)
   HIT LATENCY PASS: 24 cycles over 9 idle hits in FP32 and FP16 (limit 28)
   VIEWS CHECK PASS   (worst 0.38 ps at SS and TT, 0.36 ps at FF)

``make final-measure`` took 55.5 minutes, beside the ``signoff`` run.

Flat timing in sta reads the same worst path as sign-off (``l2_rdata[12]`` to ``entry_data[140]``),
0.7 ps worse (-3.7 against -2.99 ps), and 22 endpoints short against sign-off's 16. Setup is +4.6 ps
at SS in func and +3,052.2 ps in shift.

Power at three loads (``make handoff-power`` within ``make final-measure``, extracted wires),
standard cells, in mW:

.. code-block:: text

   load                         SS cells  SS macros   TT cells  TT macros
   idle                           2.8222    11.7912     1.4624    11.7912
   partial                        8.5330    14.2966     8.8750    14.2966
   workload, back to back        22.7937    22.2989    26.5247    22.2989
   full, paced                   21.9775    21.8695    25.5005    21.8695

   ratio                  SS       TT    limit
   idle / full         0.128    0.057     0.15
   partial / full      0.388    0.348     0.40

Before and after
----------------

.. code-block:: text

                              route-13 (b1de192)   route-14 (427ea8b)
   setup at SS, sign-off        +3.35 ps             +4.6 ps
   hold at FF, sign-off         -1.65 ps (3)         -2.99 ps (16)
   port skew at SS              98.8 ps (missed)     37.5 ps
   IR drop, worst rail          2.67%                3.05% VSS (missed)
   insertion / skew at SS       436.0 / 159.1 ps     391.9 / 118.6 ps
   detailed route               11,705 s, 8 passes   9,121 s, 5 passes
   wire, vias                   684,631 um, 1.163 M  652,063 um, 1.133 M
   workload power               76.94 mW             76.81 mW
   idle / partial over full     0.130 / 0.390        0.128 / 0.388
