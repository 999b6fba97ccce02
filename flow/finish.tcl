# Finish: fill, supplies and the final database
source flow/config.tcl
read_db $build/$::env(FINISH_FROM)/$design.odb

# Fill cells hold nothing but the supply rails, so they can go into the
# routed block. Decap cells are left out, because their M1 can break the
# spacing to wires that the router has already drawn. The placer fills a gap
# with the flavour of its neighbours, so every flavour needs its fill cells.
set fill_cells {}
foreach flavour $flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement

# Synthesis widens the tag walker's three-entry slot pipeline into one memory
# word, so the flops of entries 1 and 2 come out named after entry 0. They
# take their own entry's name, which the comparison with the RTL pairs by.
set block [ord::get_db_block]
foreach {old_name new_name} {
  {u_tag_walker.read_slot\[0\]\[2\]$_DFF_P_} {u_tag_walker.read_slot\[1\]\[0\]$_DFF_P_}
  {u_tag_walker.read_slot\[0\]\[3\]$_DFF_P_} {u_tag_walker.read_slot\[1\]\[1\]$_DFF_P_}
  {u_tag_walker.read_slot\[0\]\[4\]$_DFF_P_} {u_tag_walker.read_slot\[2\]\[0\]$_DFF_P_}
  {u_tag_walker.read_slot\[0\]\[5\]$_DFF_P_} {u_tag_walker.read_slot\[2\]\[1\]$_DFF_P_}
} {
  set inst [$block findInst $old_name]
  if {$inst eq "NULL" || [$block findInst $new_name] ne "NULL" || ![$inst rename $new_name]} {
    error "flop $old_name not renamed to $new_name"
  }
}

# The database and DEF are written before any extraction, which drops the
# router's patches. The fill cells stay out of the netlist.
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells $fill_cells $build/final/$design.v

# KLayout reads the LEF paths of a technology file from the DEF's folder, so
# the platform's file is written again with this flow's LEF files, as absolute paths,
# beside the DEF.
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lef_list [lmap lef [lef_files $lef_flavours] {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}]
if {![regsub {<lef-files>.*</lef-files>} $technology [join $lef_list "\n   "] technology]} {
  error "the platform's technology file lists no LEF files"
}
set file [open $build/final/$design.lyt w]
puts -nonewline $file $technology
close $file
