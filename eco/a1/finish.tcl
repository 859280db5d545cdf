source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
source [file join [file dirname [info script]] wires.tcl]

set ::clock_tree_built 1
if {$::env(LEVEL) eq "wml_quad"} {
  read_kit_lefs $design_macro_lefs
  open_corners $::env(INPUT)
} else {
  open_stage $::env(INPUT) {slow fast}
}
set block [ord::get_db_block]

# NEW WIRES
# The changed nets come without wires, and the released neighbours with
# A0's. Each net of the scratch session's wires takes its wire from there,
# a net that the patch left with one pin too, as the stub of its kept pin
# vias.
set stream [open $::env(NETS)]
set changed [split [string trim [read $stream]] \n]
close $stream
set released {}
if {[file exists $::env(RELEASED)]} {
  set stream [open $::env(RELEASED)]
  set released [split [string trim [read $stream]] \n]
  close $stream
}
# A neighbour that the last round's check released was never routed again,
# and keeps A0's wire; sign-off's routing check judges its fault. A changed
# net missing from the wires has one pin and no pin via of A0, so it has
# no wire.
set routed [dict create]
set stream [open $::env(WIRES)]
while {[gets $stream line] >= 0} {
  dict set routed [lindex $line 0] 1
}
close $stream
set kept {}
set bare {}
foreach name [concat $changed $released] {
  if {![dict exists $routed $name]} {
    if {[lsearch -exact $released $name] >= 0} {
      lappend kept $name
    } else {
      lappend bare $name
    }
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set count [read_wires $::env(WIRES)]
puts "a1 finish: [llength $changed] changed nets and [llength $released] released neighbours, $count wires written"
foreach name $kept {
  puts "a1 finish: $name keeps its wire of A0, since no round routed it"
}
foreach name $bare {
  puts "a1 finish: $name has one pin and no pin via of A0, and no wire"
}

# KEPT PIN VIAS
# M1 stays as in A0, so each VIA12 that the routing session kept on a pin
# of a routed net must stand in that net's wire here
set kept_file [file join [file dirname $::env(WIRES)] kept_vias.txt]
if {![file exists $kept_file]} {
  error "a1 finish: no list of kept pin vias $kept_file"
}
set stream [open $kept_file]
set kept_lines [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] {}]
close $stream
set missing {}
set via_points [dict create]
foreach line $kept_lines {
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]
      || ![string is integer -strict [lindex $line 1]]} {
    error "a1 finish: unparsed line in $kept_file: $line"
  }
  lassign $line x y name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "a1 finish: no net $name for a kept pin via"
  }
  if {![dict exists $via_points $name]} {
    set wire [$net getWire]
    dict set via_points $name [expr {$wire eq "NULL" ? {} : [wire_via_points $wire VIA12]}]
  }
  if {[lsearch -exact [dict get $via_points $name] [list $x $y]] < 0} {
    lappend missing "$name at ($x, $y)"
  }
}
if {[llength $missing] > 0} {
  error "a1 finish: [llength $missing] of [llength $kept_lines] kept pin vias are missing: [join $missing {; }]"
}
puts "a1 finish: all [llength $kept_lines] kept pin vias of A0 stand in their nets' wires"

set unrouted {}
foreach name [concat $changed $released] {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "a1 finish: no wire on [join $unrouted { }]"
}

# CHECKS
check_placement -verbose
check_macros
check_supplies $design_power $design_ground

# HAND-OFF FILES
set stem [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $stem.def
write_verilog $stem.v
annotate_extracted $stem.spef {slow fast}

# SLACK OF THE PATCHED NETS
# Setup at the slow corner and hold at the fast one, on the flow's
# constraints and extraction. A tie net carries no path.
proc net_slack {net kind corner} {
  set paths [find_timing_paths -through $net -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set lines [list [format "%-44s %-9s %10s %10s" net kind "setup SS" "hold FF"]]
set worst_setup ""
set worst_hold ""
foreach name [concat $changed $released] {
  set kind [expr {[lsearch -exact $released $name] >= 0 ? "released" : "patched"}]
  set net [get_nets -quiet [string map {\\ ""} $name]]
  if {[llength $net] != 1} {
    error "a1 finish: the timer has no net $name"
  }
  set setup [net_slack $net max slow]
  set hold [net_slack $net min fast]
  if {$setup eq "" && $hold eq ""} {
    lappend lines [format "%-44s %-9s %10s %10s" [string map {\\ ""} $name] $kind - -]
    continue
  }
  set figures {}
  foreach value [list $setup $hold] {
    lappend figures [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  lappend lines [format "%-44s %-9s %10s %10s" [string map {\\ ""} $name] $kind {*}$figures]
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
}
set summary [format "a1 %s: worst slack through the patched nets, setup %.1f ps at SS, hold %.1f ps at FF" \
  $::env(LEVEL) $worst_setup $worst_hold]
lappend lines "" $summary \
  [format "a1 %s: whole design, setup %.1f ps, hold %.1f ps" $::env(LEVEL) \
    [sta::worst_slack -max] [sta::worst_slack -min]]
set stream [open $::env(SLACK_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

report_checks -through [get_nets [string map {\\ ""} $changed]] -path_delay max -corner slow \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > [file join [file dirname $::env(SLACK_REPORT)] patched_setup.rpt]
report_checks -through [get_nets [string map {\\ ""} $changed]] -path_delay min -corner fast \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > [file join [file dirname $::env(SLACK_REPORT)] patched_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join [file dirname $::env(SLACK_REPORT)] electrical.rpt]
