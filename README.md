# vit: varying iterator

`vit` is the varying iterator of a tile-based deferred mobile GPU. For each 32x32 tile it takes
the primitive tags from hidden-surface removal, packs runs of covered quads into shader tasks,
fetches each primitive's plane equations through a 64-slot parameter cache with an AXI4 read port
to L2, evaluates every varying with perspective correction in four lanes, and writes the results
as FP16 or FP32 into double-buffered shader input buffers that a shader core reads over
valid/ready. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM macros, full scan and three
levels of clock gating.

![routed block](runs/route-14.png)

The block is **not signed off**. Its latest closing run is route-14 (`runs/route-14.rst`): `make
signoff JOBS=8` in a clean checkout of commit 427ea8b with an empty build folder, in one go from
synthesis to GDS, views and the full `signoff` run (signoff 1.6d). It lays out the RTL of commit
753a995, which mends two faults (`status_idle` fell again after a configuration packet had taken
effect, and an R beat with no outstanding read was counted into the next read of its ID), with mode
`shift` timing `scan_en` (commit 427ea8b). Later commits change the testbench, the documents and
comments in `flow/`, and no stage's commands. Its block passes 24 checks, among them setup at every
corner in both modes (SS +4.6 ps; `scan_en` in shift at least +3,052 ps), port skew (37.5 ps at SS
against 50, route-13's miss), slew, routing, drc, lvs, gatesim, equiv, rtl, power and mutants.
`clocks` failed only on the port skew row of `signoff/pending`, which is removed. It misses hold at
FF on 16 paths from `l2_rdata` into the parameter cache reader's R buffer (-2.99 ps, both modes),
and the static IR drop of VSS (3.05% against 3%, route-13 2.67% on the same grid). Both stand in
`signoff/pending` with their causes as far as they were traced. The `record` check also fails:
`runs/signoff.csv` held an earlier run's figures, and this run's wire length, timed endpoints and
exceptions differ from them by more than 2%. The file is now recorded from route-14's block. The
macros have a typical Liberty view only, so every timing and power figure that includes them is an
estimate.

The ECO with buffers (`make eco`, `flow/eco.tcl` and `flow/access_check.tcl`, with `make trim`)
was not run on route-14's block. Those scripts stay in the tree, outside CI and outside `make
signoff` (which finishes the swap stage's block), and run at this commit. Their own route stopped
with DRT-1231 (a pin without an access point) in earlier runs, which stands as a `tool:` row.

## Targets and results

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack at least 0 | +4.6 ps (TT +133.4, FF +197.4) | full `signoff`, run route-14 |
| hold at SS, TT, FF | slack at least 0 | +2.2, +4.1, -2.99 ps, both modes (FF missed on 16 endpoints) | full `signoff`, run route-14 |
| slew | 320 ps (Liberty) | no pin over | full `signoff` (electrical), run route-14 |
| routing, DRC, LVS | clean | 0 router violations, DRC deck and LVS pass | full `signoff`, run route-14 |
| die area, fixed at RTL freeze | 39,390 to 39,400 um2 | 39,397.6 um2 (249.858 x 157.68 um) | full `signoff`, run route-14 |
| cycles per tile, four full tiles, eight FP32 varyings | at most 2,600 | 2,493.8 | bench `workload`, full `signoff`, run route-14 |
| cycles per tile, eight vertical strips | at most 2,600 | 2,272.2 | bench `strips`, full `signoff`, run route-14 |
| hit latency, run formed to first shader-buffer write | at most 28 cycles | 24, FP32 and FP16 | `make hit-latency`, run route-14 |
| flops behind clock gates | at least 92% | 99.44% | `make clock-gating`, run route-14 |
| SLVT share of cells | at most 32% | 0.39% | `make vt-share`, run route-14 |
| starting utilization | 56% | 56% at the floorplan, 62.43% routed | `make utilization`, run route-14 |
| idle standard-cell power, at SS | at most 15% of full | 12.8% at SS (2.822 mW), 5.7% at TT | `make final-measure`, run route-14 (extracted wires) |
| partial-load standard-cell power, at SS | at most 40% of full | 38.8% at SS (8.533 mW), 34.8% at TT | `make final-measure`, run route-14 (extracted wires) |
| total power, workload | | 76.81 mW, 51.11 mW of it in the macros (estimate) | full `signoff`, run route-14 |
| static IR drop per rail | at most 3% | VSS 3.05% (missed), VDD 2.79% | full `signoff`, run route-14 |
| clock tree: port registers from the mean, clock slew at TT | 50 ps, 60 ps | 37.5 ps at SS, 29.2 TT, 24.2 FF, none over; slowest clock edge 29.0 ps at TT | full `signoff` and `make clock-tree`, run route-14 |
| clock tree: register insertion and skew at SS (plan, Clock tree) | 350 ps, 50 ps | 391.9 ps, 118.6 ps (missed) | `make clock-tree`, run route-14 |
| flat timing of the one level, every mode and corner | slack at least 0 | hold -3.7 ps at FF in both modes, 22 endpoints (missed); setup +4.6 ps at SS | `make flat-timing`, run route-14 |
| hand-off views read back, port timing against flat | within 5 ps | SS 0.38, TT 0.38, FF 0.36 ps | `make views-check`, run route-14 |
| final netlist against the RTL | matches | every register proved | `signoff` (rtl), run route-14 |
| reciprocal monotonic, within one ulp | | yes, 0.52 ulp worst | `make model-check` |
| bench mutants caught | 85% of all, 70% of control | 96.7%, 95% (two survivors, argued in runs/bench-3.rst) | `signoff --only ...,mutants` in CI of commit ab94e0c |
| line and branch coverage | 90% | 100%, 100% | `signoff --only ...,coverage` in CI of commit ab94e0c |

## RTL freeze

The RTL is frozen at commit 0ca1fba, with two changes since, each called for by a failing test:
commit dfc4f0a moves `sh_valid` to the free-running clock (gatesim, run route-2), and commit
753a995 keeps `status_idle` low until the parameter cache has taken a configuration clear and
decides whether an R beat belongs to an outstanding read at the edge where it is taken (bench run
`control`, whose last sections fail on the RTL before it). At `LANES = 4` and 56% starting utilization it gives a core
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
OpenROAD-flow-scripts under `$FLOW_HOME`. In run route-14, `make signoff` took 5 hours 36 minutes
on 15 cores from synthesis to the end of the `signoff` run, 2 hours 22 minutes of them in detailed
routing, and up to 36.4 GB of memory. Route-12's took 3 hours 41 minutes, and route-13's detailed
route alone 3 hours 15 minutes.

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
