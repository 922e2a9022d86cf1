# ECO top: the frozen top's layout around the revised partition's abstract
#
# The top's cells, nets, wires and grid stay the base's. Its database is built
# again from the base top's final DEF on the revised partition's abstract (whose
# pins and outline the partition's view step holds to the base's), so that the
# ECO top's database carries the partition master that it is signed off with.
source [file dirname [info script]]/common.tcl

read_abstracts
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]

# The rebuilt database must hold what the frozen one holds
set base [odb::dbDatabase_create]
odb::read_db $base $::env(SOURCE_DB)
set base_block [[$base getChip] getBlock]
set misses 0
foreach {what getter} {instances getInsts nets getNets ports getBTerms} {
  set count [llength [$block $getter]]
  set base_count [llength [$base_block $getter]]
  puts "ECO top: $count $what, $base_count in the frozen top"
  if {$count != $base_count} {
    incr misses
  }
}
foreach inst [$base_block getInsts] {
  set copy [$block findInst [$inst getName]]
  if {$copy == "NULL"} {
    puts "ECO top: [$inst getName] is missing"
    incr misses
    continue
  }
  if {[$copy getLocation] != [$inst getLocation] || [$copy getOrient] != [$inst getOrient]
      || [[$copy getMaster] getName] != [[$inst getMaster] getName]} {
    puts "ECO top: [$inst getName] differs in place or master"
    incr misses
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    incr routed
  }
}
set base_routed 0
foreach net [$base_block getNets] {
  if {[$net getWire] != "NULL"} {
    incr base_routed
  }
}
puts "ECO top: $routed routed nets, $base_routed in the frozen top"
if {$routed != $base_routed} {
  incr misses
}
if {$misses > 0} {
  utl::error FLW 27 "The ECO top's database differs from the frozen top in $misses items"
}

# Every partition instance takes the revised master
foreach block_name $kit(blocks) {
  set master [[ord::get_db] findMaster $block_name]
  puts "ECO top: $block_name master [$master getWidth] x [$master getHeight] from $::env(BLOCK_VIEWS)/$block_name.lef"
}
write_db $stage_dir/6_final.odb
puts "Wrote $stage_dir/6_final.odb"
