# vit: varying iterator

`vit` is the varying iterator of a tile-based deferred mobile GPU. For each 32x32 tile it takes
the primitive tags from hidden-surface removal, packs runs of covered quads into shader tasks,
fetches each primitive's plane equations through a 64-slot parameter cache with an AXI4 read port
to L2, evaluates every varying with perspective correction in four lanes, and writes the results
as FP16 or FP32 into double-buffered shader input buffers that a shader core reads over
valid/ready. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM macros, full scan and three
levels of clock gating.

![routed block](runs/route-9.png)

The block is **not signed off**. Its best block is that of run route-9 (`runs/route-9.rst`): the
routed block of run route-8 (`make signoff` from a clean checkout of f44084e, macro grid without
halo), taken with the flow of this commit through the Vt swaps again (`make trim TRIM_FROM=swap`)
on wires extracted as sign-off extracts them, finished, given its views and signed off (signoff
1.6d). It passes 26 checks, among them routing, drc, lvs, ir (VSS 2.79%), gatesim, equiv, rtl,
power, macros and mutants, with setup +4.15 ps at SS, no slew pin and the port registers within
50 ps at SS. Two misses stand in `signoff/pending`: hold at FF on one scan input link (-0.897 ps),
and the port registers at TT (55.9 ps) and FF (64.5 ps), where the parameter cache reader's long
clock wires weigh more. The ECO with buffers that addresses both (`make eco`) was written and its
edits measured, but its incremental route stopped with DRT-1231 after 100 minutes and was not
repeated in the session. Route-7's block met every timing check but missed the VSS drop (3.65%)
on the old macro grid. The macros have a typical Liberty view only, so every timing and power
figure that includes them is an estimate.

## Targets and results

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack at least 0 | +4.15 ps | full `signoff`, run route-9 |
| hold at SS, TT, FF | slack at least 0 | +2.13, +5.19, -0.897 ps (missed at FF on one scan input link) | full `signoff`, run route-9 |
| slew | 320 ps (Liberty) | no pin over (route-8 before the trim: 14 pins, 326.7 ps) | full `signoff`, run route-9 |
| routing, DRC, LVS | clean | 0 router violations, DRC deck and LVS pass | full `signoff`, run route-9 |
| die area, fixed at RTL freeze | 39,390 to 39,400 um2 | 39,397.6 um2 (249.858 x 157.68 um) | full `signoff`, run route-7 |
| cycles per tile, four full tiles, eight FP32 varyings | at most 2,600 | 2,493.75 | bench `workload`, full `signoff`, run route-7 |
| cycles per tile, eight vertical strips | at most 2,600 | 2,272.25 | bench `strips`, full `signoff`, run route-7 |
| hit latency, run formed to first shader-buffer write | at most 28 cycles | 24, FP32 and FP16 | `make hit-latency`, run route-7 |
| flops behind clock gates | at least 92% | 99.45% | `make clock-gating`, run route-7 |
| SLVT share of cells | at most 32% | 0.42% | `make vt-share`, run route-7 (swap stage of a65e284) |
| starting utilization | 56% | 56% at the floorplan, 62.57% routed | `make utilization`, run route-7 |
| idle standard-cell power, at SS | at most 15% of full | 14.0% at SS (3.094 of 22.071 mW), 7.0% at TT | `make final-measure`, run route-7 (swap stage of a65e284, extracted wires) |
| partial-load standard-cell power, at SS | at most 40% of full | 39.7% at SS (8.769 mW), 35.8% at TT | `make final-measure`, run route-7 (swap stage of a65e284, extracted wires) |
| total power, workload | | 77.05 mW, 51.12 mW of it in the macros (estimate) | full `signoff`, run route-9 |
| static IR drop per rail | at most 3% | VSS 2.79% (route-7, old grid: 3.65%, missed) | full `signoff`, run route-9 |
| clock tree: port registers from the mean, clock slew at TT | 50 ps, 60 ps | SS met, TT 55.9 ps, FF 64.5 ps (missed; route-7: 49.8 ps); clock slew 59.1 ps | full `signoff`, run route-9 |
| clock tree: register insertion and skew at SS (plan, Clock tree) | 350 ps, 50 ps | 447.6 ps, 118.5 ps (missed) | `make clock-tree`, run route-7 |
| flat timing of the one level, every mode and corner | slack at least 0 | setup -6.3 ps at SS on 3 endpoints, hold -3.5 ps at FF on 20 (missed; block of the swap stage of a65e284, before its fixes) | `make flat-timing`, run route-7 |
| hand-off views read back, port timing against flat | within 5 ps | SS 4.3, TT 4.9, FF 5.5 ps at l2_rready (missed at FF); pins, sides, layers and supplies as planned | `make views-check`, run route-7 (swap stage of a65e284) |
| final netlist against the RTL | matches | every register proved | `signoff` (rtl), runs route-6 and route-7 |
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
OpenROAD-flow-scripts under `$FLOW_HOME`. `make signoff` took about three hours on 15 cores in run route-7, 91 minutes of
them in detailed routing, and up to 38 GB of memory; on a busier machine (route-6) it took seven.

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
