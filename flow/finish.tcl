# Fill, hand-off views and GDS
source [file dirname [info script]]/common.tcl

read_timing_views slow
# The level's last stage before the fill (FINISH_SOURCE, 5_eco unless the
# Makefile names another)
set source_stage [expr {[info exists ::env(FINISH_SOURCE)] && $::env(FINISH_SOURCE) != "" ? $::env(FINISH_SOURCE) : "5_eco"}]
read_db $stage_dir/$source_stage.odb

# Fill empty sites with decaps and fillers
set fill_cells {}
foreach vt $kit(vts) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database and DEF before extraction, which drops the router's patches
write_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $stage_dir/6_final.v

# Extract parasitics for hand-off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef

# Point a copy of the kit's KLayout technology at every LEF by absolute path,
# since the kit's copy names them relative to a folder that is not ours
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $kit(vts) {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $kit(macros) {
  lappend lefs $platform/lef/$macro.lef
}
foreach block $kit(blocks) {
  lappend lefs [file normalize $::env(BLOCK_VIEWS)/$block.lef]
}
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set entries [join [lmap lef $lefs {string cat "<lef-files>$lef</lef-files>"}] "\n"]
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
set file [open $stage_dir/klayout.lyt w]
puts $file $technology
close $file

# Merge the cell and partition layouts into the routed DEF; the fake SRAMs have no layout
set layouts [lmap vt $kit(vts) {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
foreach block $kit(blocks) {
  lappend layouts [file normalize $stage_dir/../$block/final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$level -rd in_def=$stage_dir/6_final.def \
  -rd in_files=[join $layouts] -rd seal_file= -rd layer_map= \
  -rd out_file=$stage_dir/final.gds -rd tech_file=$stage_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $stage_dir/final.gds"
