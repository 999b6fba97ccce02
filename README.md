# vit: varying iterator

`vit` is the varying iterator of a tile-based deferred mobile GPU. For each 32x32 tile it takes
the primitive tags from hidden-surface removal, packs runs of covered quads into shader tasks,
fetches each primitive's plane equations through a 64-slot parameter cache with an AXI4 read port
to L2, evaluates every varying with perspective correction in four lanes, and writes the results
as FP16 or FP32 into double-buffered shader input buffers that a shader core reads over
valid/ready. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM macros, full scan and three
levels of clock gating.

![routed block](runs/route-2.png)

The block is **not signed off**. The best routed block is still that of run route-2 (RTL of commit
0ca1fba, flow of e8f60f4), whose full `signoff` run ended in SIGNOFF FAIL: 24 checks passed, and
slack, electrical, routing and gatesim failed. Each miss has a change in the flow since then (run
records `runs/route-3.rst` and `runs/route-4.rst`): a channel between the stacked tag buffers, scan
chains stitched by clock leaf after the tree, hold repair at SS, TT and FF, setup and slew margins
derived from route-2, global routing with layers assigned by resistance and two repair rounds, and
an ECO stage that reruns on a router's DRT-1231. The gatesim miss was a reset fault in the RTL,
fixed at commit dfc4f0a. The run route-4 (`make signoff` from a clean clone, flow of 9781885) ended
its global route at -17.4 ps of setup and -6.8 ps of hold, against -168.1 and -86.7 ps in route-3,
and was stopped in detailed routing, whose resumed second session repeated full passes without
progress. The flow since then routes in one session and builds a faster, less skewed clock tree
(commit 281cb40), and its closing run (route-5) ended global route at -27.1 ps of setup and -17.3 ps
of hold with half the hold buffers of route-4, and had started detailed routing when this was
written, so no routed or sign-off figure of the present flow is here yet. Every open item stands in
`signoff/pending` with its best figure. The macros have a typical Liberty view only, so every timing
and power figure that includes them is an estimate.

## Targets and results

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack at least 0 | -34.1 ps, 4 of 27,894 endpoints (missed) | full `signoff`, run route-2 |
| hold at SS, TT, FF | slack at least 0 | -2.5, -7.0, -11.4 ps, scan QN to SI paths (missed) | full `signoff`, run route-2 |
| slew | 320 ps (Liberty) | 39 pins over at SS, worst 419.8 ps (missed) | full `signoff`, run route-2 |
| routing, DRC, LVS | clean | 1 M4 spacing violation (missed); DRC deck and LVS pass | full `signoff`, run route-2 |
| die area, fixed at RTL freeze | 39,390 to 39,400 um2 | 39,397.6 um2 (249.858 x 157.68 um) | `make check-floorplan`, run route-3 |
| cycles per tile, four full tiles, eight FP32 varyings | at most 2,600 | 2,493.75 | bench `workload`, full `signoff`, run route-2 |
| cycles per tile, eight vertical strips | at most 2,600 | 2,272.25 | bench `strips`, `signoff --only bench,goals`, run bench-3 |
| hit latency, run formed to first shader-buffer write | at most 28 cycles | 24, FP32 and FP16 | `make hit-latency`, RTL assertion |
| flops behind clock gates | at least 92% | 99.46% | `make clock-gating`, run route-2 |
| SLVT share of cells | at most 32% | 0.02% | `make vt-share`, run route-2 |
| starting utilization | 56% | 56% at the floorplan, 63.05% routed | `make utilization`, run route-2 |
| idle standard-cell power, at SS | at most 15% of full | 13.7% at SS (3.03 of 22.10 mW), 6.9% at TT, present flow's tree stage with its placement estimate (estimate); 7.3% at TT on route-2's extracted wires | `make power`, route-5's tree stage; run route-2 |
| partial-load standard-cell power, at SS | at most 40% of full | 39.5% at SS (8.73 mW), 35.7% at TT, same netlist (estimate); 35.7% at TT on route-2 | `make power`, route-5's tree stage; run route-2 |
| total power, workload | | 77.62 mW at TT, 51.11 mW of it in the macros (estimate) | full `signoff`, run route-2 |
| static IR drop per rail | at most 3% | VSS 2.86%, VDD 2.61% on route-2's final block; VSS 3.40% (north of the central macros), VDD 2.44% at route-5's tree stage with the full load's activity (estimate, over the limit) | full `signoff`, run route-2; `analyze_power_grid`, runs/route-5.rst |
| clock tree: port registers from the mean, clock slew at TT | 50 ps, 60 ps | 46.6 ps (SS), 40.9 ps on route-2's final block; 26.7 ps (SS), 29.9 ps at route-5's tree stage (estimated wires) | `make clock-tree`, runs route-2 and route-5 |
| clock tree: register insertion and skew at SS (plan, Clock tree) | 350 ps, 50 ps | 448.9 ps, 121.3 ps on route-2's final block; 463.9 ps, 94.2 ps at route-5's tree stage (estimated wires) (missed) | `make clock-tree`, runs route-2 and route-5 |
| flat timing of the one level, every mode and corner | slack at least 0 | as sign-off's: setup -34.1 ps at SS, hold -11.4 ps at FF (missed) | `make flat-timing`, run route-2 |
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
OpenROAD-flow-scripts under `$FLOW_HOME`. `make signoff` takes about four hours on 15 cores, most
of it in detailed routing, and up to 35 GB of memory.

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
