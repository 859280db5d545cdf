source flow/common/setup.tcl
source flow/$::env(LEVEL)/setup.tcl
source [file join [file dirname [info script]] wires.tcl]

# ROUTED NETS IN PLACE
# The scratch session saw the held wires only as obstructions, and as
# special wiring it had missed corner spacing to them. The routed wires
# are therefore written into the patched database, and the router's own
# checker reads them there among ordinary nets.
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines {}]
}
set routed [concat [read_lines $::env(NETS)] [read_lines $::env(RELEASED)]]
read_wires $::env(WIRES)

# The checker reads a net's wires only where a guide covers them
set_routing_layers -signal $design_signal_layers
global_route

# Only the area of the routed wires, with a margin, is checked
set xs {}
set ys {}
set stream [open $::env(WIRES)]
while {[gets $stream line] >= 0} {
  foreach operation [lindex $line 1] {
    if {[lindex $operation 0] eq "point"} {
      lappend xs [lindex $operation 1]
      lappend ys [lindex $operation 2]
    }
  }
}
close $stream
set margin [expr {2 * $dbu}]
set x1 [tcl::mathfunc::min {*}$xs]
set y1 [tcl::mathfunc::min {*}$ys]
set x2 [tcl::mathfunc::max {*}$xs]
set y2 [tcl::mathfunc::max {*}$ys]
set report [file join $::env(OUT) check_drc.rpt]
drt::check_drc -output_file $report \
  -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# FAULTS OF THE ROUTED NETS
# Faults among held wires alone were in A0 already. The held signal net in
# a fault with a routed net is released, and the next round routes the two
# together. A clock net or a spare's access stub stays held, and the
# fault's marker, grown by 20 nm, becomes a keep-out box on its layer for
# the routed nets.
set routed_set [dict create]
foreach name $routed {
  dict set routed_set [string map {\\ ""} $name] 1
}
set stream [open $report]
set text [read $stream]
close $stream
# The kept pin vias that the route session wrote, and the M2 of a VIA12
set kept_vias [read_lines [file join $::env(OUT) kept_vias.txt]]
set tech [[ord::get_db] getTech]
foreach box [[$tech findVia VIA12] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M2"} {
    set via_m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set faults 0
set pin_via_faults 0
set releases {}
set keepouts {}
set grow 20
foreach {match type sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
  set mine 0
  set held {}
  foreach name $names {
    if {[dict exists $routed_set [string map {\\ ""} $name]]} {
      incr mine
    } else {
      lappend held $name
    }
  }
  if {$mine == 0} {
    continue
  }
  set box [lmap value [list $bx1 $by1 $bx2 $by2] {expr {round($value * $dbu)}}]
  if {[llength $held] == 0 && [faces_pin_vias $layer $box $kept_vias $via_m2]} {
    puts "a1 check: $type on $layer between the A0 pin vias of [string map {\\ ""} [join $names { and }]], which no round can clear"
    incr pin_via_faults
    continue
  }
  incr faults
  puts "a1 check: $type on $layer between [string map {\\ ""} [join $names { and }]]"
  set keep_out [expr {[llength $held] == 0}]
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend releases $name
    } else {
      # A clock or supply net, or a spare output's access stub, which has
      # one pin, so that no round routes it again and its A0 wire stays
      # (run tile-a1-7: five corner spacing faults between tie nets and
      # stubs after five rounds)
      set keep_out 1
    }
  }
  if {$keep_out} {
    lappend keepouts [list $layer \
      [expr {round($bx1 * $dbu) - $grow}] [expr {round($by1 * $dbu) - $grow}] \
      [expr {round($bx2 * $dbu) + $grow}] [expr {round($by2 * $dbu) + $grow}]]
  }
}

set releases [lsort -unique $releases]
foreach {list file} [list $releases $::env(RELEASED) $keepouts [file join $::env(OUT) keepout.txt]] {
  if {[llength $list] > 0} {
    set stream [open $file a]
    puts $stream [join $list \n]
    close $stream
  }
}
puts "a1 check: $faults faults on the routed nets, [llength $releases] neighbours released,\
  [llength $keepouts] keep-out boxes for the next round, $pin_via_faults faults between kept pin vias"
if {$faults > 0} {
  exit 1
}
