# Pangani-PRD scan chains

source $::env(PRD_FLOW_DIR)/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains per clock domain: six on clk_core, one on clk_stream, one on clk_reg
set chains {clk_core {0 1 2 3 4 5} clk_stream {6} clk_reg {7}}

# Group the scan flip-flops by clock port
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set root [lindex [prd_clock_root [$inst findITerm CLK]] 0]
  if {![dict exists $chains $root]} {
    prd_fail "scan flip-flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict set domains $inst $root
  lappend flops $inst
}

# Keep a flip-flop that feeds only the next flip-flop of its domain, such as a
# synchronizer's first stage, right ahead of that flip-flop in the chain, so that
# no chain ends on it and its output reaches nothing else.
set next {}
set taken {}
foreach inst $flops {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set target [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domains $target]} continue
  if {$target eq $inst || [dict get $domains $target] ne [dict get $domains $inst]} continue
  if {[dict exists $taken $target]} continue
  dict set next $inst $target
  dict set taken $target 1
}

puts "scan: [dict size $next] flip-flops kept right ahead of the one flip-flop they feed"

# Build segments from the heads of those links, breaking any loop
set segments {}
set used {}
foreach inst [concat [lmap inst $flops {expr {[dict exists $taken $inst] ? [continue] : $inst}}] $flops] {
  if {[dict exists $used $inst]} continue
  set segment {}
  while {$inst ne "" && ![dict exists $used $inst]} {
    lappend segment $inst
    dict set used $inst 1
    set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
  }
  lappend segments $segment
}

# Order segments in a serpentine over 40 um bands, so that each chain stays local
set band [expr {40 * $dbu}]
set ordered {}
foreach segment $segments {
  lassign [[lindex $segment 0] getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend ordered [dict get $domains [lindex $segment 0]] [list $row $key $segment]
}

# Stitch each domain's segments into its chains of about equal length
set report [open $::env(REPORTS_DIR)/prd_scan_chains.txt w]
dict for {root numbers} $chains {
  set items [expr {[dict exists $ordered $root] ? [dict get $ordered $root] : {}}]
  set list [lsort -integer -index 0 [lsort -integer -index 1 $items]]
  set total 0
  foreach item $list {
    incr total [llength [lindex $item 2]]
  }
  set per_chain [expr {int(ceil(double($total) / [llength $numbers]))}]
  set index 0
  foreach number $numbers {
    set members {}
    while {$index < [llength $list] && ([llength $members] < $per_chain || $number == [lindex $numbers end])} {
      lappend members {*}[lindex $list $index 2]
      incr index
    }
    if {![llength $members]} {
      prd_fail "chain $number on $root is empty"
    }

    # Connect scan_in, each flip-flop's SCD to the previous Q, and the last Q to scan_out
    set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
    foreach inst $members {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$number\]"]
    set tie_net [$port getNet]
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
        set loads 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            incr loads
          }
        }
        if {!$loads} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $port connect $previous
    odb::dbNet_destroy $tie_net
    puts "scan: chain $number on $root has [llength $members] flip-flops"
    puts $report "chain $number $root [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

# Check that no scan flip-flop still loops back onto itself
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    prd_fail "scan flip-flop [$inst getName] is on no chain"
  }
}
prd_check_constrained
