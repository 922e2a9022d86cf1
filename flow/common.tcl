# ASAP7 kit set-up

# Locate the level, its folder and its settings
set level $::env(LEVEL)
set stage_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/$level.cfg.tcl
source [file dirname [info script]]/$level.closure.tcl

# Silence the kit's known Liberty warning
source $platform/liberty_suppressions.tcl

# Corners: name, Liberty process tag
set corner_tags {slow SS typical TT fast FF}

# Read technology, cell and macro abstracts
proc read_abstracts {} {
  global platform kit
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $kit(vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $kit(macros) {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $kit(blocks) {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
}

# Read Liberty for each corner; SRAMs have one typical view for both
proc read_timing_views {corners} {
  global platform kit corner_tags
  define_corners {*}$corners
  set lib_dir $platform/lib/NLDM
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt $kit(vts) {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro $kit(macros) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $kit(blocks) {
      read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
  }
}

# Read the mode's constraints; a name that matches nothing stops the run
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  utl::teeStringBegin
  read_sdc $::env(CONSTRAINTS)
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(STA-\d+).* not found.*$} $messages]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "Constraints match nothing: [lindex $misses 0]"
  }
}

# Keep the resizer off cells the flow must not add
proc set_cell_limits {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Repair hold with the delay cells freed; the xp pattern bars them elsewhere,
# since the resizer would otherwise take them for ordinary buffers
proc repair_hold {margin} {
  set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# Mean clock arrival at a clock's flops in ps, late at the slow corner and early
# at the fast one; SRAM and partition clock pins are left out
proc mean_clock_arrival {clock corner} {
  set property [expr {$corner == "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 8 "No flops on clock $clock"
  }
  return [expr {$total / $count}]
}

# Set wire parasitics for estimation
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # Estimate clock wires on M5, not the platform's 51 ohm/um average
  set_wire_rc -clock -layer M5

  # Give M8 and M9 the extraction rules' resistance, which the kit leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Write the stage's database
proc write_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  puts "Wrote $stage_dir/$name.odb"
}

# Stop the run on an unconstrained endpoint
proc check_constraints_complete {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[regexp -nocase {unconstrained|no clock|combinational loop|multiple clocks} $messages]} {
    utl::error FLW 2 "check_setup failed: [string trim $messages]"
  }
}

# Stop the run on a supply pin without a net
proc check_supply_pins {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    utl::error FLW 3 "$open_pins supply pins have no net"
  }
}

# Stop the run on a macro outside the core, off the grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "Macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getName] <= $name} {
        continue
      }
      set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        puts "Macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 4 "$faults macro placement faults"
  }
  puts "Checked [llength $macros] macros"
}
