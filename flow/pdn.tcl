# Taps and power grid
source [file dirname [info script]]/common.tcl

read_db $stage_dir/2_2_macros.odb

# Cut rows around macros and add taps
tapcell -distance $place(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $floorplan(macro_halo) \
  -halo_width_y $floorplan(macro_halo)

# Connect supply pins of cells, SRAMs and partitions
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid: rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layers)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn(m5_pitch) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn(m6_pitch) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add the top level's straps above M6; V6 and V8 need wider cut pitches than pdngen's
foreach {layer width pitch offset} $pdn(top_layers) {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
if {[llength $pdn(top_layers)] > 0} {
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Join SRAM supply pins on M4 to the M5 straps over them
if {[llength $kit(macros)] > 0} {
  define_pdn_grid -name sram -macro -cells $kit(macros) -voltage_domains CORE \
    -halo "$floorplan(macro_halo) $floorplan(macro_halo) $floorplan(macro_halo) $floorplan(macro_halo)"
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Join partition supply pins on M6 to M7 straps over them, and those straps to
# M8 and M9, since the core grid places no vias over a partition
if {[llength $kit(blocks)] > 0} {
  define_pdn_grid -name partition -macro -cells $kit(blocks) -voltage_domains CORE
  lassign $pdn(partition_m7) width pitch offset
  add_pdn_stripe -grid partition -layer M7 -width $width -pitch $pitch -offset $offset
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition -layers {M7 M8}
  add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# Check macros and supply pins before placement
check_macros
check_supply_pins

write_stage 2_floorplan
