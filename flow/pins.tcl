# Pangani-PRD pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Hold the pins of a released layout: place every signal pin at the position,
# layer and size that the file gives (flow/pin_positions.py writes it from the
# release's pin map) and fix it, so that place_pins leaves it there. A port that
# the file lacks, or a name that the block lacks, stops the stage.
if {[info exists ::env(PRD_PIN_POSITIONS)] && $::env(PRD_PIN_POSITIONS) ne ""} {
  set file $::env(PRD_PIN_POSITIONS)
  set stream [open $file]
  set listed {}
  set die_w [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set die_h [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      error "pins: $file: cannot read line '$line'"
    }
    lassign $fields port direction edge layer position width height
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: $file names $port, which the block has no port of"
    }
    switch $edge {
      west  { set location [list [expr {$width / 2.0}] $position] }
      east  { set location [list [expr {$die_w - $width / 2.0}] $position] }
      south { set location [list $position [expr {$height / 2.0}]] }
      north { set location [list $position [expr {$die_h - $height / 2.0}]] }
      default { error "pins: $file: unknown edge $edge for $port" }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size [list $width $height] \
      -force_to_die_boundary
    lappend listed $port
  }
  close $stream
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: $file has no position for [llength $missing] ports: [lrange $missing 0 9]"
  }
  puts "pins: [llength $listed] pins placed and fixed at the positions of $file"
  return
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Find the logic band between the macro rows and the gap between RT1 and PDP0
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[string first {root_store.banks[1].} $name] == 0} {
    set gap_left [$box xMax]
  }
  if {[string first accumulator.pdp0. $name] == 0} {
    set gap_right [$box xMin]
  }
}
set band [format "%.2f-%.2f" [expr {double($band_bottom) / $dbu + 20}] [expr {double($band_top) / $dbu - 20}]]
set gap [format "%.2f-%.2f" [expr {double($gap_left) / $dbu + 12}] [expr {double($gap_right) / $dbu - 12}]]

# Collect port names by pattern
proc prd_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Put clk_core in the middle of the gap between RT1 and PDP0
set clock_x [expr {($gap_left + $gap_right) / 2.0 / $dbu}]
place_pin -pin_name clk_core -layer met2 -location [list $clock_x [expr {double([$die yMin]) / $dbu}]] \
  -pin_size {0.28 2.0} -force_to_die_boundary
puts "pins: clk_core at x = [format %.2f $clock_x] on the south edge"

# Stream on the west edge, report and register ports on the east edge, both within
# the logic band; the core reset and test ports on the south edge beside clk_core
set west [prd_ports $block $::env(PRD_PINS_WEST)]
set east [prd_ports $block $::env(PRD_PINS_EAST)]
set south [lsearch -all -inline -not -exact [prd_ports $block $::env(PRD_PINS_SOUTH)] clk_core]
set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band
set_io_pin_constraint -pin_names $south -region bottom:$gap
puts "pins: [llength $west] west, [llength $east] east in $band um, [llength $south] south in $gap um"
