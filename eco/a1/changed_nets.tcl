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
foreach name [dict keys $a0_keys] {
  if {![dict exists $patched_keys $name]} {
    puts "a1 nets: $name of A0 is gone"
    exit 1
  }
}
if {[llength $changed] == 0} {
  puts "a1 nets: the patch changed no net"
  exit 1
}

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
foreach net $touched_nets {
  if {$net ne "NULL"} {
    $net setDoNotTouch [[$patched_block findNet [$net getName]] isDoNotTouch]
  }
}
foreach inst $touched_insts {
  $inst setDoNotTouch [[$patched_block findInst [$inst getName]] isDoNotTouch]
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

# The scratch DEF keeps A0's wires on the changed nets, since the routing
# session reuses their pin vias. In the database they go, since they
# still reach pins that the nets lost.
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
puts "a1 nets: [llength $changed] changed, $new of them new"

write_db $::env(OUTPUT)
