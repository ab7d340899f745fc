# Pangani-PRD scan flops and die size

source $::env(PRD_FLOW_DIR)/procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count cells as synthesized
set instances 0
set flops {}
set gates 0
set gated 0
set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr instances
  set name [$master getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* $name]} {
    incr gates
  } elseif {[string match sky130_fd_sc_hd__df* $name]} {
    lappend flops $inst
    lassign [prd_clock_root [$inst findITerm CLK]] root depth
    dict incr domains $root
    if {$depth} {
      incr gated
    }
  }
}
set report [open $::env(REPORTS_DIR)/prd_synth_cells.txt w]
puts $report "instances $instances"
puts $report "flops [llength $flops]"
puts $report "clock_gates $gates"
puts $report "gated_flops $gated"
puts $report [format "gated_share_pct %.1f" [expr {100.0 * $gated / max(1, [llength $flops])}]]
dict for {root count} $domains {
  puts $report "flops_on_[expr {$root eq "" ? "no_clock" : $root}] $count"
}
close $report
puts "floorplan: $instances cells, [llength $flops] flops, $gates clock gates, $gated flops gated"
if {[dict exists $domains ""]} {
  prd_fail "[dict get $domains ""] flip-flops have no clock port behind them"
}

# Swap every flip-flop for its scan twin, with SCE on scan_en. Each SCD is
# looped back from its own Q until the chains are stitched after placement,
# so that no scan input floats meanwhile.
set scan_en [$block findNet scan_en]
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set scan_master [$db findMaster [string map {__df __sdf} $master]]
  if {$scan_master eq "NULL"} {
    prd_fail "$master has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
}
puts "floorplan: [llength $flops] flip-flops swapped for scan flip-flops"

# Size the core for the target utilization of cells, taps and macros. Taps
# take one site in 28 um of every row, and rows stop at each macro's halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set cell_area 0.0
set macro_area 0.0
set macro_keepout 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_keepout [expr {$macro_keepout + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    set macro_width $width
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set tap_share [expr {0.46 / 28.0}]
set utilization [expr {$::env(PRD_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $macro_keepout) / ($utilization - $tap_share)}]
set aspect $::env(PRD_ASPECT)
set core_width [expr {sqrt($core_area * $aspect)}]

# Keep a row of four macros with its channels and edge margins inside the core,
# widening up to an aspect of 1.5 and then lowering the utilization.
set row_width [expr {4 * $macro_width + 3 * 60.0 + 2 * 40.0}]
if {$core_width < $row_width} {
  set aspect [expr {min(1.5, $row_width * $row_width / $core_area)}]
  set core_width [expr {max($row_width, sqrt($core_area * $aspect))}]
}
set core_height [expr {$core_area / $core_width}]

# Snap the core to sites and rows, with 10 um to the die edge
set site_width 0.46
set row_height 2.72
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
set tap_area [expr {$tap_share * ($core_width * $core_height - $macro_keepout)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps about %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $tap_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
