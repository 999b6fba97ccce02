# vit: varying iterator

`vit` is the varying iterator of a tile-based deferred mobile GPU. For each 32x32 tile it takes
the primitive tags from hidden-surface removal, packs runs of covered quads into shader tasks,
fetches each primitive's plane equations through a 64-slot parameter cache with an AXI4 read port
to L2, evaluates every varying with perspective correction in four lanes, and writes the results
as FP16 or FP32 into double-buffered shader input buffers that a shader core reads over
valid/ready. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM macros, full scan and three
levels of clock gating.

![routed block](runs/route-11.png)

The block is **not signed off**. Its best block is that of run route-11 (`runs/route-11.rst`):
`make signoff JOBS=8` in a checkout of f50e27a with an empty build folder, the whole flow from
synthesis to GDS, views and the full `signoff` run (signoff 1.6d). It passes 27 checks, among
them slack (setup +3.34 ps at SS, hold met at every corner in both modes, +1.46 ps at FF),
electrical, routing, drc, lvs, ir (VDD 2.63%), gatesim, equiv, rtl, power, macros and mutants, and
every own measurement but the clock tree's insertion and skew. Two clock misses stand in
`signoff/pending`: three of the parameter cache reader's port registers at TT (54.6 ps) and FF
(62.9 ps) from the registers' mean, against 50 ps, and the clock slew at TT on two register clock
pins (77.8 ps, against 60), where the tree stage left a leaf buffer midway between two registers
74 um apart. The ECO of `make eco` gives both a buffer of their own; on route-11's block its
incremental route stopped with DRT-1231 on untouched scan pins in each of three tries, so no
block of it was routed. The macros have a typical Liberty view only, so every timing and power
figure that includes them is an estimate.

## Targets and results

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack at least 0 | +3.34 ps (TT +130.0, FF +187.6) | full `signoff`, run route-11 |
| hold at SS, TT, FF | slack at least 0 | +8.59, +6.17, +1.46 ps, both modes | full `signoff`, run route-11 |
| slew | 320 ps (Liberty) | no pin over (worst 319.6 ps at SS) | full `signoff`, run route-11 |
| routing, DRC, LVS | clean | 0 router violations, DRC deck and LVS pass | full `signoff`, run route-11 |
| die area, fixed at RTL freeze | 39,390 to 39,400 um2 | 39,397.6 um2 (249.858 x 157.68 um) | full `signoff`, run route-11 |
| cycles per tile, four full tiles, eight FP32 varyings | at most 2,600 | 2,493.8 | bench `workload`, full `signoff`, run route-11 |
| cycles per tile, eight vertical strips | at most 2,600 | 2,272.2 | bench `strips`, full `signoff`, run route-11 |
| hit latency, run formed to first shader-buffer write | at most 28 cycles | 24, FP32 and FP16 | `make hit-latency`, run route-11 |
| flops behind clock gates | at least 92% | 99.45% | `make clock-gating`, run route-11 |
| SLVT share of cells | at most 32% | 0.44% | `make vt-share`, run route-11 |
| starting utilization | 56% | 56% at the floorplan, 62.65% routed | `make utilization`, run route-11 |
| idle standard-cell power, at SS | at most 15% of full | 14.1% at SS (3.129 mW), 7.0% at TT | `make final-measure`, run route-11 (extracted wires) |
| partial-load standard-cell power, at SS | at most 40% of full | 39.8% at SS (8.822 mW), 35.8% at TT | `make final-measure`, run route-11 (extracted wires) |
| total power, workload | | 77.05 mW, 51.12 mW of it in the macros (estimate) | full `signoff`, run route-11 |
| static IR drop per rail | at most 3% | VDD 2.63%, VSS 2.38% | full `signoff`, run route-11 |
| clock tree: port registers from the mean, clock slew at TT | 50 ps, 60 ps | SS 42.4 ps, TT 54.6 ps, FF 62.9 ps (missed on 3 of 696); clock slew 77.8 ps on 2 pins (missed) | full `signoff`, run route-11 |
| clock tree: register insertion and skew at SS (plan, Clock tree) | 350 ps, 50 ps | 445.8 ps, 150.8 ps (missed) | `make clock-tree`, run route-11 |
| flat timing of the one level, every mode and corner | slack at least 0 | setup +3.3 ps at SS, hold +1.5 ps at FF | `make flat-timing`, run route-11 |
| hand-off views read back, port timing against flat | within 5 ps | SS 3.35, TT 3.75, FF 4.26 ps at l2_rready; pins, sides, layers and supplies as planned | `make views-check`, run route-11 |
| final netlist against the RTL | matches | every register proved | `signoff` (rtl), run route-11 |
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
| `make eco` | the ECO with buffers on the swap stage's block: a buffer of its own for the longest clock wire of each port register over 30 ps late (`ECO_MODE=clock`), slew, setup and hold repair (`repair`), or both (the default), then one incremental route and the extraction |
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
OpenROAD-flow-scripts under `$FLOW_HOME`. `make signoff` took about three hours on 15 cores in run route-11, 85 minutes of
them in detailed routing, and up to 37 GB of memory; on a busier machine (route-6) it took seven.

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
