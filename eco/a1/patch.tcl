source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc pass {rule text} {
  puts [format "PASS  %-16s %s" $rule $text]
}

proc fail {rule text} {
  incr ::failures
  puts [format "FAIL  %-16s %s" $rule $text]
}

proc stop {text} {
  puts [format "FAIL  %-16s %s" patch $text]
  exit 1
}

# The Verilog reader keeps the escapes of bracketed names
proc plain {name} {
  return [string map {\\ ""} $name]
}

# LOOKUP
array set net_by_name {}
foreach net [$block getNets] {
  set net_by_name([plain [$net getName]]) $net
}

proc net_named {name} {
  if {![info exists ::net_by_name($name)]} {
    stop "no net $name"
  }
  return $::net_by_name($name)
}

# A flop by its register's name, which synthesis follows with the cell kind
proc flop_named {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [plain [$inst getName]]
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] flops named $name"
  }
  return [lindex $found 0]
}

proc inst_by_name {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "[plain [$inst getName]]/$pin is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc base_of {inst} {
  regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} base
  return $base
}

# Port net that a clock net comes from, through buffers and inverters
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [plain [$net getName]]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|CLKBUF|INV|HB)} [base_of $inst]]} {
      return ""
    }
    set net [pin_net $inst A]
  }
}

# LOGIC BY SIGNATURE
# Every net gets a word of random patterns. Ports and the outputs of flops
# and macros take random words, and gates compute theirs from their Liberty
# functions. A net whose word equals that of an expression over ports and
# flops is a candidate for that signal, and the proof after the patch
# settles it.
set word_bits 256
set word_mask [expr {(1 << $word_bits) - 1}]
array set word {}

proc random_word {} {
  set value 0
  for {set i 0} {$i < $::word_bits} {incr i 16} {
    set value [expr {($value << 16) | int(rand() * 65536)}]
  }
  return $value
}

# A Tcl command for a Liberty function, or "" for none
array set gate_command {}
proc gate_command {master pin} {
  set key $master/$pin
  if {[info exists ::gate_command($key)]} {
    return $::gate_command($key)
  }
  set command ""
  set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$lib_pin ne ""} {
    set function [$lib_pin function]
    if {$function ne ""} {
      set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      set body [string map {! ~ * & + |} $function]
      regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
      regsub -all {\m1\M} $body {$::word_mask} body
      set command gate_[llength [array names ::gate_command]]
      proc $command $names "expr {($body) & \$::word_mask}"
    }
  }
  set ::gate_command($key) $command
  return $command
}

# Ports named in the dict given take its words in place of random ones
proc simulate_design {{port_words {}}} {
  array unset ::word
  set pending {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    if {[dict exists $port_words [plain [$bterm getName]]]} {
      set ::word([$net getName]) [dict get $port_words [plain [$bterm getName]]]
    } else {
      set ::word([$net getName]) [random_word]
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set sequential [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [base_of $inst]]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set command [expr {$sequential ? "" : [gate_command [$master getName] [[$iterm getMTerm] getName]]}]
      if {$command eq ""} {
        set ::word([[$iterm getNet] getName]) [random_word]
      } else {
        lappend pending [list $inst $iterm $command]
      }
    }
  }
  # Levels in turn until nothing more settles
  while {[llength $pending] > 0} {
    set waiting {}
    foreach entry $pending {
      lassign $entry inst out command
      set values {}
      set ready 1
      foreach arg [info args $command] {
        set net [pin_net $inst $arg]
        if {![info exists ::word([$net getName])]} {
          set ready 0
          break
        }
        lappend values $::word([$net getName])
      }
      if {$ready} {
        set ::word([[$out getNet] getName]) [$command {*}$values]
      } else {
        lappend waiting $entry
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      stop "[llength $waiting] gates never settle"
    }
    set pending $waiting
  }
}

proc word_of {net} {
  return $::word([$net getName])
}

proc invert {value} {
  return [expr {~$value & $::word_mask}]
}

# The net nearest a point whose word is the value given. A constant word
# tells nothing, so the patterns must move the signal both ways.
proc net_with_word {value point} {
  if {$value == 0 || $value == $::word_mask} {
    stop "the patterns hold a signal constant"
  }
  set best ""
  foreach name [array names ::word] {
    if {$::word($name) != $value} {
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set distance [nearest $point [net_points $net]]
    if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# PLACES AND DISTANCES
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of the pins of a net's cells and ports, spare cells left out
proc net_points {net {which all}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$which eq "driver" && ![$iterm isOutputSignal]} {
      continue
    }
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend points [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {$which eq "driver" && [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc manhattan {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# SPARE CELLS
# A spare is free while its inputs hang on its group's tie nets and its output
# on its own access stub, a net of that pin alone. A flop is free while its
# D is tied. A gate without the stub is never taken, because its first via
# would change M1.
proc tied {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [regexp {^spare_.+_low(_b)?$} [$net getName]]}]
}

proc access_stub {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0
    && [$net getWire] ne "NULL"}]
}

proc spare_free {inst} {
  if {[string match SDF* [base_of $inst]]} {
    return [tied [$inst findITerm D]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      return 0
    }
    if {[$iterm isOutputSignal] && ![access_stub $iterm]} {
      return 0
    }
  }
  return 1
}

# The output leaves its access stub, whose net goes
proc drop_stub {iterm} {
  set net [$iterm getNet]
  $net setDoNotTouch 0
  $iterm disconnect
  odb::dbNet_destroy $net
}

# Group of a spare cell: its name without the cell's own suffix
proc spare_group {inst} {
  regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {} group
  return $group
}

set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {_tie(_b)?$} [$inst getName]]} {
    lappend spare_cells $inst
  }
}
array set spare_taken {}

proc spare_counts {{free_only 0}} {
  set counts [dict create]
  foreach inst $::spare_cells {
    if {$free_only && ([info exists ::spare_taken([$inst getName])] || ![spare_free $inst])} {
      continue
    }
    dict incr counts [base_of $inst]
  }
  return $counts
}

# FACING PIN VIAS
# Where two inputs of a group sit side by side on one tie net, A0 can put
# their VIA12s on one M2 track with their ends 26 nm apart, closer than
# M2's 31 nm end-to-end spacing. Only one net may own such a pair, and
# neither via can go, so a spare is taken only where no facing pair of its
# inputs, or of one of its inputs and a neighbour's, would carry two nets.
# The flow now gives neighbouring inputs two tie nets, which A0's router
# keeps apart, and this rule then passes over no spare.
set facing_gap [expr {round(0.031 * $dbu)}]
foreach box [[[[ord::get_db] getTech] findVia VIA12] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M2"} {
    set via_m2_width [expr {[$box xMax] - [$box xMin]}]
  }
}
array set facing {}
set facing_pairs 0
foreach net [$block getNets] {
  if {![regexp {^spare_.+_low(_b)?$} [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set points [wire_via_points [$net getWire] VIA12]
  set on_track [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    foreach point [points_on_pin $iterm M1 $points] {
      lassign $point x y
      dict lappend on_track $y [list $x $key]
    }
  }
  dict for {y vias} $on_track {
    set vias [lsort -integer -index 0 $vias]
    for {set i 1} {$i < [llength $vias]} {incr i} {
      lassign [lindex $vias [expr {$i - 1}]] x1 key1
      lassign [lindex $vias $i] x2 key2
      if {$key1 ne $key2 && $x2 - $x1 - $via_m2_width < $facing_gap} {
        lappend facing($key1) $key2
        lappend facing($key2) $key1
        incr facing_pairs
      }
    }
  }
}
puts "a1 spares: $facing_pairs pairs of tie vias face each other on one M2 track"
array set untied {}

# A gate whose output stub's VIA12 and an input's tie VIA12 sit on one M2
# track with less than twice that spacing between their pads is cramped: no
# wire end fits between them, so once the two carry patch nets the router
# must reach each pad from outside the pair or from M3. Run tile-a1-6 left a short there between a spare
# inverter's input and output, and the corner spacing faults of tile-a1-5
# between tie nets and access stubs stood at such pairs. Cramped gates are
# passed over.
array set cramped {}
foreach inst $spare_cells {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set points [points_on_pin $iterm M1 [wire_via_points [$net getWire] VIA12]]
    if {[$iterm isOutputSignal]} {
      lappend outputs {*}$points
    } elseif {[$iterm isInputSignal]} {
      lappend inputs {*}$points
    }
  }
  foreach output $outputs {
    foreach input $inputs {
      if {[lindex $output 1] == [lindex $input 1]
          && abs([lindex $output 0] - [lindex $input 0]) - $via_m2_width < 2 * $facing_gap} {
        set cramped([$inst getName]) 1
      }
    }
  }
}
puts "a1 spares: [array size cramped] gates with an input's tie via facing the output's via on one M2 track"

# The pins of a spare that are to share one net, a list of pin lists, and
# the inputs left out of it stay on the tie. True when a facing pair
# would carry two nets.
proc faces_other_net {inst pattern} {
  set class [dict create]
  set index 0
  foreach pins $pattern {
    incr index
    foreach pin $pins {
      dict set class $pin $index
    }
  }
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set key "$name $pin"
    if {![info exists ::facing($key)]} {
      continue
    }
    set own [expr {[dict exists $class $pin] ? [dict get $class $pin] : 0}]
    foreach other $::facing($key) {
      lassign $other other_inst other_pin
      if {$other_inst eq $name} {
        set theirs [expr {[dict exists $class $other_pin] ? [dict get $class $other_pin] : 0}]
        if {$theirs != $own} {
          return 1
        }
      } elseif {$own != 0 || [info exists ::untied($other)]} {
        return 1
      }
    }
  }
  return 0
}

# Nearest free spare of a kind to a point. A flop must also hang on the clock named.
proc take_spare {base point {clock ""} {pattern {}}} {
  set best ""
  foreach inst $::spare_cells {
    if {[base_of $inst] ne $base || [info exists ::spare_taken([$inst getName])] || ![spare_free $inst]} {
      continue
    }
    if {$clock ne "" && [clock_source [pin_net $inst CLK]] ne $clock} {
      continue
    }
    if {[faces_other_net $inst $pattern]} {
      incr ::facing_skipped
      continue
    }
    if {[info exists ::cramped([$inst getName])]} {
      incr ::cramped_skipped
      continue
    }
    set distance [manhattan [centre $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "no free $base spare[expr {$clock eq "" ? "" : " on $clock"}]"
  }
  set ::spare_taken([$best getName]) 1
  foreach pins $pattern {
    foreach pin $pins {
      set key "[$best getName] $pin"
      set ::untied($key) 1
    }
  }
  $best setDoNotTouch 0
  return $best
}
set facing_skipped 0
set cramped_skipped 0

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc new_net {name} {
  if {[info exists ::net_by_name($name)]} {
    stop "net $name exists already"
  }
  set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
  set ::net_by_name($name) $net
  return $net
}

# PATCH GATES
# One spare gate of the patch: it sits nearest the logic that it joins,
# takes its input nets and drives a new net. Inputs left out of the list stay
# on the tie. Returns the new net.
set patch_roles {}
array set patch_inst {}
array set patch_inputs {}
array set patch_output {}

# A gate goes nearest the points given, or else the drivers of its inputs
proc inputs_point {inputs toward} {
  set points $toward
  if {[llength $points] == 0} {
    foreach {pin net} $inputs {
      lappend points {*}[net_points $net driver]
    }
  }
  if {[llength $points] == 0} {
    return $::patch_home
  }
  return [mean_point $points]
}

proc connect_inputs {role inputs} {
  set inst $::patch_inst($role)
  foreach {pin net} $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  lappend ::patch_inputs($role) {*}$inputs
}

# A gate whose inputs are joined later names in pattern the pins that are
# to share one net.
proc patch_gate {role base inputs output {toward {}} {pattern {}}} {
  if {[llength $pattern] == 0} {
    set shared [dict create]
    foreach {pin net} $inputs {
      dict lappend shared $net $pin
    }
    set pattern [dict values $shared]
  }
  set inst [take_spare $base [inputs_point $inputs $toward] "" $pattern]
  lappend ::patch_roles $role
  set ::patch_inst($role) $inst
  set ::patch_inputs($role) {}
  connect_inputs $role $inputs
  set net [new_net $output]
  drop_stub [$inst findITerm Y]
  [$inst findITerm Y] connect $net
  set ::patch_output($role) $net
  return $net
}

# A spare flop on a clock, taken before the logic of its D exists. Its QN
# keeps the net that the scan chain gave it.
proc patch_flop {role clock point} {
  set inst [take_spare SDFHx1 $point $clock {D}]
  lappend ::patch_roles $role
  set ::patch_inst($role) $inst
  set ::patch_inputs($role) {}
  set ::patch_output($role) [pin_net $inst QN]
  return $inst
}

# The tie nets are dont_touch, so each is freed for the change and held again
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$held} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  if {$held} {
    $old setDoNotTouch 1
  }
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    reconnect $iterm $net
  }
}

# SCAN
# A flop that becomes a synchronizer's first stage leaves its chain: the
# flop ahead of it drives the next scan input, and its own SI and SE go to
# its group's tie.
proc leave_chain {flop} {
  set tie [net_named [spare_group $flop]_low]
  set previous [pin_net $flop SI]
  set own [pin_net $flop QN]
  foreach iterm [loads $own] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      move_loads [list $iterm] $previous
    }
  }
  foreach bterm [$own getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  foreach pin {SI SE} {
    reconnect [$flop findITerm $pin] $tie
  }
}

# REPORT
# Each gate with its spare, its place and its reach: the Manhattan distance
# to the nearest existing pin of each input net, where the new branch can
# join the net, and to each load of its output that is not a spare
proc nearest {place points} {
  set best ""
  foreach point $points {
    set distance [manhattan $place $point]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc report_patch {level limit} {
  puts "a1 $level: $::facing_skipped nearer spares passed over, where two facing tie vias would carry two nets, and $::cramped_skipped cramped ones"
  puts "\nA1 patch of $level"
  puts [format "%-20s %-28s %-8s %16s %9s" role spare cell "at (um)" "reach um"]
  set gates 0
  set flops 0
  set reach 0.0
  foreach role $::patch_roles {
    set inst $::patch_inst($role)
    set place [centre $inst]
    set distances {}
    foreach {pin net} $::patch_inputs($role) {
      set distance [nearest $place [net_points $net]]
      if {$distance ne ""} {
        lappend distances $distance
      }
    }
    foreach iterm [loads $::patch_output($role)] {
      if {![string match spare_* [[$iterm getInst] getName]]} {
        lappend distances [manhattan $place [centre [$iterm getInst]]]
      }
    }
    set farthest [tcl::mathfunc::max 0.0 {*}$distances]
    set reach [expr {max($reach, $farthest)}]
    lassign $place x y
    puts [format "%-20s %-28s %-8s %7.1f %7.1f %9.1f" $role [$inst getName] [base_of $inst] \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $farthest]
    if {[string match SDF* [base_of $inst]]} {
      incr flops
    } else {
      incr gates
    }
  }

  set all [spare_counts]
  set left [spare_counts 1]
  puts "\nSpare cells of $level, by kind"
  puts [format "%-10s %6s %6s %6s" kind placed used left]
  dict for {base count} $all {
    set free [expr {[dict exists $left $base] ? [dict get $left $base] : 0}]
    puts [format "%-10s %6d %6d %6d" $base $count [expr {$count - $free}] $free]
  }

  # Groups that gave cells, with what they keep
  set groups {}
  foreach role $::patch_roles {
    lappend groups [spare_group $::patch_inst($role)]
  }
  puts "\nGroups drawn on"
  foreach group [lsort -unique $groups] {
    set placed [dict create]
    set used [dict create]
    foreach inst $::spare_cells {
      if {[spare_group $inst] ne $group} {
        continue
      }
      dict incr placed [base_of $inst]
      if {[info exists ::spare_taken([$inst getName])] || ![spare_free $inst]} {
        dict incr used [base_of $inst]
      }
    }
    set text {}
    dict for {base count} $placed {
      set taken [expr {[dict exists $used $base] ? [dict get $used $base] : 0}]
      if {$taken > 0} {
        lappend text "$base $taken of $count"
      }
    }
    lassign [centre [inst_by_name ${group}_tie]] x y
    puts [format "%-14s at %6.1f %6.1f um: %s" $group [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
      [join $text {, }]]
  }
  puts [format "a1 %s: %d gates and %d flops, farthest pin %.1f um" $level $gates $flops $reach]
  if {$gates > $limit} {
    fail spare_gates "$gates gates, above $limit"
  } else {
    pass spare_gates "$gates gates of at most $limit, and $flops flops"
  }
}
