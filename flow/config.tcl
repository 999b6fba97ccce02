# Flow settings of the varying iterator, by stage

# run
set design vit
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/vit"}]
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]

# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macros {fakeram_256x64 fakeram_256x128}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Vt flavours: L is the base, R serves the clock gate and power recovery,
# and SL (SLVT) is held to 32% of the cells. Timing repair of the placed
# block left -140 ps on LVT alone and -20 ps with SLVT on 2% of the cells,
# so SLVT is loaded, though kept out of electrical repair.
set flavours {L R SL}
set lef_flavours {L R SL}

# Liberty files of one corner (SS, TT or FF) and the given flavours
proc liberty_files {corner flavours} {
  global platform
  set files {}
  foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# the macros have a typical view only, used at every corner
proc macro_liberty_files {} {
  global platform macros
  set files {}
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

proc lef_files {flavours} {
  global platform tech_lef macros
  set files [list $tech_lef]
  foreach flavour $flavours {
    lappend files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $platform/lef/$macro.lef
  }
  return $files
}

# cells kept out of mapping and repair: the weakest drives, scan flops and
# clock gates (placed on purpose only), and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*}

# Electrical repair and sizing stay on LVT. Timing repair may also take
# SLVT, and power recovery RVT.
set repair_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# synthesis
set synth_corner SS
set synth_period_ps 1000
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# The generic ABC pass and the stock full-adder map give adders that are too
# slow at SS, so both are skipped. Adders map to Kogge-Stone trees, and ABC
# maps the logic for delay against the clock.
set synth_noabc 1
set synth_adder_map ""

# floorplan
# The outline was fixed at RTL freeze (plan, Floorplan): 56% starting
# utilization of the frozen netlist's 11,267 um2 of cells and its eight
# macros, at an aspect of 1.6, on the site and double-row grid. The figures
# stand as they are, so that a permitted RTL change or another synthesis
# result does not move the die.
set core_utilization 0.56
set core_aspect 1.6
set core_width 245.538
set core_height 153.36
set core_margin 2.16
set macro_halo 1.08
set port_strip 4.32
set pair_channel 14.04
set plane_bank_centre 0.40
set hold_keepout_depth 4.32
# The two tag buffers stand one above the other with their pins facing east.
# Abutted, the top pin of one and the bottom pin of the other lay 0.36 um
# apart and one M4 wire broke the spacing rule there (run route-2). A
# channel of two halos keeps their pin columns apart.
set tag_buffer_gap 2.16

# pins: E/W edges on horizontal layers, N/S on vertical ones
set pin_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set pin_length 0.240
set pin_pitch {west 0.864 east 0.576 north 0.432 south 2.16}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid: rails on M1/M2, straps on M5 to M7, mesh on M8/M9. At a
# 32.4 um pitch the top M8 pair ended 12 um below the core's top edge, and the
# tree-stage estimate of run route-5 put the worst VSS drop (3.40%) in that
# strip; seven M8 pairs at 24.0 um from 4.5 um reach to 2 um of both edges.
set grid_straps {
  M5 {width 0.120 spacing 0.072 pitch 10.80 offset 2.70}
  M6 {width 0.288 spacing 0.096 pitch 10.80 offset 2.70}
  M7 {width 0.544 spacing 0.160 pitch 21.60 offset 5.40}
  M8 {width 1.600 spacing 0.400 pitch 24.00 offset 4.50}
  M9 {width 1.600 spacing 0.400 pitch 32.40 offset 8.10}
}
set macro_strap {width 0.120 spacing 0.072 pitch 2.16 offset 1.08}

# routing, with clock wires estimated on M5
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}
set clock_wire_layer M5

# Repair after the tree, with SS, TT and FF loaded: sign-off times each corner
# on its own, and the scan flops' SI hold checks at SS and TT are not covered
# by FF's (run route-2: 3 hold misses at SS and 15 at TT that FF repair left).
# repair_timing reads its margins in the SDC's unit, ps, so these figures are
# hundredths of a picosecond: repair stops as soon as a slack is positive.
# They were meant as 15 ps of hold and 10, 30 and 40 ps of setup margin (the
# 31 ps gap from global route to extraction in run route-2), and runs route-2
# to route-7 ran with them as they stand. On route-6's placement the tree
# stage with 15 ps of hold and 30 ps of setup margin placed 5,348 hold buffers
# (2,173 on scan links) against 2,007, and reached +8.88 ps setup and +10.17 ps
# hold (run record route-7), which would crowd the routing that the hold
# buffers share; the figures stay until a layout with a chosen margin shows
# what it gains after extraction.
set hold_margin 0.015
set setup_margin 0.010
set cts_setup_margin 0.030
set groute_setup_margin 0.040
# Hold at global route is repaired with 3 ps of margin, in ps: sign-off times
# each corner in a session of its own, with the port budgets taken from that
# corner's mean clock arrival, and read a scan input's hold link 1.3 ps below
# the flow's three-corner session (run route-9: +0.43 ps in the swap stage,
# -0.897 ps at FF in sign-off, on a link whose cells were RVT already, which
# no Vt swap after routing can slow). The swap stage's hold floor is the same.
set groute_hold_margin 3.0
# Electrical repair keeps 10% below the Liberty slew and capacitance limits
# from placement on: run route-2 ended with 39 pins over 320 ps at SS after
# repair on global-route parasitics without margin.
set slew_margin 10
set cap_margin 10
# At global route the margin is 20%: run route-5 read no pin over 288 ps
# (10% below the limit) on global-route parasitics and 32 pins over 320 ps
# on the extracted wires, up to 344.5 ps after the Vt-swap ECO, so the
# router's detours add about a fifth to an edge.
set groute_slew_margin 20
# The parameter cache queue's nets are repaired once more with a margin of
# their own. Their routed wires exceed the estimate by more than the rest:
# on run route-11's block the nets of the worst path, from the queue to the
# slot table, carried 18 to 33% more capacitance extracted than on the
# global route's estimate (run record estimates-11), where the block as a
# whole carried 15% less; and all 15 slew misses of run route-12 (up to
# 343.5 ps at SS) were on the D pins of the queue's slots registers, which the
# estimate with its 20% margin had read below 256 ps. A wire-dominated edge
# grows with the wire's resistance times its capacitance, so 33% more of
# both gives 1.33 x 1.33 = 1.77 times the slew; the margin is 1 - 1/1.77,
# about 44%, set to 45%.
set slew_class_pattern u_param_cache.u_queue.*
set slew_class_margin 45

# Setup margin added, in the flow's repair at the tree and global-route
# stages, to the enables of clock gates fed from an input port (ps). The
# stages' own setup margins are hundredths of a picosecond (above), so this
# is the whole margin of those paths. Run route-12 lost 58.9 ps on its worst
# path between the last global-route round (+0.15 ps) and the extraction
# (-58.72 ps), and its one sign-off miss was such an enable (l2_rvalid,
# -3.69 ps after the swap stage): 60 ps covers that loss.
set port_gate_margin 60.0

# Port registers are aimed at 30 ps of the registers' mean clock arrival at
# every corner, where sign-off allows 50 ps; the aim keeps 20 ps for the
# session's differences from sign-off's (on run route-7,
# u_param_cache.u_reader.count[0] brought to +37.3 ps at SS stood at
# +51.1 ps at FF in sign-off, when the swap stage read the slow corner alone).
set port_aim 30.0

# Register clock pins whose edge at global route is slower than this (ps, SS)
# get a buffer of their own beside them. On route-11's block the global-route
# estimate read the four slowest pins at 0.68 to 0.85 of their extracted slew
# (63.7 ps for 83.3 at u_tag_walker.entry_quads[107]), and sign-off allows
# 60 ps, which the extraction reaches at about 64 ps at SS.
set groute_clock_slew_max 40.0
set clock_slew_buffer BUFx4f_ASAP7_75t_L

# scan
set scan_chains 8

# placement: one timing-driven reweighting, at half the overflow
set place_density 0.62
set place_pad 1
set place_timing_overflow 50

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The kit's technology LEF gives the cut layers no resistance, so the
# extraction counted every via as a short. Sign-off's extraction sets each
# cut layer's resistance first ('signoff help layout': as for ir), to the
# platform's via figures (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on
# V6 and V7, 6.3 on V8 and V9). Without them, the swap stage of run route-8
# read no pin over the slew limit where sign-off read 14 (up to 326.7 ps).
# Called before every extract_parasitics.
proc set_cut_resistance {} {
  global cut_resistance_read
  set tech [ord::get_db_tech]
  if {![info exists cut_resistance_read]} {
    set cut_resistance_read [dict create]
    foreach layer {V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
      dict set cut_resistance_read $layer [[$tech findLayer $layer] getResistance]
    }
  }
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "cut layer $layer is not in the technology"
    }
    $cut setResistance $ohms
  }
}

# technology and cell views, for a new database
proc read_lefs {} {
  global lef_flavours
  foreach lef [lef_files $lef_flavours] {
    read_lef $lef
  }
}

# timing views of one corner
proc read_libraries {corner} {
  global flavours platform
  source $platform/liberty_suppressions.tcl
  foreach lib [concat [liberty_files $corner $flavours] [macro_liberty_files]] {
    read_liberty $lib
  }
}

# timing views of several corners in one session, for repair; reports and
# views stay one corner a session
proc read_corner_libraries {corners} {
  global flavours platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [liberty_files $corner $flavours] [macro_liberty_files]] {
      read_liberty -corner $corner $lib
    }
  }
}

# wire models and cell choice, once the design is loaded
proc prepare_design {} {
  global dont_use repair_dont_use platform
  source $platform/setRC.tcl
  set_upper_layer_rc
  set_dont_use [concat $dont_use $repair_dont_use]
}

# checkpoint of a stage
proc write_checkpoint {stage} {
  global build design
  # the database keeps the technology LEF's cut layers as they were read
  global cut_resistance_read
  if {[info exists cut_resistance_read]} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistance_read {
      [$tech findLayer $layer] setResistance $ohms
    }
  }
  write_db $build/$stage/$design.odb
  write_verilog $build/$stage/$design.v
}

# Hold buffers (named hold* by repair) in all, and those on scan links: the
# buffers met when each scan flop's SI is traced back to its source.
proc report_hold_buffers {stage} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr total
    }
  }
  set on_links 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![string match hold* [$driver_inst getName]]} break
      incr on_links
      set net [[$driver_inst findITerm A] getNet]
    }
  }
  puts "$stage: $total hold buffers, $on_links of them on scan links"
}

# ECO with buffers on the routed block. The clock mode isolates a clock
# branch whose wire delay exceeds eco_clock_wire_min (ps) with an SLVT
# buffer. The buffer itself costs 15 to 20 ps at SS, so only a branch whose
# wire lost at least twice that can gain; the repair mode works with small margins (ps, and % of the slew
# and capacitance limits), since its new nets have no parasitics until the
# incremental route.
set eco_clock_wire_min 40.0
set eco_clock_buffer BUFx12f_ASAP7_75t_SL
set eco_slew_margin 2
set eco_setup_margin 2.0
set eco_hold_margin 1.0

# the registers' mean clock arrival (ps, the latest corner loaded)
proc register_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The clock pins of the registers on port paths, which sign-off holds to
# 50 ps of the registers' mean arrival: those that an input other than the
# scan enable reaches, and those that reach an output.
proc port_register_clock_pins {register_pins} {
  set port_cells [dict create]
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    # ports are among them
    if {[catch {get_cells -quiet -of_objects $pin} cell]} continue
    if {$cell ne ""} {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[catch {get_cells -quiet -of_objects $pin} cell]} continue
    if {$cell ne ""} {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  set port_pins {}
  foreach pin $register_pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  return $port_pins
}
