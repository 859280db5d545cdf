source [file join [file dirname [info script]] wires.tcl]

read_db $::env(A0_DB)
set block [ord::get_db_block]

# The patch session extracts A0 to time the patch, and extraction drops
# the router's patches from every wire, so its database is read here for
# its connections alone. They are copied onto A0's own database.
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(PATCHED_DB)
set patched_block [[$patched_db getChip] getBlock]

# PINS OF EVERY NET
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_keys {block} {
  set keys [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set keys [$net getName] [net_key $net]
    }
  }
  return $keys
}

# CHANGED NETS
# A net is changed when it is new or when any of its pins came or went
set a0_keys [signal_keys $block]
set patched_keys [signal_keys $patched_block]
set changed {}
set new 0
dict for {name key} $patched_keys {
  if {![dict exists $a0_keys $name]} {
    incr new
  } elseif {[dict get $a0_keys $name] eq $key} {
    continue
  }
  lappend changed $name
}
# Only the access stub of a spare output may go, once the patch drives a
# net of its own from that output
set gone {}
foreach name [dict keys $a0_keys] {
  if {[dict exists $patched_keys $name]} {
    continue
  }
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [$net getBTermCount] > 0 || ![[lindex $iterms 0] isOutputSignal]
      || ![string match spare_* [[[lindex $iterms 0] getInst] getName]]} {
    puts "a1 nets: $name of A0 is gone"
    exit 1
  }
  lappend gone $name
}
if {[llength $changed] == 0} {
  puts "a1 nets: the patch changed no net"
  exit 1
}

# PIN VIAS OF A0
# Each pin of a changed net, with the VIA12s that A0's wiring put on it
set via_points [dict create]
proc a0_vias {net} {
  set name [$net getName]
  if {![dict exists $::via_points $name]} {
    set wire [$net getWire]
    dict set ::via_points $name [expr {$wire eq "NULL" ? {} : [wire_via_points $wire VIA12]}]
  }
  return [dict get $::via_points $name]
}

set pin_vias {}
set kept 0
foreach name $changed {
  foreach patched_iterm [[$patched_block findNet $name] getITerms] {
    set inst [$block findInst [[$patched_iterm getInst] getName]]
    set iterm [$inst findITerm [[$patched_iterm getMTerm] getName]]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    foreach point [points_on_pin $iterm M1 [a0_vias [$iterm getNet]]] {
      lappend pin_vias [list [$inst getName] [[$iterm getMTerm] getName] {*}$point]
      incr kept
    }
  }
}
set stream [open [file join [file dirname $::env(NETS)] pin_vias.txt] w]
puts $stream [join $pin_vias \n]
close $stream

# CONNECTIONS
# Every pin of a changed net joins it as in the patched database. Held
# nets and cells are freed for the move, and each takes the patched
# database's dont_touch afterwards.
proc connect_term {term net} {
  set old [$term getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

set touched_nets {}
set touched_insts {}
foreach name $changed {
  set patched_net [$patched_block findNet $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  foreach patched_iterm [$patched_net getITerms] {
    set inst [$block findInst [[$patched_iterm getInst] getName]]
    set iterm [$inst findITerm [[$patched_iterm getMTerm] getName]]
    if {[$iterm getNet] ne $net} {
      lappend touched_nets [$iterm getNet]
      $inst setDoNotTouch 0
      connect_term $iterm $net
      lappend touched_insts $inst
    }
  }
  foreach patched_bterm [$patched_net getBTerms] {
    set bterm [$block findBTerm [$patched_bterm getName]]
    if {[$bterm getNet] ne $net} {
      lappend touched_nets [$bterm getNet]
      connect_term $bterm $net
    }
  }
  lappend touched_nets $net
}
# An access stub that the patch took is gone from the patched database and
# goes below
foreach net $touched_nets {
  if {$net ne "NULL" && [$patched_block findNet [$net getName]] ne "NULL"} {
    $net setDoNotTouch [[$patched_block findNet [$net getName]] isDoNotTouch]
  }
}
foreach inst $touched_insts {
  $inst setDoNotTouch [[$patched_block findInst [$inst getName]] isDoNotTouch]
}

foreach name $gone {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}

# The copy must give every net exactly the pins of the patched database
set differ 0
dict for {name key} [signal_keys $block] {
  if {![dict exists $patched_keys $name] || [dict get $patched_keys $name] ne $key} {
    puts "a1 nets: $name differs from the patched database"
    incr differ
  }
}
if {$differ > 0} {
  exit 1
}

# The scratch DEF keeps A0's wires, from which the routing session takes
# the pin vias of any neighbour that it releases. In the database the
# changed nets' wires go, since they still reach pins that the nets lost.
write_def [file rootname $::env(OUTPUT)].def
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set stream [open $::env(NETS) w]
puts $stream [join $changed \n]
close $stream
puts "a1 nets: [llength $changed] changed, $new of them new, [llength $gone] access stubs gone,\
  $kept pin vias of A0 kept"

write_db $::env(OUTPUT)
