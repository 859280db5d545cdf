source flow/common/setup.tcl
source flow/wml_quad/setup.tcl

read_kit_lefs $design_macro_lefs
open_stage $::env(INPUT) slow
estimate_parasitics -placement

# BEAT DATA TO THE EAST STAGING GROUP
# Each bit of beat data leaves an inverter after its register at the west
# end and reaches its file in the east group about 165 um away. Timing-driven
# placement put one buffer halfway, so the inverter drove 77 um and the
# buffer's input, which routed came out at 0.376 ns against 0.32 ns (run
# quad-route-6). Those buffers go, and a write-data pin farther than 100 um
# from the driver behind them takes a chain of repeaters at even steps of at
# most 70 um, placed from the pin back to the driver. An INVx2 that drove
# the first step still reached 0.379 ns routed (run quad-route-7a), and a
# repeater beside it put 256 more cells under the west crossing, where
# global routing then overflowed (run quad-route-7b), so a driver weaker
# than x4 is sized up to x4 instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell [kit_cell BUFx4]
set repeater_step_um 70.0
set repeater_reach_um 100.0
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc staging_data_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::staging_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Single-load buffers between each pin and its logic driver
set placed_buffers {}
foreach iterm [staging_data_pins] {
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
         && [llength [[$driver getNet] getITerms]] == 2} {
    set buffer [$driver getInst]
    lappend placed_buffers [$buffer getName]
    set driver [net_driver [[$buffer findITerm A] getNet]]
  }
}
set placed_buffers [lsort -unique $placed_buffers]
if {[llength $placed_buffers] > 0} {
  remove_buffers {*}$placed_buffers
}

set far_pins {}
set far_drivers {}
foreach iterm [staging_data_pins] {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    continue
  }
  lassign [pin_point $driver] x0 y0
  lassign [pin_point $iterm] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > $repeater_reach_um} {
    lappend far_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x0 $y0 $x1 $y1 $distance]
    lappend far_drivers [$driver getInst]
  }
}
set repeaters 0
foreach entry $far_pins {
  lassign $entry name x0 y0 x1 y1 distance
  set steps [expr {int(ceil($distance / $repeater_step_um))}]
  set load [get_pins $name]
  for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    insert_buffer -buffer_cell $repeater_cell -load_pins [list $load] -location [list $x $y] \
      -buffer_name beat_repeater_$repeaters -net_name beat_repeater_net_$repeaters
    set repeater [[net_driver [[sta::sta_to_db_pin $load] getNet]] getInst]
    set load [get_pins "[$repeater getName]/A"]
    incr repeaters
  }
}
set resized 0
foreach inst [lsort -unique $far_drivers] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|BUF)x(\d+)_ASAP7_75t_(\w+)$} $master -> kind drive flavour] && $drive < 4} {
    replace_cell [$inst getName] ${kind}x4_ASAP7_75t_$flavour
    incr resized
  }
}
puts "resize: $resized chain drivers sized up to x4"
puts "resize: [llength $placed_buffers] placement buffers removed, $repeaters repeaters on\
  [llength $far_pins] staging write-data pins over $repeater_reach_um um from their drivers"
if {[llength $far_pins] == 0 || $repeaters == 0} {
  error "resize: no staging write-data pin was found far from its driver"
}
estimate_parasitics -placement

# REPAIR
# The read data back to the injector also runs about 200 um, so long wires
# get buffers before any resizing.
repair_design -max_wire_length 100
repair_timing -setup -setup_margin 20
connect_supplies $design_power $design_ground

save_stage $::env(OUTPUT)
