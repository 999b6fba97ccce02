# vit: varying iterator

`vit` is the varying iterator of a tile-based deferred mobile GPU. For each 32x32 tile it takes
the primitive tags from hidden-surface removal, packs runs of covered quads into shader tasks,
fetches each primitive's plane equations through a 64-slot parameter cache with an AXI4 read port
to L2, evaluates every varying with perspective correction in four lanes, and writes the results
as FP16 or FP32 into double-buffered shader input buffers that a shader core reads over
valid/ready. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM macros, full scan and three
levels of clock gating.

![routed block](runs/route-13.png)

The block is **not signed off**. The figures below are route-13's, which was laid out from the RTL
and constraints before commits 753a995 and 427ea8b. Those mend two RTL faults (`status_idle` fell
again after a configuration packet had taken effect, and an R beat with no outstanding read was
counted into the next read of its ID) and let mode `shift` time `scan_en`. No layout of the present
RTL has finished yet. Route-13 (`runs/route-13.rst`) is `make
signoff JOBS=8` in a clean checkout of b1de192 with an empty build folder, resumed at global route
and at detailed route with unchanged flow inputs (commit 940ff1e's stages), from synthesis to GDS,
views and the full `signoff` run (signoff 1.6d). Its block passes 25 checks, among them setup at
every corner (SS +3.35 ps), slew, routing, drc, lvs, ir (2.67%), gatesim, equiv, rtl, power,
macros and mutants, and the own views check (0.47 ps). Route-12's two misses, setup on a
port-fed clock gate's enable and slew on the parameter cache queue, are closed: the port-fed
gates now move down their subtree and lost at most 13.7 ps from global route to extraction, and
no queue pin came near the limit. It misses the port skew limit on 20 of the parameter cache
reader's port registers (98.8 ps from the mean at SS, against 50 ps) and hold at FF on three
paths into them (-1.65 ps). Their clock nets carry 77 to 100 ps of wire each, which the
global-route stage lists but no longer buffers (six of seven tries with buffers there stopped
with EST-0104) and which Vt swaps cannot make up. The ECO of `make eco`, which buffers such
branches on the extracted wires and repairs hold, was started on route-13's block and has not
finished. These misses stand in `signoff/pending` with their causes. The ECO's own route stopped
with DRT-1231 (a pin without an access point) in earlier runs, which stands as a `tool:` row, and
`flow/access_check.tcl`, which finds such wires for the ECO to route again, stands in for it. The
macros have a typical Liberty view only, so every timing and power figure that includes them is an
estimate.

Route-13 also showed two faults of the flow. The swap stage's hold swaps could take a net over
the slew limit after its slew step (one scan flop's net went to 317.2 ps), so `flow/swap.tcl` now
undoes a hold swap that takes a pin of the cell's outputs over 290 ps. And the global route's
estimate is optimistic on long M6 and M7 wires in the parameter cache (17 to 42% less wire
capacitance than extracted, at matching lengths), which took setup to -82.7 ps before the swap
stage; the swap stage recovered it, but the estimate is the cause to fix before the next run.

## Targets and results

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack at least 0 | +3.35 ps (TT +129.6, FF +183.3) | full `signoff`, run route-13 |
| hold at SS, TT, FF | slack at least 0 | +5.75, +6.50, -1.65 ps, both modes (FF missed on 3 endpoints) | full `signoff`, run route-13 |
| slew | 320 ps (Liberty) | no pin over (worst 317.2 ps on `make slew-nets` at SS) | full `signoff` and `make slew-nets`, run route-13 |
| routing, DRC, LVS | clean | 0 router violations, DRC deck and LVS pass | full `signoff`, run route-13 |
| die area, fixed at RTL freeze | 39,390 to 39,400 um2 | 39,397.6 um2 (249.858 x 157.68 um) | full `signoff`, run route-13 |
| cycles per tile, four full tiles, eight FP32 varyings | at most 2,600 | 2,493.8 | bench `workload`, full `signoff`, run route-13 |
| cycles per tile, eight vertical strips | at most 2,600 | 2,272.2 | bench `strips`, full `signoff`, run route-13 |
| hit latency, run formed to first shader-buffer write | at most 28 cycles | 24, FP32 and FP16 | `make hit-latency`, run route-13 |
| flops behind clock gates | at least 92% | 99.45% | `make clock-gating`, run route-13 |
| SLVT share of cells | at most 32% | 0.45% | `make vt-share`, run route-13 |
| starting utilization | 56% | 56% at the floorplan, 62.81% routed | `make utilization`, run route-13 |
| idle standard-cell power, at SS | at most 15% of full | 13.0% at SS (2.880 mW), 5.8% at TT | `make final-measure`, run route-13 (extracted wires) |
| partial-load standard-cell power, at SS | at most 40% of full | 39.0% at SS (8.613 mW), 34.9% at TT | `make final-measure`, run route-13 (extracted wires) |
| total power, workload | | 76.94 mW, 51.12 mW of it in the macros (estimate) | full `signoff`, run route-13 |
| static IR drop per rail | at most 3% | 2.67% at worst | full `signoff`, run route-13 |
| clock tree: port registers from the mean, clock slew at TT | 50 ps, 60 ps | 98.8 ps at SS, 94.0 TT, 91.5 FF, 20 of 696 over (missed); slowest clock edge 41.9 ps at TT | full `signoff` and `make clock-tree`, run route-13 |
| clock tree: register insertion and skew at SS (plan, Clock tree) | 350 ps, 50 ps | 436.0 ps, 159.1 ps (missed) | `make clock-tree`, run route-13 |
| flat timing of the one level, every mode and corner | slack at least 0 | hold -1.7 ps at FF in both modes (missed); setup +3.3 ps at SS | `make flat-timing`, run route-13 |
| hand-off views read back, port timing against flat | within 5 ps | SS 0.47, TT 0.43, FF 0.44 ps | `make views-check`, run route-13 |
| final netlist against the RTL | matches | every register proved | `signoff` (rtl), run route-13 |
| reciprocal monotonic, within one ulp | | yes, 0.52 ulp worst | `make model-check` |
| bench mutants caught | 85% of all, 70% of control | 96.7%, 95% (two survivors, argued in runs/bench-3.rst) | `signoff --only ...,mutants`, run bench-4 |
| line and branch coverage | 90% | 100%, 100% | `signoff --only ...,coverage`, run bench-4 |

## RTL freeze

The RTL is frozen at commit 0ca1fba, with two changes since, each called for by a failing test:
commit dfc4f0a moves `sh_valid` to the free-running clock (gatesim, run route-2), and commit
753a995 keeps `status_idle` low until the parameter cache has taken a configuration clear and
decides whether an R beat belongs to an outstanding read at the edge where it is taken (bench runs
`status`, `stray` and `reuse`, which fail on the RTL before it). At `LANES = 4` and 56% starting utilization it gives a core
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
| `make slew-nets` | every pin over a slew threshold (290 ps) at SS on a routed stage's extraction (`SLEW_STAGE`), one entry a net with its driver, fanout, load and routed against global-route length by layer |
| `make views-check` | the hand-off views read back as chip integration reads them (pins, layers, port sets, GDS, Liberty against flat timing) |

Chip integration is described in `doc/integration.rst`. The hand-off views are in `build/vit/views`: GDS, abstract LEF, Liberty for SS, TT and FF (each
written in a session with that corner alone, from the constraints without the input driving
cell), the netlist, SPEF and SDC.

The tools are those of the machine: `signoff` (the sign-off command this project is held to, and
the only judge of sign-off), Yosys with `read_slang`, OpenROAD, KLayout's Python module
(`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make signoff` took 3 hours 41 minutes on 15 cores in run route-12, 91 minutes
of them in detailed routing, and up to 37 GB of memory; on this machine route-13's detailed route alone took 3 hours 15 minutes (38 GB), and on a busier machine (route-6) the whole run took seven.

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
