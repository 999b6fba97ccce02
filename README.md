# vit: varying iterator

`vit` is the varying iterator of a tile-based deferred mobile GPU. For each 32x32 tile it takes
the primitive tags from hidden-surface removal, packs runs of covered quads into shader tasks,
fetches each primitive's plane equations through a 64-slot parameter cache with an AXI4 read port
to L2, evaluates every varying with perspective correction in four lanes, and writes the results
as FP16 or FP32 into double-buffered shader input buffers that a shader core reads over
valid/ready. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM macros, full scan and three
levels of clock gating.

![routed block](runs/route-12.png)

The block is **not signed off**. Its closing run is route-12 (`runs/route-12.rst`): `make signoff
JOBS=8` in a clean checkout of e1cf5c0 with an empty build folder, from synthesis to GDS, views and
the full `signoff` run (signoff 1.6d). Its block passes 25 checks, among them clocks (every port
register within 50 ps of the mean and no clock pin over 60 ps of slew, at every corner), hold at
every corner, routing, drc, lvs, ir (VDD 2.65%), gatesim, equiv, rtl, power, macros and mutants.
It misses setup at SS by 3.69 ps on one path (`l2_rvalid` to a unit clock gate's enable) and the
slew limit on 15 pins of the parameter cache's queue (up to 343.5 ps against 320), and the own
flat-timing and views checks follow from the same path. These stand in `signoff/pending` with
their causes. The ECO of `make eco`, which repairs both, stopped in its incremental route on
route-12's block with DRT-1231 (a pin without an access point). The detailed router leaves wires
that end on a pin exactly on a gcell line, a few nanometres short of its access points, and trips
over them in a later pass. That is the router's limit, so it stands in `signoff/pending` as a
`tool:` row, and `flow/access_check.tcl`, which finds such wires for the ECO to route again, stands
in for it. With the check in its present order, a second ECO try passed the pass where the
earlier ones stopped, but did not finish within its session, so no ECO block is routed yet. The macros have a
typical Liberty view only, so every timing and power figure that includes them is an estimate.

Since route-12 the flow answers its three misses at their cause, before the detailed route (run
record `runs/trial-13.rst`, judged at the tree and global-route stages on route-12's placement,
made again on this machine). The `l2_rvalid` miss is a register gate of the parameter cache reader
whose subtree puts its clock pin 162.5 ps ahead of its registers: the seven gates whose enable
starts at an input port now move down their subtree (`flow/gate_clones.tcl`) and their enables are
repaired with 60 ps of margin. Their worst enable slack went from 11.2 ps to 68.5 ps at the tree
stage, at no cost in power (idle/full 0.1348, partial/full 0.3908 at SS, against 0.1349 and
0.3912), and stood at 82.9 ps or more on the last global-route round of run route-13 (commit
940ff1e), against the 58.9 ps that route-12's worst path lost from that round to the extraction.
The views-check miss came from output buffers placed up to 98 um from their pins, whose wire the
timing model loses in part: they now sit beside their pins (0.31 ps at FF on the tree stage). The
queue's nets are repaired at global route with a slew margin of their own (45%, derived in
`flow/config.tcl`), but on route-13's global route no queue `slots` pin read over 127 ps, so the
cause of route-12's 343.5 ps stays open until a routed block shows it. The global-route stage no
longer places clock buffers: each one it made stopped it with EST-0104 in six of seven tries; it
lists late port registers and slow clock pins for the swap stage and the ECO. Route-13 had not
finished its detailed route when this was written.

## Targets and results

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack at least 0 | -3.69 ps on one endpoint (missed; TT +113.6, FF +181.0) | full `signoff`, run route-12 |
| hold at SS, TT, FF | slack at least 0 | +4.03, +5.07, +1.98 ps, both modes | full `signoff`, run route-12 |
| slew | 320 ps (Liberty) | 15 pins over, worst 343.5 ps at SS (missed) | full `signoff`, run route-12 |
| routing, DRC, LVS | clean | 0 router violations, DRC deck and LVS pass | full `signoff`, run route-12 |
| die area, fixed at RTL freeze | 39,390 to 39,400 um2 | 39,397.6 um2 (249.858 x 157.68 um) | full `signoff`, run route-12 |
| cycles per tile, four full tiles, eight FP32 varyings | at most 2,600 | 2,493.8 | bench `workload`, full `signoff`, run route-12 |
| cycles per tile, eight vertical strips | at most 2,600 | 2,272.2 | bench `strips`, full `signoff`, run route-12 |
| hit latency, run formed to first shader-buffer write | at most 28 cycles | 24, FP32 and FP16 | `make hit-latency`, run route-12 |
| flops behind clock gates | at least 92% | 99.45% | `make clock-gating`, run route-12 |
| SLVT share of cells | at most 32% | 0.42% | `make vt-share`, run route-12 |
| starting utilization | 56% | 56% at the floorplan, 62.67% routed | `make utilization`, run route-12 |
| idle standard-cell power, at SS | at most 15% of full | 13.1% at SS (2.882 mW), 5.9% at TT | `make final-measure`, run route-12 (extracted wires) |
| partial-load standard-cell power, at SS | at most 40% of full | 39.1% at SS (8.604 mW), 35.0% at TT | `make final-measure`, run route-12 (extracted wires) |
| total power, workload | | 76.85 mW, 51.12 mW of it in the macros (estimate) | full `signoff`, run route-12 |
| static IR drop per rail | at most 3% | VDD 2.65%, VSS 2.44% | full `signoff`, run route-12 |
| clock tree: port registers from the mean, clock slew at TT | 50 ps, 60 ps | every port register within 50 ps at every corner, no clock pin over 60 ps (own measure: 45.0, 38.5, 37.4 ps; slew 28.6 ps at TT) | full `signoff` and `make clock-tree`, run route-12 |
| clock tree: register insertion and skew at SS (plan, Clock tree) | 350 ps, 50 ps | 436.2 ps, 151.3 ps (missed) | `make clock-tree`, run route-12 |
| flat timing of the one level, every mode and corner | slack at least 0 | setup -4.8 ps at SS on the `l2_rvalid` path (missed) | `make flat-timing`, run route-12 |
| hand-off views read back, port timing against flat | within 5 ps | SS 4.4, TT 4.9, FF 5.5 ps at l2_rready (FF missed) | `make views-check`, run route-12 |
| final netlist against the RTL | matches | every register proved | `signoff` (rtl), run route-12 |
| reciprocal monotonic, within one ulp | | yes, 0.52 ulp worst | `make model-check` |
| bench mutants caught | 85% of all, 70% of control | 96.7%, 95% (two survivors, argued in runs/bench-3.rst) | `signoff --only ...,mutants`, run bench-4 |
| line and branch coverage | 90% | 100%, 100% | `signoff --only ...,coverage`, run bench-4 |

## RTL freeze

The RTL is frozen at commit 0ca1fba, with one change since, which a failing test called for:
commit dfc4f0a moves `sh_valid` to the free-running clock (gatesim, run route-2). At `LANES = 4` and 56% starting utilization it gives a core
of 245.54 x 153.36 um in a die of 249.86 x 157.68 um (`doc/plan.rst`, Floorplan and RTL freeze).
From then on an RTL change needs a reason from a report, a review finding or a failing test.

## Use

The test command, which CI runs, is `make ci`. It checks the reciprocal over every fraction, runs
`signoff` on the lock, design, bench, coverage and mutants, takes the block through placement,
holds the placed block to the floorplan and scan targets, and runs `signoff --early` on it.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `place`, `cts`, `groute`, `route`, `swap`, `eco`, `trim`, `finish`, `views` | flow stages, each restarting when the content of its inputs changes |
| `make signoff` | every result from the checkout: the flow to GDS, the hand-off views, the full `signoff` run and the project's own measurements on the final block |
| `make final-measure` | the own measurements and the views' read-back on the final block, as `make signoff` runs them after the `signoff` run |
| `make swap` | the ECO by Vt swaps alone on the routed block, which keeps its wires |
| `make eco` | the ECO with buffers on the swap stage's block: a buffer of its own for the longest clock wire of each port register over 30 ps late (`ECO_MODE=clock`), slew, setup and hold repair (`repair`), or both (the default), then one incremental route, in which every kept wire that ends on a pin out of reach of its access points is routed again, and the extraction |
| `make trim` | the Vt swaps again, on the ECO's block and its extracted wires, or another routed stage's (`TRIM_FROM`) |
| `FINISH_FROM=trim`, `eco`, `swap` or `route` | on `make finish` and what follows it: which stage's block is finished |
| `make bench` | the testbench's runs in Verilator, outside signoff |
| `make model` | the Murphi models of the parameter cache (needs the `rumur` package) |
| `make measure` | the project's own measurements: clock gating, Vt share, utilization, four-state reset, scan shift, power, clock tree, flat timing, hit latency |
| `make handoff-power` | power reports at idle, partial and full load on the final block at SS and TT, each beside its activity, in `build/vit/handoff/power` |
| `make ir-estimate` | the static IR drop of a stage's database (`IR_STAGE`, default cts) at SS, from the full load's activity of `make power` on that stage (`IR_POWER`) |
| `make views-check` | the hand-off views read back as chip integration reads them (pins, layers, port sets, GDS, Liberty against flat timing) |

Chip integration is described in `doc/integration.rst`. The hand-off views are in `build/vit/views`: GDS, abstract LEF, Liberty for SS, TT and FF (each
written in a session with that corner alone, from the constraints without the input driving
cell), the netlist, SPEF and SDC.

The tools are those of the machine: `signoff` (the sign-off command this project is held to, and
the only judge of sign-off), Yosys with `read_slang`, OpenROAD, KLayout's Python module
(`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make signoff` took 3 hours 41 minutes on 15 cores in run route-12, 91 minutes
of them in detailed routing, and up to 37 GB of memory; on a busier machine (route-6) it took seven.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vit.sv` is the top |
| `tb/`, `tests/` | the self-checking testbench, its case generator and the generated cases |
| `model/` | the bit-exact Python reference model and the Murphi models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own measurements and the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface and the design review |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` |
