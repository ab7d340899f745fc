# Pangani-PRD macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros by their instance names, west to east. North row mirrored about the x
# axis and south row upright, so that every read port faces the logic band.
set rows {
  north MX {IN0 input_buffer.banks[0]. IN1 input_buffer.banks[1]. IN2 input_buffer.banks[2]. KER kernel_store.}
  south R0 {RT0 root_store.banks[0]. RT1 root_store.banks[1]. PDP0 accumulator.pdp0. PDP1 accumulator.pdp1.}
}
set edge_space 40.0
set channel 60.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Find a macro whose instance name, without the escapes, starts with a prefix
proc prd_find_macro {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first $prefix $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $prefix"
  }
  return [lindex $found 0]
}

# Place each row, with x on the site grid and each top edge 0.8 um above a
# multiple of 6.9 um, the offset at which these SRAM rows are known to route.
set grid 6.9
set offset 0.8
set site 0.46
set placed {}
foreach {row orientation macros} $rows {
  set x [expr {$core_left + $edge_space}]
  foreach {label prefix} $macros {
    set inst [prd_find_macro $block $prefix]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$row eq "south"} {
      set top [expr {ceil(($core_bottom + $edge_space + $height - $offset) / $grid) * $grid + $offset}]
    } else {
      set top [expr {floor(($core_top - $edge_space - $offset) / $grid) * $grid + $offset}]
    }
    set x [expr {ceil($x / $site) * $site}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict lappend placed $row $inst
    puts [format "macros: %-4s %-28s %s at (%.2f, %.2f)" $label [$inst getName] $orientation $x $y]
    set x [expr {$x + $width + $channel}]
  }
}

# Keep the placer out of the channels between macros and along the north and
# south core edges, whose mouths congest global routing. Buffers may still go there.
set halo_dbu [expr {int($halo * $dbu)}]
dict for {row insts} $placed {
  foreach inst $insts {
    set box [$inst getBBox]
    if {$row eq "south"} {
      set band [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [expr {[$box yMin] - $halo_dbu}]]
    } else {
      set band [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMax] + $halo_dbu}] [$box xMax] [$core yMax]]
    }
    $band setSoft
  }
  foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
    set a [$west getBBox]
    set b [$east getBBox]
    set gap [odb::dbBlockage_create $block [expr {[$a xMax] + $halo_dbu}] [$a yMin] \
      [expr {[$b xMin] - $halo_dbu}] [$a yMax]]
    $gap setSoft
  }
}
puts "macros: [llength [$block getBlockages]] soft blockages over the channels"
