# Varying iterator: build from RTL to a placed block

LANES ?= 4
DESIGN_JSON ?= design.json
BUILD ?= build/vit
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
export LANES DESIGN_JSON BUILD TMPDIR := /tmp

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan place cts groute route eco swap trim finish check-floorplan image clean-flow FORCE

all: place

# stage inputs
rtl_files := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
synth_inputs := $(DESIGN_JSON) $(rtl_files) flow/config.tcl flow/synth.tcl
floorplan_inputs := flow/config.tcl flow/floorplan.tcl $(BUILD)/synth/vit.v
scan_inputs := flow/config.tcl flow/scan.tcl $(BUILD)/floorplan/vit.odb
place_inputs := flow/config.tcl flow/place.tcl constraints/func.sdc $(BUILD)/scan/vit.odb

# A stage reruns when the hash of its inputs changes, not their dates, since
# the checkout is laid anew while the build folder stays. The record is
# rewritten only when its content differs.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "LANES=$(LANES)"; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

run_openroad = /usr/bin/time -f "%e s, %M kB" -o $(@D)/time.txt \
	$(OPENROAD) -no_init -no_splash -threads $(or $(2),4) -exit -log $(@D)/$(1).log flow/$(1).tcl

# synthesis
$(BUILD)/synth/inputs.sha: $(synth_inputs) FORCE
	$(record_inputs)

$(BUILD)/synth/vit.v: $(BUILD)/synth/inputs.sha
	/usr/bin/time -f "%e s, %M kB" -o $(@D)/time.txt $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

synth: $(BUILD)/synth/vit.v

# floorplan, pins, taps and power grid
$(BUILD)/floorplan/inputs.sha: $(floorplan_inputs) FORCE
	$(record_inputs)

$(BUILD)/floorplan/vit.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_openroad,floorplan)

floorplan: $(BUILD)/floorplan/vit.odb

# scan flops, global placement and chains
$(BUILD)/scan/inputs.sha: $(scan_inputs) FORCE
	$(record_inputs)

$(BUILD)/scan/vit.odb: $(BUILD)/scan/inputs.sha
	$(call run_openroad,scan)

scan: $(BUILD)/scan/vit.odb

# repair and detailed placement
$(BUILD)/place/inputs.sha: $(place_inputs) FORCE
	$(record_inputs)

$(BUILD)/place/vit.odb: $(BUILD)/place/inputs.sha
	$(call run_openroad,place)

# reports from the saved database, in a session of their own, so that they
# can be redone without placing again
$(BUILD)/place/report.sha: flow/config.tcl flow/report.tcl constraints/func.sdc $(BUILD)/place/vit.odb FORCE
	$(record_inputs)

$(BUILD)/place/timing.rpt: $(BUILD)/place/report.sha
	STAGE=place $(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(@D)/report.log flow/report.tcl

place: $(BUILD)/place/timing.rpt

# clock tree, with repair at both corners once the tree is built
cts_inputs := flow/config.tcl flow/cts.tcl flow/gate_padding.tcl flow/gate_clones.tcl constraints/func.sdc $(BUILD)/place/vit.odb

$(BUILD)/cts/inputs.sha: $(cts_inputs) FORCE
	$(record_inputs)

$(BUILD)/cts/vit.odb: $(BUILD)/cts/inputs.sha
	$(call run_openroad,cts)

cts: $(BUILD)/cts/vit.odb

# global route, with the late port registers' clock branches buffered and
# repair on its parasitics
groute_inputs := flow/config.tcl flow/groute.tcl flow/gate_clones.tcl flow/clock_branches.tcl flow/clock_slew.tcl constraints/func.sdc $(BUILD)/cts/vit.odb

$(BUILD)/groute/inputs.sha: $(groute_inputs) FORCE
	$(record_inputs)

$(BUILD)/groute/vit.odb: $(BUILD)/groute/inputs.sha
	$(call run_openroad,groute)

groute: $(BUILD)/groute/vit.odb

# Detailed route in one session on fourteen threads. A second session
# resumed from a saved first pass starts with an initial pass and two passes
# over every worker of its own, each as long as the first (run route-4).
route_inputs := flow/config.tcl flow/route.tcl $(BUILD)/groute/vit.odb

$(BUILD)/route/inputs.sha: $(route_inputs) FORCE
	$(record_inputs)

$(BUILD)/route/vit.odb: $(BUILD)/route/inputs.sha
	$(call run_openroad,route,14)

route: $(BUILD)/route/vit.odb

# ECO with buffers on the swap stage's block, on fourteen threads as the
# detailed route (run route-10: 43 GB at the peak): the late port registers'
# clock branches get buffers of their own, then slew, setup and hold are
# repaired, and the nets it touched are routed again (ECO_MODE clock, repair
# or both; ECO_FROM another stage's block; ECO_STAGE the folder it writes,
# so that a second round keeps the first).
ECO_FROM ?= swap
ECO_MODE ?= both
ECO_STAGE ?= eco
export ECO_FROM ECO_MODE ECO_STAGE
eco_inputs := flow/config.tcl flow/eco.tcl flow/clock_branches.tcl flow/clock_slew.tcl flow/access_check.tcl flow/spef_drop.py constraints/func.sdc $(BUILD)/$(ECO_FROM)/vit.odb

$(BUILD)/$(ECO_STAGE)/inputs.sha: $(eco_inputs) FORCE
	$(record_inputs)

# A try whose router stops with DRT-1231 (a pin without access point) gives
# its pins to the next try, which removes their nets' wires as well; three
# tries at most. The log is complete only once the session has ended.
$(BUILD)/$(ECO_STAGE)/vit.odb: $(BUILD)/$(ECO_STAGE)/inputs.sha
	@rm -f $(@D)/access_pins.txt
	@for try in 1 2 3; do \
	  if $(call run_openroad,eco,14); then exit 0; fi; \
	  cp $(@D)/eco.log $(@D)/eco_try$$try.log; \
	  pins=$$(sed -n 's/.*DRT-1231\][^/]* \([^ ]*\/[^ ]*\) .*/\1/p' $(@D)/eco.log); \
	  if [ -z "$$pins" ]; then echo "eco: try $$try failed without DRT-1231"; exit 1; fi; \
	  echo "eco: try $$try stopped with DRT-1231 at $$pins"; \
	  echo "$$pins" >>$(@D)/access_pins.txt; \
	done; exit 1

eco: $(BUILD)/$(ECO_STAGE)/vit.odb

# ECO by Vt swaps alone, which leaves the routed wires as they are
# (FINISH_FROM=swap)
swap_inputs := flow/config.tcl flow/swap.tcl constraints/func.sdc $(BUILD)/route/vit.odb

$(BUILD)/swap/inputs.sha: $(swap_inputs) FORCE
	$(record_inputs)

$(BUILD)/swap/vit.odb: $(BUILD)/swap/inputs.sha
	$(call run_openroad,swap)

swap: $(BUILD)/swap/vit.odb

# Vt swaps again (the same script) on the ECO's block and its extracted
# wires, for what its incremental route left, or on another routed stage's
# block (TRIM_FROM; run route-9 took the swap stage's block of run route-8,
# extracted again with the cut layers' resistance)
TRIM_FROM ?= eco
TRIM_STAGE ?= trim
trim_inputs := flow/config.tcl flow/swap.tcl constraints/func.sdc $(BUILD)/$(TRIM_FROM)/vit.odb

$(BUILD)/$(TRIM_STAGE)/inputs.sha: $(trim_inputs) FORCE
	$(record_inputs)

$(BUILD)/$(TRIM_STAGE)/vit.odb: $(BUILD)/$(TRIM_STAGE)/inputs.sha
	SWAP_FROM=$(TRIM_FROM) SWAP_STAGE=$(TRIM_STAGE) $(call run_openroad,swap)

trim: $(BUILD)/$(TRIM_STAGE)/vit.odb

# ECO on the swap stage's block (eco/, run route-15): clock cells that drop
# too much along a rail end move beside its via stack, and port inputs into
# late-clocked registers get a delay buffer. The touched nets are routed in a
# scratch copy of the block among the kept wires and copied back, the block
# is extracted, and the Vt swaps run once more on it (eco_trim).
run_eco = /usr/bin/time -f "%e s, %M kB" -o $(@D)/time.txt \
	$(OPENROAD) -no_init -no_splash -threads $(or $(2),4) -exit -log $(@D)/$(1).log eco/$(1).tcl

eco_edit_inputs := flow/config.tcl eco/edit.tcl flow/spef_drop.py constraints/func.sdc $(BUILD)/swap/vit.odb

$(BUILD)/eco_edit/inputs.sha: $(eco_edit_inputs) FORCE
	$(record_inputs)

$(BUILD)/eco_edit/vit.odb $(BUILD)/eco_edit/vit.def $(BUILD)/eco_edit/touched_nets.txt $(BUILD)/eco_edit/eco_cells.txt &: $(BUILD)/eco_edit/inputs.sha
	ECO_FROM=swap ECO_STAGE=eco_edit $(call run_eco,edit)

# The touched nets are routed in a scratch database, in which the kept wires
# are special, and spliced in; the router's checker then looks at the spliced
# block (eco/route.sh). A fault that it finds is left to sign-off.
eco_route_inputs := flow/config.tcl eco/route.sh eco/route.py eco/check.tcl $(BUILD)/eco_edit/vit.odb $(BUILD)/eco_edit/vit.def $(BUILD)/eco_edit/touched_nets.txt $(BUILD)/eco_edit/eco_cells.txt

$(BUILD)/eco_route/inputs.sha: $(eco_route_inputs) FORCE
	$(record_inputs)

$(BUILD)/eco_route/vit.odb $(BUILD)/eco_route/drc.rpt &: $(BUILD)/eco_route/inputs.sha
	BUILD=$(BUILD) OPENROAD=$(OPENROAD) /usr/bin/time -f "%e s, %M kB" -o $(@D)/route_time.txt \
	  eco/route.sh >$(@D)/route.log 2>&1 || { tail -n 20 $(@D)/route.log; exit 1; }

$(BUILD)/eco_route/extract.sha: flow/config.tcl eco/extract.tcl constraints/func.sdc $(BUILD)/eco_route/vit.odb FORCE
	$(record_inputs)

$(BUILD)/eco_route/vit.spef: $(BUILD)/eco_route/extract.sha
	ECO_STAGE=eco_route $(call run_eco,extract)

eco_trim_inputs := flow/config.tcl flow/swap.tcl constraints/func.sdc $(BUILD)/eco_route/vit.odb $(BUILD)/eco_route/vit.spef

$(BUILD)/eco_trim/inputs.sha: $(eco_trim_inputs) FORCE
	$(record_inputs)

$(BUILD)/eco_trim/vit.odb: $(BUILD)/eco_trim/inputs.sha
	SWAP_FROM=eco_route SWAP_STAGE=eco_trim $(call run_openroad,swap)

# The ECO's frozen table compares with the swap stage's block as the finish
# stage leaves it (fill, the slot flops' names), finished in a folder of its own.
$(BUILD)/eco_start/final/inputs.sha: flow/config.tcl flow/finish.tcl $(BUILD)/swap/vit.odb FORCE
	$(record_inputs)

$(BUILD)/eco_start/final/vit.odb: $(BUILD)/eco_start/final/inputs.sha
	BUILD=$(BUILD)/eco_start FINISH_FROM=../swap $(call run_openroad,finish)

.PHONY: eco-edit eco-route eco-trim
eco-edit: $(BUILD)/eco_edit/vit.odb
eco-route: $(BUILD)/eco_route/vit.spef
eco-trim: $(BUILD)/eco_trim/vit.odb

# fill, final database, GDS and hand-off views. Finish takes the block of the
# ECO above; FINISH_FROM=swap takes the swap stage's block, FINISH_FROM=eco
# the ECO with buffers, and FINISH_FROM=route the detailed route's block.
FINISH_FROM ?= eco_trim
export FINISH_FROM
finish_inputs := flow/config.tcl flow/finish.tcl $(BUILD)/$(FINISH_FROM)/vit.odb

$(BUILD)/final/inputs.sha: $(finish_inputs) FORCE
	$(record_inputs)

$(BUILD)/final/vit.odb $(BUILD)/final/vit.v $(BUILD)/final/vit.def $(BUILD)/final/vit.lyt &: $(BUILD)/final/inputs.sha
	$(call run_openroad,finish)

# The DEF is streamed by KLayout with the kit's cell layouts, and the GDS is
# then checked against the DEF.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
kit_gds := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/*.gds)

$(BUILD)/final/gds.sha: flow/gds.py $(BUILD)/final/vit.def $(BUILD)/final/vit.lyt FORCE
	$(record_inputs)

$(BUILD)/final/vit.gds: $(BUILD)/final/gds.sha
	/usr/bin/time -f "%e s, %M kB" -o $(@D)/time_gds.txt \
	  $(LAYOUT_PYTHON) flow/gds.py $(BUILD)/final/vit.def $(BUILD)/final/vit.lyt $@ $(kit_gds) >$(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; exit 1; }

finish: $(BUILD)/final/vit.gds

# Hand-off views. The first session writes the abstract, the constraints and
# the parasitics. Each corner's timing model then gets a session of its own,
# since with several corners loaded every model took the slow clock-to-output.
.PHONY: views
view_corners := SS TT FF
views_inputs := flow/config.tcl flow/views.tcl constraints/func.sdc $(BUILD)/final/vit.odb
view_spef := $(view_corners:%=$(BUILD)/views/vit_%.spef)

$(BUILD)/views/inputs.sha: $(views_inputs) FORCE
	$(record_inputs)

$(BUILD)/views/vit.lef $(BUILD)/views/vit.sdc $(BUILD)/views/timing_model.sdc $(view_spef) &: $(BUILD)/views/inputs.sha
	$(call run_openroad,views)

$(BUILD)/views/vit_%.lib: $(BUILD)/views/vit_%.spef $(BUILD)/views/timing_model.sdc
	VIEW_CORNER=$* /usr/bin/time -f "%e s, %M kB" -o $(@D)/time_$*.txt \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(@D)/views_$*.log flow/views.tcl

$(BUILD)/views/vit.gds: $(BUILD)/final/vit.gds
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/vit.v: $(BUILD)/final/vit.v
	@mkdir -p $(@D)
	cp $< $@

views: $(BUILD)/views/vit.gds $(BUILD)/views/vit.v $(BUILD)/views/vit.lef $(view_corners:%=$(BUILD)/views/vit_%.lib)

# floorplan and scan targets, on the placed block or from global placement on
CHECK_STAGE ?= place
check-floorplan: $(BUILD)/$(CHECK_STAGE)/vit.odb
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py $<

# placement picture
image: $(BUILD)/place/vit.png

$(BUILD)/place/vit.png: $(BUILD)/place/vit.odb flow/image.py
	$(OPENROAD) -no_init -no_splash -exit -python flow/image.py $< $@

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Own measurements of the targets that signoff does not judge. Each script
# exits non-zero on a miss or when it cannot run; make -k runs them all.
.PHONY: measure clock-gating vt-share utilization fourstate scan-shift power clock-tree flat-timing hit-latency
.PHONY: handoff-power views-check ir-estimate

MEASURE_STAGE ?= place
POWER_NETLIST ?= $(BUILD)/synth/vit.v
POWER_SPEF ?=
POWER_OUT ?= $(BUILD)/power
POWER_WORK ?= $(BUILD)/power/sim

measure: clock-gating vt-share utilization fourstate scan-shift power clock-tree flat-timing hit-latency

clock-gating: $(BUILD)/$(MEASURE_STAGE)/vit.odb
	$(PYTHON) scripts/clock_gating.py $<

vt-share: $(BUILD)/$(MEASURE_STAGE)/vit.odb
	$(PYTHON) scripts/vt_share.py $<

utilization: $(BUILD)/$(MEASURE_STAGE)/vit.odb
	$(PYTHON) scripts/utilization.py $<

fourstate:
	$(PYTHON) scripts/fourstate.py --work $(BUILD)/fourstate

# the stage's netlist is written beside its database
scan-shift: $(BUILD)/$(MEASURE_STAGE)/vit.odb
	$(PYTHON) scripts/scan_shift.py $(BUILD)/$(MEASURE_STAGE)/vit.v --work $(BUILD)/scan_shift

# Idle, partial and full load at SS, which the limits hold, and TT. With
# POWER_SPEF (CORNER=FILE for each corner) every corner must have its wires.
power: $(POWER_NETLIST)
	$(PYTHON) scripts/power.py $< --corners SS TT $(if $(POWER_SPEF),--spef $(POWER_SPEF) --extracted) \
	  --out $(POWER_OUT) --work $(POWER_WORK)

# the hand-off power reports of the final block, each beside its activity
handoff_power := POWER_NETLIST=$(BUILD)/final/vit.v POWER_OUT=$(BUILD)/handoff/power \
  POWER_SPEF="SS=$(BUILD)/views/vit_SS.spef TT=$(BUILD)/views/vit_TT.spef"

handoff-power:
	$(MAKE) power $(handoff_power)

# clock tree at every corner, with estimated parasitics unless TREE_SPEF
# names one file or CORNER=FILE for each corner
TREE_STAGE ?= cts
TREE_SPEF ?=

clock-tree: $(BUILD)/$(TREE_STAGE)/vit.odb
	$(PYTHON) scripts/clock_tree.py $< $(if $(TREE_SPEF),--spef $(TREE_SPEF)) --out $(BUILD)/clock_tree

# flat timing of the final netlist
flat-timing: $(BUILD)/final/vit.v $(BUILD)/views/vit_SS.spef $(BUILD)/views/vit_TT.spef $(BUILD)/views/vit_FF.spef
	$(PYTHON) scripts/flat_timing.py $< --spef SS=$(word 2,$^) TT=$(word 3,$^) FF=$(word 4,$^) --out $(BUILD)/flat_timing

# hit latency in the bench runs
hit-latency:
	$(PYTHON) scripts/hit_latency.py --work $(BUILD)/hit_latency

# Static IR drop estimate of a stage (IR_STAGE, default cts) at SS, from the
# full load's activity of 'make power' on that stage's netlist, which must run
# first (POWER_OUT of it as IR_POWER). The final block's drop is sign-off's.
IR_STAGE ?= cts
IR_POWER ?= $(BUILD)/power
IR_SPEF ?=

ir-estimate: $(BUILD)/$(IR_STAGE)/vit.odb
	@test -f $(IR_POWER)/full.saif.gz || { echo "ir-estimate: no $(IR_POWER)/full.saif.gz, run make power first"; exit 1; }
	mkdir -p $(BUILD)/ir_$(IR_STAGE)
	gzip -dc $(IR_POWER)/full.saif.gz >$(BUILD)/ir_$(IR_STAGE)/full.saif
	IR_DB=$< IR_SAIF=$(BUILD)/ir_$(IR_STAGE)/full.saif IR_SCOPE=TOP/$(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['bench']['top'])")/dut \
	  IR_OUT=$(BUILD)/ir_$(IR_STAGE) IR_SPEF=$(IR_SPEF) $(OPENROAD) -no_init -no_splash -threads 4 -exit \
	  -log $(BUILD)/ir_$(IR_STAGE)/ir.log scripts/ir_estimate.tcl
	grep -E "^Net|Percentage drop|Worstcase IR drop" $(BUILD)/ir_$(IR_STAGE)/ir.log

# every clock gate with its clock pin against its registers, its enable's
# start points and slack, on a stage's block with the stage's own wires
# (its SPEF where it has one, the SS file of a stage that writes one a
# corner, else the placement estimate)
GATES_STAGE ?= groute
.PHONY: gate-enables
gate-enables:
	mkdir -p $(BUILD)/gates
	GATES_DB=$(BUILD)/$(GATES_STAGE)/vit.odb GATES_SPEF=$(firstword $(wildcard $(BUILD)/$(GATES_STAGE)/vit.spef $(BUILD)/$(GATES_STAGE)/vit_SS.spef)) \
	  GATES_OUT=$(BUILD)/gates/$(GATES_STAGE).txt $(OPENROAD) -no_init -no_splash -threads 4 -exit \
	  -log $(BUILD)/gates/$(GATES_STAGE).log scripts/gate_enables.tcl

# pins over a slew threshold at SS on a routed stage's block and its
# extracted wires, one entry a net: driver and master (and the master on
# SLEW_OTHER's block, once listed), fanout, load, and the routed and the
# global route's length by layer
SLEW_STAGE ?= route
SLEW_OTHER ?=
SLEW_LIMIT ?= 290
.PHONY: slew-nets
slew-nets:
	mkdir -p $(BUILD)/slew/$(SLEW_STAGE)
	SLEW_DB=$(BUILD)/$(SLEW_STAGE)/vit.odb SLEW_SPEF=$(BUILD)/$(SLEW_STAGE)/vit.spef SLEW_LIMIT=$(SLEW_LIMIT) \
	  SLEW_OUT=$(BUILD)/slew/$(SLEW_STAGE) $(OPENROAD) -no_init -no_splash -threads 4 -exit \
	  -log $(BUILD)/slew/$(SLEW_STAGE).log scripts/slew_nets.tcl
	$(PYTHON) scripts/slew_nets.py $(BUILD)/slew/$(SLEW_STAGE)/pins.txt $(BUILD)/slew/$(SLEW_STAGE)/block.def \
	  --guide $(BUILD)/groute/vit.guide \
	  $(if $(SLEW_OTHER),--other-def $(BUILD)/slew/$(SLEW_OTHER)/block.def --other-name $(SLEW_OTHER)) \
	  >$(BUILD)/slew/$(SLEW_STAGE).txt
	head -n 40 $(BUILD)/slew/$(SLEW_STAGE).txt

# the hand-off views read back as chip integration reads them
VIEWS_CHECK_OUT ?= $(BUILD)/views_check

views-check:
	$(LAYOUT_PYTHON) scripts/views_check.py $(BUILD)/views --out $(VIEWS_CHECK_OUT)

# Verification, sign-off and CI
.PHONY: ci ci-layout model-check model bench function early signoff final-measure

SIGNOFF ?= signoff
JOBS ?= 4
BENCH_BUILD ?= build/bench

model-check:
	$(PYTHON) -m model.reciprocal --check

# Murphi models of the parameter cache, outside CI (about six minutes)
model:
	sh model/murphi/run.sh

# the testbench's runs in Verilator with the project's own macro and clock-gate models
bench:
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir $(BENCH_BUILD) -o bench \
	  --top-module vit_tb -j $(JOBS) tb/models/*.sv $(rtl_files) tb/vit_tb.sv -CFLAGS -O1 >$(BENCH_BUILD)/build.log
	$(PYTHON) -c "import json; [print(run) for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" | \
	  while read -r run; do $(BENCH_BUILD)/bench $$run +period_ns=1 >$(BENCH_BUILD)/run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_BUILD)/run.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/run.log; \
	  then echo "pass $$run"; else echo "FAIL $$run"; exit 1; fi; done

# signoff's function checks, each run with a folder of its own
function:
	$(SIGNOFF) run signoff/vit.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

early: $(BUILD)/place/vit.odb
	$(SIGNOFF) run signoff/vit.toml --early $< -j $(JOBS) --out build/signoff/early

# Every result from the checkout: the flow to GDS and the hand-off views, the
# full sign-off run, and the own measurements on the final block. Both parts
# run whatever the first says; the target fails if either does.
final_measure := MEASURE_STAGE=final TREE_STAGE=final $(handoff_power) \
  TREE_SPEF="SS=$(BUILD)/views/vit_SS.spef TT=$(BUILD)/views/vit_TT.spef FF=$(BUILD)/views/vit_FF.spef"

signoff:
	$(MAKE) finish views $(BUILD)/eco_start/final/vit.odb
	status=0; \
	$(SIGNOFF) run signoff/vit-eco.toml -j $(JOBS) --out build/signoff/full || status=1; \
	$(MAKE) final-measure || status=1; \
	exit $$status

# the own measurements and the views' read-back on the final block
final-measure:
	status=0; \
	$(MAKE) -k measure $(final_measure) || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

ci-layout:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early

ci:
	$(MAKE) model-check
	$(MAKE) -j 2 function ci-layout
