# Pangani-PRD clock gate placement ahead of the tree

source $::env(PRD_FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int($::env(PRD_MACRO_HALO) * $dbu)}]
set row_height [expr {int(2.72 * $dbu)}]
set core_box [$block getCoreArea]
set far_count 0

# Flip-flop and macro clock pins below a clock net, through any clock gates
proc prd_clock_leaves {net kind} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend points {*}[prd_clock_leaves $out $kind]
      }
    } elseif {[$master isBlock] ? $kind eq "macro" : $kind eq "flop"} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  return $points
}

proc prd_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc prd_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Collect every clock gate of clk_core by the kind of load it drives
set unit_gates {}
set port_gates {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set macro_pins {}
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins] == 1} {
    lappend port_gates [list $inst [lindex $macro_pins 0]]
  } elseif {[$input getName] eq "clk_core"} {
    lappend unit_gates $inst
  }
}
if {[llength $unit_gates] == 0 || [llength $port_gates] == 0} {
  error "cts: found [llength $unit_gates] unit gates and [llength $port_gates] SRAM port gates"
}

# Split each gate with more than 48 registers, or with registers spread over
# more than 400 um (width plus height of their box), into copies, one for each
# group of registers by place, halving the larger side of a group's box until
# it fits or holds at most four registers, which the tree builder leaves
# unbuffered. A gate over 292 registers took 2 ns at ss to reach them, against
# under 1 ns for small gates, and that spread was the clock skew.
proc prd_split_group {points limit extent} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $points] <= 4 || ([llength $points] <= $limit && $width + $height <= $extent * $dbu)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [prd_split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
    [prd_split_group [lrange $sorted $half end] $limit $extent]]
}

set copies 0
foreach inst $unit_gates {
  set gated [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set groups [prd_split_group $points 48 400]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy[incr copies]]
    set net [odb::dbNet_create $block [$copy getName]_gclk]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend unit_gates $copy
  }
}
puts "cts: $copies gate copies for groups of at most 48 registers within 400 um"

# Stand each gate on clk_core at the median of the registers below it, so that
# its branch starts where its registers are
foreach inst $unit_gates {
  set leaves [prd_clock_leaves [[$inst findITerm GCLK] getNet] flop]
  if {[llength $leaves] == 0} {
    set leaves [prd_clock_leaves [[$inst findITerm GCLK] getNet] macro]
  }
  set x [prd_median [lmap point $leaves {lindex $point 0}]]
  set y [prd_median [lmap point $leaves {lindex $point 1}]]
  prd_place $inst $x $y
  puts [format "cts: gate %-40s at %7.1f %7.1f for %d clock pins" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $leaves]]
}

# Stand each SRAM port gate on the logic band in front of its macro. A clock pin
# on the far face gets a buffer beside it, fed round the macro's near edge, so
# that the unit's tree stays inside the band.
source $::env(PRD_FLOW_DIR)/clock_procs.tcl
set band_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
foreach pair $port_gates {
  lassign $pair inst pin
  set macro [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set band_side [expr {[$macro yMax] < $band_y ? "top" : "bottom"}]
  set pin_side [expr {$y > ([$macro yMin] + [$macro yMax]) / 2 ? "top" : "bottom"}]
  set front [expr {$band_side eq "top" ? [$macro yMax] + $halo + $row_height : [$macro yMin] - $halo - $row_height}]
  if {$pin_side ne $band_side} {
    set far_y [expr {$pin_side eq "top" ? [$macro yMax] + $halo + $row_height : [$macro yMin] - $halo - $row_height}]
    set far_x [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - $halo - 2 * $row_height : [$macro xMax] + $halo + 2 * $row_height}]
    set buffer [prd_buffer_loads sky130_fd_sc_hd__clkbuf_16 [list $pin] [expr {double($x) / $dbu}] \
      [expr {double($far_y) / $dbu}] prd_macro_clock_[incr far_count]]
    set x $far_x
    puts "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] on the far face, driven by [$buffer getName]"
  }
  prd_place $inst $x $front
  puts [format "cts: gate %-40s at %7.1f %7.1f for %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($front) / $dbu}] [[$pin getMTerm] getName]]
}

# Drive each clock's tree from a strong buffer just inside the core at its pin.
# Without it the clk_core port drove 0.3 pF of trunk wire with 0.79 ns of slew
# at ss, and the clk_stream port its tree root with 0.51 ns.
set inset [expr {2 * $row_height}]
foreach clock {clk_core clk_stream clk_reg} {
  set port_net [$block findNet $clock]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
  set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] prd_${clock}_root]
  set trunk [odb::dbNet_create $block prd_${clock}_trunk]
  $trunk setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $trunk
  prd_place $root $root_x $root_y
  puts [format "cts: %s root buffer at %.1f %.1f" $clock [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
}

# Hang the registers that clk_core clocks without a gate on delay cells, one for
# each group of up to 16 within 300 um, so that their branches match the gated
# ones. Without them these 89 registers were clocked 0.6 to 1.1 ns before the
# gated median at ss. The 14 ungated clk_reg registers came 0.86 ns before its
# gated ones, so they get the slower cell, which the tree stage sizes after the
# tree is built.
foreach {clock cell prefix} {
  clk_core sky130_fd_sc_hd__clkdlybuf4s18_2 prd_ungated_clock
  clk_reg sky130_fd_sc_hd__clkdlybuf4s50_2 prd_reg_ungated_clock
} {
  set trunk [$block findNet prd_${clock}_trunk]
  set points {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal] || ![string match sky130_fd_sc_hd__*df* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set count 0
  foreach group [prd_split_group $points 16 300] {
    set x [prd_median [lmap point $group {lindex $point 1}]]
    set y [prd_median [lmap point $group {lindex $point 2}]]
    prd_buffer_loads $cell [lmap point $group {lindex $point 0}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] ${prefix}_[incr count]
    puts [format "cts: %d ungated registers on %s_%d at %.1f %.1f" [llength $group] $prefix $count \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Size up each gate that drives a tree. The weakest gate took 0.74 ns at ss to
# drive the transform unit's tree.
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set sized 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 9} {
    $inst swapMaster $strong
    incr sized
  }
}
puts "cts: $sized clock gates sized to sdlclkp_4"

detailed_placement
