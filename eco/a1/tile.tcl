source flow/common/kit.tcl
source flow/wml_tile/setup.tcl
suppress_message STA 1212

set out $::env(OUT)
file mkdir $out

# LIBRARIES AND DATABASE
define_corners slow
foreach lib [concat [kit_liberty slow] $design_macro_libs] {
  read_liberty -corner slow $lib
}
read_db $::env(DB)
source [file join [file dirname [info script]] patch.tcl]

# TAPS
# Input i's head is the front entry of its buffer, and flit bit 12 is its
# multicast bit. The arbiter's request loads move to the masked nets, while
# the OR of advance stays on candidate, since the mask never empties a set
# of candidates.
set flit_bits 257
set mcast_bit 12
set ports 5

set advance_cells {}
if {[info exists net_by_name(u_router.u_allocator.u_arbiter.advance)]} {
  set pending [list $net_by_name(u_router.u_allocator.u_arbiter.advance)]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[string match u_router.u_allocator.candidate* [plain [$net getName]]]} {
      continue
    }
    set source [driver $net]
    if {$source eq ""} {
      continue
    }
    lappend advance_cells [$source getInst]
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}

set home_points {}
for {set i 0} {$i < $ports} {incr i} {
  set candidate($i) [net_named "u_router.u_allocator.candidate\[$i\]"]
  set reserve_clear($i) [net_named "u_router.u_allocator.reserve_clear\[$i\]"]
  set mcast_flop($i) [flop_named "u_router.front_flit\[[expr {$i * $flit_bits + $mcast_bit}]\]"]
  set mcast_n($i) [pin_net $mcast_flop($i) QN]
  set request_loads($i) {}
  foreach iterm [loads $candidate($i)] {
    if {[lsearch -exact $advance_cells [$iterm getInst]] < 0} {
      lappend request_loads($i) $iterm
    }
  }
  set reserve_loads($i) [loads $reserve_clear($i)]
  if {[llength $reserve_loads($i)] == 0} {
    stop "reserve_clear\[$i\] has no load"
  }
  lappend home_points {*}[net_points $candidate($i)]
}
set patch_home [mean_point $home_points]
puts [format "a1 tile: advance OR of %d cells stays on candidate" [llength $advance_cells]]

# TIMING
# The flow's constraints and parasitics, read as the reserve check reads
# them. Endpoints reached through the candidate and reservation nets are
# grouped by the register that they load. The patch is timed on placement
# estimates before and after it. On a routed database its cost is then taken
# off the extracted A0 slack of each group, since the new wires have no
# extraction.
source flow/common/rc.tcl
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
set clock_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  [[$iterm getInst] getMaster] getName
}]
set ::clock_tree_built [expr {[llength $clock_loads] > 0
  && [llength [lsearch -all -regexp -not $clock_loads {^(BUF|CLKBUF|INV|HB)}]] == 0}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join $out a0.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/wml_tile.flow.sdc"}]
puts [format "a1 tile: clock tree %s, %s" [expr {$::clock_tree_built ? "built" : "ideal"}] \
  [expr {$routed ? "routed" : "placed"}]]

set endpoint_groups {
  {output data registers} {^(link_.*_out_flit|mesh_out_flit)}
  {output valid registers} {^(link_.*_out_valid|u_weight_buffer\.flit_valid)}
  {input ready registers} {^(link_.*_in_ready|inject_ready)}
  {input buffer state} {^u_router\.g_input.*_valid}
  {front entry clock-gate enables} {_gate\.u_icg}
  {locks} {^u_router\.held}
  {reservation} {^u_router\.u_allocator\.holder}
  {round-robin pointer} {^u_router\.u_allocator\.u_arbiter\.last}
}

# Worst slack and count of endpoints in each group
proc group_slacks {} {
  set ends [find_timing_paths -through [get_nets $::respin_patch_nets] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set slacks [dict create]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set group other
    foreach {label pattern} $::endpoint_groups {
      if {[regexp $pattern $name]} {
        set group $label
        break
      }
    }
    set slack [sta::time_sta_ui [$end slack]]
    set count 1
    if {[dict exists $slacks $group]} {
      lassign [dict get $slacks $group] worst count
      set slack [expr {min($slack, $worst)}]
      incr count
    }
    dict set slacks $group [list $slack $count]
  }
  return $slacks
}

if {$routed} {
  read_spef $spef
  set a0_extracted [group_slacks]
}
estimate_parasitics -placement
set a0_slacks [group_slacks]
set a0_design [sta::worst_slack -max]

# RESERVATION PASS
# A unicast head passes the reservation: reserve_pass = reserve_clear or not
# multicast. reserve_clear is a NAND2 of the holder's inverted output and
# the reservation term (reserve_clear = holder or no reserved output
# needed), so the NAND2's holder input moves to the AND of that input with
# the multicast bit, and the same NAND2 then gives reserve_pass. The late
# reservation term keeps its one gate, and the AND sits on the holder's
# side, which arrives about 100 ps earlier. Where A0 inverts the multicast
# bit, the request mask below reads that inverter's output, and the AND is
# a NOR2 of the holder bit (a spare inverter of the NAND2's input) and the
# flop's output, one gate after the flop, an x1 that A0 already loads.
# Where A0 has no such inverter, a spare one serves the mask and the AND,
# an AO22 with both inputs of each pair tied together. An AO22 on the
# NAND2's output put 50 ps on the path into the input buffers' clock-gate
# enables (runs tile-a1-4 and tile-a1-5). The NAND2's output net keeps the
# A0 name reserve_clear and carries the A1 RTL's reserve_pass; its loads
# are A0's.

# Net that a net carries through buffers
proc buffered_from {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "" || ![regexp {^(BUF|HB)} [base_of [$source getInst]]]} {
      return $net
    }
    set net [pin_net [$source getInst] A]
  }
}

for {set i 0} {$i < $ports} {incr i} {
  set source [driver $reserve_clear($i)]
  if {$source eq "" || ![regexp {^NAND2x} [base_of [$source getInst]]]} {
    stop "reserve_clear\[$i\] is not driven by a NAND2"
  }
  set reserve_nand($i) [$source getInst]
  set holder_n [pin_net [flop_named "u_router.u_allocator.holder\[$i\]"] QN]
  set holder_pins {}
  foreach pin {A B} {
    if {[buffered_from [pin_net $reserve_nand($i) $pin]] eq $holder_n} {
      lappend holder_pins $pin
    }
  }
  if {[llength $holder_pins] != 1} {
    stop "reserve_clear\[$i\]'s NAND2 has [llength $holder_pins] inputs on holder\[$i\]"
  }
  set reserve_pin($i) [lindex $holder_pins 0]
  set holder_net [pin_net $reserve_nand($i) $reserve_pin($i)]
  set multicast($i) ""
  foreach iterm [loads $mcast_n($i)] {
    set inst [$iterm getInst]
    if {[regexp {^INVx} [base_of $inst]] && ![string match spare_* [$inst getName]]} {
      set multicast($i) [pin_net $inst Y]
      break
    }
  }
  if {$multicast($i) eq ""} {
    set multicast($i) [patch_gate multicast_$i INVx1 [list A $mcast_n($i)] a1_multicast_$i \
      [list [centre $reserve_nand($i)]]]
    set reserve_gate($i) [patch_gate reserve_gate_$i AO22x1 \
      [list A1 $holder_net A2 $multicast($i) B1 $holder_net B2 $multicast($i)] a1_reserve_gate_$i \
      [list [centre $reserve_nand($i)]]]
  } else {
    set holder($i) [patch_gate holder_$i INVx1 [list A $holder_net] a1_holder_$i \
      [list [centre $reserve_nand($i)]]]
    set reserve_gate($i) [patch_gate reserve_gate_$i NOR2x1 [list A $holder($i) B $mcast_n($i)] \
      a1_reserve_gate_$i [list [centre $reserve_nand($i)]]]
  }
  move_loads [list [$reserve_nand($i) findITerm $reserve_pin($i)]] $reserve_gate($i)
}

# MASKS
# request = candidate and not (multicast head and a unicast candidate
# elsewhere). Input i looks for a unicast candidate among the other four
# only, since its own head is no unicast when its mask applies. Each set of
# four is two of five common pairs, and a pair is low while either of its
# heads is a unicast candidate. The NAND2 of input i's two pairs is high
# while a unicast candidate waits elsewhere, and request is an AOI22 with
# both inputs of one pair on the inverted candidate:
#   request = not (not candidate or multicast and elsewhere)
# The multicast bit reaches the mask through its inverse, so that each
# head's flop, an x1, drives three new pins: two pair gates and the
# reservation gate or inverter. In runs tile-a1-4 and tile-a1-5 the patch
# hung six new pins on each of them, and 11 pins of input 0's net broke the
# slew limit.
set pairs {{1 2} {3 4} {0 3} {1 4} {0 2}}
set halves {{{1 2} {3 4}} {{0 2} {3 4}} {{0 3} {1 4}} {{0 2} {1 4}} {{0 3} {1 2}}}

# The spares are taken from the arbiter back towards the candidate drivers,
# so that each gate of the three levels sits by the gate that it drives.
for {set i 0} {$i < $ports} {incr i} {
  set request($i) [patch_gate request_$i AOI22x1 {} "u_router.u_allocator.request\[$i\]" \
    [lmap iterm $request_loads($i) {centre [$iterm getInst]}] {{A1 A2} B1 B2}]
  set request_point [centre $patch_inst(request_$i)]
  set elsewhere($i) [patch_gate elsewhere_$i NAND2x1 {} a1_unicast_elsewhere_$i [list $request_point] \
    {A B}]
  set absent($i) [patch_gate absent_$i INVx1 [list A $candidate($i)] a1_absent_$i [list $request_point]]
}

foreach pair $pairs {
  lassign $pair a b
  set users {}
  for {set i 0} {$i < $ports} {incr i} {
    if {[lsearch -exact [lindex $halves $i] $pair] >= 0} {
      lappend users [centre $patch_inst(elsewhere_$i)]
    }
  }
  set no_unicast($pair) [patch_gate no_unicast_$a$b AOI22x1 \
    [list A1 $candidate($a) A2 $mcast_n($a) B1 $candidate($b) B2 $mcast_n($b)] a1_no_unicast_$a$b \
    [concat $users [net_points $candidate($a) driver] [net_points $candidate($b) driver]]]
}

for {set i 0} {$i < $ports} {incr i} {
  lassign [lindex $halves $i] first second
  connect_inputs elsewhere_$i [list A $no_unicast($first) B $no_unicast($second)]
  connect_inputs request_$i [list A1 $absent($i) A2 $absent($i) B1 $multicast($i) B2 $elsewhere($i)]
  move_loads $request_loads($i) $request($i)
}

report_patch wml_tile 30

# Every load of candidate but the advance OR now reads the request nets,
# and every reservation NAND2 the holder's AND with the multicast bit
for {set i 0} {$i < $ports} {incr i} {
  foreach iterm [loads $candidate($i)] {
    set inst [$iterm getInst]
    if {[lsearch -exact $advance_cells $inst] < 0 && ![info exists spare_taken([$inst getName])]} {
      fail request_loads "[plain [$inst getName]] still reads candidate\[$i\]"
    }
  }
  if {[pin_net $reserve_nand($i) $reserve_pin($i)] ne $reserve_gate($i)} {
    fail reserve_gate "[plain [$reserve_nand($i) getName]]/$reserve_pin($i) does not read a1_reserve_gate_$i"
  }
}

# A1 TIMING
estimate_parasitics -placement
set a1_slacks [group_slacks]
set a1_design [sta::worst_slack -max]
puts "\nSetup slack through the patch nets, ps"
puts [format "%-32s %6s %10s %10s %10s %10s" endpoints count "A0 estim." "A1 estim." "A0 extr." "A1 proj."]
set worst ""
foreach {label pattern} [concat $endpoint_groups {other {}}] {
  if {![dict exists $a0_slacks $label]} {
    continue
  }
  lassign [dict get $a0_slacks $label] a0 count
  set a1 [lindex [dict get $a1_slacks $label] 0]
  if {$routed} {
    set extracted [lindex [dict get $a0_extracted $label] 0]
    set projected [expr {$extracted - ($a0 - $a1)}]
    puts [format "%-32s %6d %10.1f %10.1f %10.1f %10.1f" $label $count $a0 $a1 $extracted $projected]
  } else {
    set projected $a1
    puts [format "%-32s %6d %10.1f %10.1f %10s %10s" $label $count $a0 $a1 - -]
  }
  if {$worst eq "" || $projected < $worst} {
    set worst $projected
  }
}

# The patch also loads A0 nets that it reads, such as the multicast bits'
# inverters, so the whole partition is timed too
puts [format "\nWorst setup slack of the partition, placement estimate: A0 %.1f ps, A1 %.1f ps" \
  $a0_design $a1_design]

set request_nets [lmap i [lsort -integer [array names request]] {get_nets [$request($i) getName]}]
report_checks -through $request_nets -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > [file join $out a1_request.rpt]
report_checks -through $request_nets -path_delay max -fields {slew cap fanout} -digits 1
set basis [expr {$routed ? "extracted A0 less the estimated cost of the patch" : "placement estimate"}]
if {$worst < 0} {
  fail a1_setup [format "%.1f ps through the patch, %s" $worst $basis]
} else {
  pass a1_setup [format "%.1f ps through the patch, %s" $worst $basis]
}

# NETS FOR THE PROOF
# The proof rebuilds the candidates from the registers that they read: the
# front entries' valid bits, routes and multicast bits, the locks and the
# reservation. The turn rule gives the route and lock bits that exist.
proc turn_allowed {source sink} {
  switch $sink {
    0 { return 1 }
    2 { return [expr {$source == 0 || $source == 4}] }
    4 { return [expr {$source == 0 || $source == 2}] }
    default { return [expr {$source != $sink}] }
  }
}

set taps {}
proc tap_flop {role bit name} {
  set flop [flop_named $name]
  lappend ::taps ${role}_n_$bit [pin_net $flop QN] ${role}_d_$bit [pin_net $flop D]
}

for {set i 0} {$i < $ports} {incr i} {
  lappend taps candidate_$i $candidate($i) request_$i $request($i) mcast_n_$i $mcast_n($i) \
    mcast_d_$i [pin_net $mcast_flop($i) D]
  tap_flop holder $i "u_router.u_allocator.holder\[$i\]"
  tap_flop valid $i "u_router.g_input\[$i\].u_buffer.front_valid"
  tap_flop back_valid $i "u_router.g_input\[$i\].u_buffer.back_valid"
  for {set o 0} {$o < $ports} {incr o} {
    if {[turn_allowed $i $o]} {
      set route_bit [expr {$i * $ports + $o}]
      set held_bit [expr {$o * $ports + $i}]
      lappend taps route_n_$route_bit [pin_net [flop_named "u_router.front_route\[$route_bit\]"] QN]
      tap_flop held $held_bit "u_router.held\[$held_bit\]"
    }
  }
}

set stream [open [file join $out taps.tcl] w]
foreach {role net} $taps {
  puts $stream [list set tap($role) [plain [$net getName]]]
}
close $stream

write_verilog [file join $out wml_tile.a1.v]
write_db [file join $out wml_tile.a1.odb]
if {$failures > 0} {
  exit 1
}
