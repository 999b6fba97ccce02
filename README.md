# vit: varying iterator

`vit` is the varying iterator of a tile-based deferred mobile GPU. For each 32x32 tile it takes
the primitive tags from hidden-surface removal, packs runs of covered quads into shader tasks,
fetches each primitive's plane equations through a 64-slot parameter cache with an AXI4 read port
to L2, evaluates every varying with perspective correction in four lanes, and writes the results
as FP16 or FP32 into double-buffered shader input buffers that a shader core reads over
valid/ready. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM macros, full scan and three
levels of clock gating.

![routed block](runs/route-5.png)

The block is **not signed off**. The closing run so far is route-5: the RTL of commit dfc4f0a (the
frozen RTL with its one fix), synthesised and laid out by the flow of commit 281cb40 up to the
detailed route, which ended with no router violation. Its ECO with buffers was stopped because its
incremental route worked like a full pass, so the block was repaired by Vt swaps alone (`make swap`, commit
5043ccc), which keeps the routed wires, and then finished, given its views, signed off and
measured (`make finish views FINISH_FROM=swap`, the `signoff` run and `make final-measure`, which
are the rest of `make signoff`). The full `signoff` run (signoff 1.6d) ended in SIGNOFF FAIL with
23 checks passed, routing, DRC, LVS, gatesim and power among them, and setup met at +0.52 ps. Hold
misses by 2.3 ps at FF on 23 endpoints, one pin by 24.5 ps of slew, the port clock skew (64.2 ps)
and clock slew at TT (61.5 ps), the IR drop (VSS 4.70%) and the rtl comparison. Each stands in
`signoff/pending` with its cause, and the run record is `runs/route-5.rst`. Checked afterwards on
that block: finish now gives the tag walker's slot-pipeline flops their own entries' names, after
which the rtl comparison proves every register; the timing models no longer count the output load
twice, after which the views agree with flat timing to 4.5 ps; and clock-path Vt swaps met hold and
the port clock skew at sign-off (`runs/route-5.rst`, Fixes tried afterwards on this block).
Run route-6, a `make signoff` from a clean checkout with the new grid, ended in SIGNOFF FAIL with
23 checks passed and the rtl comparison proved. Its extracted wires read 115 ps worse than global
route, so setup misses by 37.4 ps on 11 endpoints, 59 pins break the slew limit and hold misses by
0.6 ps at SS; the VSS drop is 4.16%, port skew 50.9 to 58.3 ps and clock slew 79.0 ps at TT
(`runs/route-6.rst`). Route-5's block therefore stays the best one, and the table gives its figures. Since that run the flow
puts seven M8 supply pairs at a 24.0 um pitch (commit 98bef95) for the IR drop north of the
central macros, which has not yet been laid out. The macros have a typical Liberty view only, so
every timing and power figure that includes them is an estimate.

## Targets and results

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack at least 0 | +0.52 ps with the Vt-swap ECO (-103.9 ps before it) | full `signoff`, run route-5 |
| hold at SS, TT, FF | slack at least 0 | +2.3, +2.5, -2.3 ps, 23 endpoints at FF (missed) | full `signoff`, run route-5 with the Vt-swap ECO |
| slew | 320 ps (Liberty) | 1 pin over at SS, 344.5 ps (missed) | full `signoff`, run route-5 with the Vt-swap ECO |
| routing, DRC, LVS | clean | 0 router violations, DRC deck and LVS pass | full `signoff`, run route-5 |
| die area, fixed at RTL freeze | 39,390 to 39,400 um2 | 39,397.6 um2 (249.858 x 157.68 um) | full `signoff`, run route-5 |
| cycles per tile, four full tiles, eight FP32 varyings | at most 2,600 | 2,493.75 | bench `workload`, full `signoff`, run route-5 |
| cycles per tile, eight vertical strips | at most 2,600 | 2,272.25 | bench `strips`, full `signoff`, run route-5 |
| hit latency, run formed to first shader-buffer write | at most 28 cycles | 24, FP32 and FP16 | `make hit-latency`, run route-5 |
| flops behind clock gates | at least 92% | 99.45% | `make clock-gating`, run route-5 |
| SLVT share of cells | at most 32% | 0.33% with the Vt-swap ECO | `make vt-share`, run route-5 |
| starting utilization | 56% | 56% at the floorplan, 62.48% routed | `make utilization`, run route-5 |
| idle standard-cell power, at SS | at most 15% of full | 13.9% at SS (3.07 of 22.05 mW), 7.0% at TT | `make handoff-power`, run route-5 with the Vt-swap ECO (extracted wires) |
| partial-load standard-cell power, at SS | at most 40% of full | 39.7% at SS (8.75 mW), 35.8% at TT | `make handoff-power`, run route-5 with the Vt-swap ECO (extracted wires) |
| total power, workload | | 76.96 mW, 51.12 mW of it in the macros (estimate) | full `signoff`, run route-5 |
| static IR drop per rail | at most 3% | VSS 4.70% at (101.4, 152.3) um (missed); grid changed since, not yet laid out | full `signoff`, run route-5 |
| clock tree: port registers from the mean, clock slew at TT | 50 ps, 60 ps | 64.2 ps (SS), 61.5 ps (missed) | full `signoff` and `make clock-tree`, run route-5 |
| clock tree: register insertion and skew at SS (plan, Clock tree) | 350 ps, 50 ps | 451.7 ps, 125.4 ps (missed) | `make clock-tree`, run route-5 |
| flat timing of the one level, every mode and corner | slack at least 0 | setup -0.7 ps at SS on 1 endpoint (sign-off +0.52 ps), hold -2.3 ps at FF (missed) | `make flat-timing`, run route-5 with the Vt-swap ECO |
| hand-off views read back, port timing against flat | within 5 ps | outputs up to 15.2 ps later in the SS model, 9.8 at TT, 6.8 at FF (missed); pins, sides, layers and supplies as planned | `make views-check`, run route-5 |
| final netlist against the RTL | matches | every register proved (13,539 on route-5's renamed block, run route-5; route-6's full run too) | `signoff` (rtl), runs route-5 and route-6 |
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
| `make synth`, `floorplan`, `scan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `views` | flow stages, each restarting when the content of its inputs changes |
| `make signoff` | every result from the checkout: the flow to GDS, the hand-off views, the full `signoff` run and the project's own measurements on the final block |
| `make final-measure` | the own measurements and the views' read-back on the final block, as `make signoff` runs them after the `signoff` run |
| `make swap` | the ECO by Vt swaps alone on the routed block, which keeps its wires |
| `FINISH_FROM=eco` or `route` | on `make finish` and what follows it: finish the block of the ECO with buffers, or the detailed route's, instead of the Vt-swap ECO's |
| `make bench` | the testbench's runs in Verilator, outside signoff |
| `make model` | the Murphi models of the parameter cache (needs the `rumur` package) |
| `make measure` | the project's own measurements: clock gating, Vt share, utilization, four-state reset, scan shift, power, clock tree, flat timing, hit latency |
| `make handoff-power` | power reports at idle, partial and full load on the final block at SS and TT, each beside its activity, in `build/vit/handoff/power` |
| `make views-check` | the hand-off views read back as chip integration reads them (pins, layers, port sets, GDS, Liberty against flat timing) |

Chip integration is described in `doc/integration.rst`. The hand-off views are in `build/vit/views`: GDS, abstract LEF, Liberty for SS, TT and FF (each
written in a session with that corner alone, from the constraints without the input driving
cell), the netlist, SPEF and SDC.

The tools are those of the machine: `signoff` (the sign-off command this project is held to, and
the only judge of sign-off), Yosys with `read_slang`, OpenROAD, KLayout's Python module
(`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make signoff` takes about seven hours on 15 cores, four of
them in detailed routing (run route-5), and up to 38 GB of memory.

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
