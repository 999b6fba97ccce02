# vit: varying iterator

`vit` is the varying iterator of a tile-based deferred mobile GPU. For each 32x32 tile it takes
the primitive tags from hidden-surface removal, packs runs of covered quads into shader tasks,
fetches each primitive's plane equations through a 64-slot parameter cache with an AXI4 read port
to L2, evaluates every varying with perspective correction in four lanes, and writes the results
as FP16 or FP32 into double-buffered shader input buffers that a shader core reads over
valid/ready. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM macros, full scan and three
levels of clock gating.

![routed block](runs/route-17.png)

The block is **not signed off**. Its latest full sign-off run is route-17 (`runs/route-17.rst`):
`make signoff JOBS=14` of commit e516534, in a build folder that this run rebuilt from the checkout
up to the swap stage. The ECO of `eco/` on that block moves the clock cell that held the worst VSS
drop beside the via stack of its rail, gives 112 port inputs into registers clocked late an RVT
`BUFx2` each, routes the touched nets in a scratch database around the kept wires and copies them
back, and runs the swap stage's Vt swaps once more. Its own sign-off configuration is
`signoff/vit-eco.toml`, with the same limits and a `[frozen]` table against the swap-stage block.
The run ended in SIGNOFF FAIL: `routing` and `drc` are open (65 corner spacing markers between
rerouted and kept wires, and the DRC deck's M2.S.6 3 and M3.S.6 19 at the same places), and
`goals` failed on the ECO's own bound of 100 added cells (112), which now stands in
`signoff/pending` as well. Setup (SS +5.1 ps), hold at every corner (FF +2.1 ps), the static drop
of both rails (VSS 2.11%, VDD 2.37%), port skew, slew, lvs, gatesim, equiv, rtl, frozen, power
and the other checks pass. The project's own measurements (`make final-measure`) were not run on
this block, so their rows below are route-15's, the ECO at commit 818486e on route-14's block,
which met the same timing and drop targets and broke corner spacing at 63 places. The scratch
database holds the kept wires as special wires, and the detailed router leaves such faults between
new and special wires without reporting them, though its checker finds them on the spliced block.

The ECO's route stage now checks the spliced block with the router's own checker
(`eco/check.tcl`) and leaves the faults that it finds to sign-off instead of stopping
`make signoff` there; the route itself is route-15's, in a scratch database whose kept wires are special. Run
route-17 (`runs/route-17.rst`) rebuilt the block from the checkout to the swap stage and tried a
route that keeps the kept wires within reach of the new ones regular. The router then held every
rule within reach, but it took up and routed again 1,189 kept nets whose new wires ran beside
special wires out of reach, and the check read 231 faults (220 of corner spacing), so that route
was not kept; its scripts run at commit 42ca44f. The macros have a typical Liberty view only, so every timing and
power figure that includes them is an estimate.

The earlier ECO with buffers (`make eco`, `flow/eco.tcl` and `flow/access_check.tcl`, with `make
trim`), whose route stopped with DRT-1231 (a pin without an access point) in earlier runs, is not
used by this layout. Those scripts stay in the tree, outside CI and outside `make signoff`, and run
at commit 96258a7.

## Targets and results

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack at least 0 | +5.1 ps (TT +134.5, FF +196.9) | full `signoff`, run route-17 |
| hold at SS, TT, FF | slack at least 0 | +3.4, +6.5, +2.1 ps, both modes | full `signoff`, run route-17 |
| slew | 320 ps (Liberty) | no pin over | full `signoff` (electrical), run route-17 |
| routing, DRC, LVS | clean | 65 corner spacing markers (missed), DRC deck M2.S.6 3 and M3.S.6 19 (missed), LVS passes | full `signoff`, run route-17 |
| die area, fixed at RTL freeze | 39,390 to 39,400 um2 | 39,397.6 um2 (249.858 x 157.68 um) | full `signoff`, run route-15 |
| cycles per tile, four full tiles, eight FP32 varyings | at most 2,600 | 2,493.8 | bench `workload`, full `signoff`, run route-15 |
| cycles per tile, eight vertical strips | at most 2,600 | 2,272.2 | bench `strips`, full `signoff`, run route-15 |
| hit latency, run formed to first shader-buffer write | at most 28 cycles | 24, FP32 and FP16 | `make hit-latency`, run route-15 |
| flops behind clock gates | at least 92% | 99.44% | `make clock-gating`, run route-15 |
| SLVT share of cells | at most 32% | 0.39% | `make vt-share`, run route-15 |
| starting utilization | 56% | 56% at the floorplan, 62.45% routed | `make utilization`, run route-15 |
| idle standard-cell power, at SS | at most 15% of full | 12.8% at SS (2.821 mW), 5.7% at TT | `make final-measure`, run route-15 (extracted wires) |
| partial-load standard-cell power, at SS | at most 40% of full | 38.8% at SS (8.531 mW), 34.8% at TT | `make final-measure`, run route-15 (extracted wires) |
| total power, workload | | 76.81 mW, 51.11 mW of it in the macros (estimate) | full `signoff`, run route-17 |
| static IR drop per rail | at most 3% | VSS 2.11%, VDD 2.37% | full `signoff`, run route-17 |
| clock tree: port registers from the mean, clock slew at TT | 50 ps, 60 ps | 37.4 ps at SS, 29.1 TT, 24.1 FF, none over; slowest clock edge 29.0 ps at TT | full `signoff` and `make clock-tree`, run route-15 |
| clock tree: register insertion and skew at SS (plan, Clock tree) | 350 ps, 50 ps | 391.9 ps, 117.8 ps (missed) | `make clock-tree`, run route-15 |
| flat timing of the one level, every mode and corner | slack at least 0 | setup +4.6 ps at SS, hold +2.2 ps at FF | `make flat-timing`, run route-15 |
| hand-off views read back, port timing against flat | within 5 ps | SS 0.38, TT 0.38, FF 0.36 ps | `make views-check`, run route-15 |
| final netlist against the RTL | matches | every register proved | `signoff` (rtl), run route-15 |
| reciprocal monotonic, within one ulp | | yes, 0.52 ulp worst | `make model-check` |
| bench mutants caught | 85% of all, 70% of control | 96.7%, 95% (two survivors, argued in runs/bench-3.rst) | `signoff --only ...,mutants`, run bench-5 |
| line and branch coverage | 90% | 100%, 100% | `signoff --only ...,coverage`, run bench-5 |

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
| `make synth`, `floorplan`, `scan`, `place`, `cts`, `groute`, `route`, `swap`, `eco-edit`, `eco-route`, `eco-trim`, `finish`, `views` | flow stages, each restarting when the content of its inputs changes |
| `make signoff` | every result from the checkout: the flow to GDS with the ECO of `eco/`, the hand-off views, the full `signoff` run of `signoff/vit-eco.toml` and the project's own measurements on the final block |
| `make eco-edit`, `eco-route`, `eco-trim` | the ECO of `eco/` on the swap stage's block: the edit; the route of the touched nets in a scratch database among special kept wires, and the router's checker on the spliced block, whose faults are left to sign-off, with the extraction; and the Vt swaps of the swap stage once more |
| `make final-measure` | the own measurements and the views' read-back on the final block, as `make signoff` runs them after the `signoff` run |
| `make swap` | the ECO by Vt swaps alone on the routed block, which keeps its wires |
| `make eco` | the ECO with buffers on the swap stage's block: a buffer of its own for the longest clock wire of each port register over 30 ps late (`ECO_MODE=clock`), slew, setup and hold repair (`repair`), or both (the default), then one incremental route, in which every kept wire that ends on a pin out of reach of its access points is routed again, and the extraction |
| `make trim` | the Vt swaps again, on the ECO's block and its extracted wires, or another routed stage's (`TRIM_FROM`) |
| `FINISH_FROM=swap`, `trim`, `eco` or `route` | on `make finish` and what follows it: which stage's block is finished in place of `eco_trim` |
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
routing, and up to 36.4 GB of memory. The ECO of route-15 added about 40 minutes (edit 10, route 15, extraction 9, Vt swaps 5) at up to 11.4 GB, and the check of the spliced block takes about 6 more (run record route-17).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vit.sv` is the top |
| `tb/`, `tests/` | the self-checking testbench, its case generator and the generated cases |
| `model/` | the bit-exact Python reference model and the Murphi models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the ECO on the swap stage's block: edit, route of the touched nets with the check of the spliced block, extraction |
| `scripts/` | the project's own measurements and the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface and the design review |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` |
