source flow/common/kit.tcl
source flow/wml_quad/setup.tcl
suppress_message STA 1212

set out $::env(OUT)
file mkdir $out

# LIBRARIES AND DATABASE
define_corners slow
foreach lib [concat [kit_liberty slow] $memory_libs $tile_view(slow)] {
  read_liberty -corner slow $lib
}
read_db $::env(DB)
source [file join [file dirname [info script]] patch.tcl]

# NAMED TAPS
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on port $name"
  }
  return [$bterm getNet]
}

set rready_flop [flop_named axi_rready]
set rready_n [pin_net $rready_flop QN]
set rresp_error [port_net {axi_rresp[1]}]
set pwdata_16 [port_net {apb_pwdata[16]}]
set prdata_16_flop [flop_named {apb_prdata[16]}]
set axi_r_point [centre $rready_flop]
set status_point [centre $prdata_16_flop]
set patch_home $axi_r_point

# TAPS BY FUNCTION
# Random addresses would almost never select a register, so each pattern
# takes one of the eight offsets, and every fourth a random word
expr {srand(1)}
set offsets {0x000 0x004 0x008 0x00C 0x010 0x014 0x018 0x01C}
set address_words [lrepeat 12 0]
for {set i 0} {$i < $word_bits} {incr i} {
  set address [lindex $offsets [expr {int(rand() * 8)}]]
  if {rand() < 0.25} {
    set address [expr {int(rand() * 4096)}]
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    if {($address >> $bit) & 1} {
      lset address_words $bit [expr {[lindex $address_words $bit] | (1 << $i)}]
    }
  }
}
set port_words {}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set port_words "apb_paddr\[$bit\]" [lindex $address_words $bit]
}
simulate_design $port_words
proc port_word {name} {
  return [word_of [port_net $name]]
}
proc flop_word {name} {
  return [invert [word_of [pin_net [flop_named $name] QN]]]
}

set select_status $word_mask
for {set bit 2} {$bit < 12} {incr bit} {
  set value [port_word "apb_paddr\[$bit\]"]
  set select_status [expr {$select_status & ($bit == 4 ? $value : [invert $value])}]
}
set register_write [expr {[port_word apb_psel] & [port_word apb_penable] & [port_word apb_pwrite]
  & [port_word apb_pready] & [invert [port_word apb_pslverr]]}]
set test_mode [port_word test_mode]
set apb_rst_n [expr {($test_mode & [port_word presetn])
  | ([invert $test_mode] & [flop_word u_apb_reset_sync.second_stage])}]
set core_rst_n [flop_word core_rst_n]

set rvalid [net_with_word [port_word axi_rvalid] $axi_r_point]
set core_rst_n_copy [net_with_word $core_rst_n $axi_r_point]
set select_status_n [net_with_word [invert $select_status] $status_point]
set register_write_n [net_with_word [invert $register_write] $status_point]
set apb_rst_n_copy [net_with_word $apb_rst_n $status_point]
foreach {name value} [list rvalid $rvalid core_rst_n $core_rst_n_copy select_status_n $select_status_n \
  register_write_n $register_write_n apb_rst_n $apb_rst_n_copy] {
  if {$value eq ""} {
    stop "no net carries $name"
  }
  puts [format "a1 quad: %-18s on net %s" $name [plain [$value getName]]]
}

# The read data register of bit 16 takes its read value through a gate
# with the read enable, which other bits share in some buffered copy.
# Synthesis gives either a NOR of the enable's inverse and the inverted
# value, or an OA21 whose OR inputs carry the value and whose B input is
# the enable.
set read_gate [[driver [pin_net $prdata_16_flop D]] getInst]
set other_inputs {}
foreach inst [$block getInsts] {
  if {[regexp {^apb_prdata\[([0-9]+)\]\$} [plain [$inst getName]] -> bit] && $bit != 16} {
    foreach iterm [[[driver [pin_net $inst D]] getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend other_inputs [word_of [$iterm getNet]]
      }
    }
  }
}
proc shared {net} {
  return [expr {[lsearch -exact $::other_inputs [word_of $net]] >= 0}]
}

switch -glob [base_of $read_gate] {
  NOR2* {
    set read_form inverted
    foreach pin {A B} {
      set net [pin_net $read_gate $pin]
      if {[shared $net]} {
        set read_off $net
      } else {
        set value_pin $pin
        set value_16_n $net
      }
    }
    if {![info exists read_off] || ![info exists value_pin]} {
      stop "no common read enable at apb_prdata\[16\]"
    }
  }
  OA21* {
    set read_form or
    set read_on [pin_net $read_gate B]
    set value_16_a [pin_net $read_gate A1]
    set value_16_b [pin_net $read_gate A2]
    if {![shared $read_on] || [shared $value_16_a] || [shared $value_16_b]} {
      stop "apb_prdata\[16\] has no common read enable on its OA21's B input"
    }
  }
  default {
    stop "apb_prdata\[16\] is driven by [base_of $read_gate], neither a NOR2 nor an OA21"
  }
}
puts "a1 quad: apb_prdata\[16\] reads its value through [base_of $read_gate]"

# FLOPS
# Three on clk by the R channel, three on pclk by the STATUS register. The
# first stage of each synchronizer leaves its scan chain.
set fetch_error [patch_flop fetch_error clk $axi_r_point]
set clear_first [patch_flop error_clear_first clk $axi_r_point]
set clear_sync [patch_flop error_clear clk $axi_r_point]
set clear_pulse [patch_flop error_clear_pulse pclk $status_point]
set error_first [patch_flop fetch_error_first pclk $status_point]
set error_sync [patch_flop fetch_error_sync pclk $status_point]
leave_chain $clear_first
leave_chain $error_first

proc qn {flop} {
  return [pin_net $flop QN]
}

proc toward {flop} {
  return [list [centre $flop]]
}

# CORE SIDE
# fetch_error = reset and (error beat, or fetch_error and not the clear)
set core_in_reset [net_with_word [invert $core_rst_n] $axi_r_point]
if {$core_in_reset eq "" || [nearest $axi_r_point [net_points $core_in_reset]] > 20.0} {
  set core_in_reset [patch_gate core_in_reset INVx1 [list A $core_rst_n_copy] a1_core_in_reset [toward $clear_first]]
}
puts [format "a1 quad: %-18s on net %s" core_in_reset [plain [$core_in_reset getName]]]
set clear_first_next [patch_gate clear_first_next NOR2x1 \
  [list A $core_in_reset B [qn $clear_pulse]] a1_error_clear_first_next [toward $clear_first]]
connect_inputs error_clear_first [list D $clear_first_next]
set clear_sync_next [patch_gate clear_sync_next NOR2x1 \
  [list A $core_in_reset B [qn $clear_first]] a1_error_clear_next [toward $clear_sync]]
connect_inputs error_clear [list D $clear_sync_next]

set clear [patch_gate clear INVx1 [list A [qn $clear_sync]] a1_error_clear [toward $fetch_error]]

# The flag's register takes
#   (core_rst_n & rvalid & rready & rresp[1]) | (core_rst_n & fetch_error & ~clear)
# from one AO22. The response bit, which arrives last, enters its A2 alone;
# the accepted beat and the held flag come from registers and the R
# channel's valid through gates ahead of it. The flag's QN, an x1 output,
# also runs to the STATUS group, so the held flag takes the AOI22 beside
# the flag as a NOR2 (each input pair on one net) once the beat has taken
# the nearest NOR2: a NOR2 21 um away put that net 33 ps over the slew
# limit once routed.
set rready [net_with_word [invert [word_of $rready_n]] $axi_r_point]
if {$rready eq "" || [nearest $axi_r_point [net_points $rready]] > 20.0} {
  set rready [patch_gate rready INVx1 [list A $rready_n] a1_rready [toward $fetch_error]]
}
puts [format "a1 quad: %-18s on net %s" rready [plain [$rready getName]]]
set beat_n [patch_gate beat_n NAND2x1 [list A $rvalid B $rready] a1_error_beat_n [toward $fetch_error]]
set beat [patch_gate beat NOR2x1 [list A $beat_n B $core_in_reset] a1_error_beat [toward $fetch_error]]
set error_held [patch_gate error_held AOI22x1 \
  [list A1 [qn $fetch_error] A2 [qn $fetch_error] B1 $clear B2 $clear] a1_fetch_error_held [toward $fetch_error]]

# The response bit comes through spare inverters in pairs, the first by its
# pin, so that the input port drives one buffer as every other port does.
# The flag's flop stands by the R channel's logic, far from the pin, and two
# x1 inverters over that distance read -30.5 ps at SS on run quad-route-11,
# so one pair is spaced evenly along the line for every 80 um of it. The
# last one stands a step short of the flop, where the AO22 takes the bit.
set response_pin [lindex [net_points $rresp_error] 0]
set response_end [centre $fetch_error]
set response_stages [expr {2 * max(1, int(ceil([manhattan $response_pin $response_end] / 80.0)))}]
lassign $response_pin pin_x pin_y
lassign $response_end end_x end_y
set rresp_error_late $rresp_error
for {set stage 0} {$stage < $response_stages} {incr stage} {
  set along [expr {double($stage) / $response_stages}]
  set x [expr {round($pin_x + $along * ($end_x - $pin_x))}]
  set y [expr {round($pin_y + $along * ($end_y - $pin_y))}]
  set rresp_error_late [patch_gate response_stage_$stage INVx1 [list A $rresp_error_late] \
    a1_response_stage_$stage [list [list $x $y]]]
}
puts [format "a1 quad: the response bit crosses %.1f um through %d inverters" \
  [manhattan $response_pin $response_end] $response_stages]
set error_next [patch_gate error_next AO22x1 \
  [list A1 $beat A2 $rresp_error_late B1 $core_rst_n_copy B2 $error_held] a1_fetch_error_next \
  [toward $fetch_error]]
connect_inputs fetch_error [list D $error_next]

# APB SIDE
# A netlist may hold the APB reset in one polarity only, and a spare
# inverter then gives the other
set apb_in_reset [net_with_word [invert $apb_rst_n] $status_point]
if {$apb_in_reset eq "" || [nearest $status_point [net_points $apb_in_reset]] > 20.0} {
  set apb_in_reset [patch_gate apb_in_reset INVx1 [list A $apb_rst_n_copy] a1_apb_in_reset [list $status_point]]
}
puts [format "a1 quad: %-18s on net %s" apb_in_reset [plain [$apb_in_reset getName]]]

set status_write [patch_gate status_write NOR2x1 \
  [list A $register_write_n B $select_status_n] a1_status_write [toward $clear_pulse]]

# The write data bit reaches the pulse's flop through two spare inverters.
# Straight from its port the branch misses hold at FF by a few
# picoseconds, since the port's data may change at the clock's mean arrival.
set pwdata_16_n [patch_gate write_data_16_n INVx1 [list A $pwdata_16] a1_write_data_16_n \
  [toward $clear_pulse]]
set pwdata_16_late [patch_gate write_data_16 INVx1 [list A $pwdata_16_n] a1_write_data_16 \
  [toward $clear_pulse]]
set clear_pulse_next [patch_gate clear_pulse_next AO22x1 [list A1 $status_write A2 $pwdata_16_late] \
  a1_error_clear_pulse_next [toward $clear_pulse]]
connect_inputs error_clear_pulse [list D $clear_pulse_next]

# The flag crosses to the STATUS group through two inverting stages, an
# inverter halfway along the line and a NAND2 with both inputs on one net
# by the first stage (the inverters there serve other roles), so that the
# flag's x1 QN drives only the gates beside it and the scan chain, and
# neither stage drives more than about half the line.
lassign [centre $fetch_error] flag_x flag_y
lassign [centre $error_first] first_x first_y
set crossing_half [list [list [expr {($flag_x + $first_x) / 2}] [expr {($flag_y + $first_y) / 2}]]]
set flag_crossing [patch_gate flag_crossing INVx1 [list A [qn $fetch_error]] a1_fetch_error_crossing \
  $crossing_half]
set flag_crossing_n [patch_gate flag_crossing_n NAND2x1 [list A $flag_crossing B $flag_crossing] \
  a1_fetch_error_crossing_n [toward $error_first]]
set error_first_next [patch_gate error_first_next NOR2x1 \
  [list A $apb_in_reset B $flag_crossing_n] a1_fetch_error_first_next [toward $error_first]]
connect_inputs fetch_error_first [list D $error_first_next]
set error_sync_next [patch_gate error_sync_next NOR2x1 \
  [list A $apb_in_reset B [qn $error_first]] a1_fetch_error_sync_next [toward $error_sync]]
connect_inputs fetch_error_sync [list D $error_sync_next]

# STATUS[16] joins the read value of bit 16
if {$read_form eq "inverted"} {
  set status_read_n [patch_gate status_read_n OAI22x1 \
    [list A1 $select_status_n A2 [qn $error_sync] B1 $value_16_n B2 $value_16_n] a1_read_16 \
    [list $status_point]]
  set value_16_a1_n [patch_gate read_value_16_n INVx1 [list A $status_read_n] a1_read_16_n \
    [toward $prdata_16_flop]]
  move_loads [list [$read_gate findITerm $value_pin]] $value_16_a1_n
} else {
  set status_value [patch_gate status_value NOR2x1 [list A $select_status_n B [qn $error_sync]] \
    a1_status_16 [list $status_point]]
  set value_16_a1 [patch_gate read_value_16 AO22x1 \
    [list A1 $value_16_b A2 $value_16_b B1 $status_value B2 $status_value] a1_read_16 \
    [toward $prdata_16_flop]]
  move_loads [list [$read_gate findITerm A2]] $value_16_a1
}

report_patch wml_quad 30

# Each first stage is out of its chain
foreach flop [list $clear_first $error_first] {
  foreach iterm [loads [qn $flop]] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      fail scan_chain "[$flop getName] still drives a scan input"
    }
  }
  if {[tied [$flop findITerm SE]] && [tied [$flop findITerm SI]]} {
    pass scan_chain "[$flop getName] leaves its chain, SI and SE on its group's tie"
  } else {
    fail scan_chain "[$flop getName] keeps its scan pins"
  }
}

# TIMING
# Placement parasitics and the flow's constraints
source flow/common/rc.tcl
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
set clock_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  [[$iterm getInst] getMaster] getName
}]
set ::clock_tree_built [expr {[llength $clock_loads] > 0
  && [llength [lsearch -all -regexp -not $clock_loads {^(BUF|CLKBUF|INV|HB)}]] == 0}]
estimate_parasitics -placement
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/wml_quad.flow.sdc"}]
estimate_parasitics -placement

set ends {}
foreach flop [list $fetch_error $clear_first $clear_sync $clear_pulse $error_first $error_sync $prdata_16_flop] {
  lappend ends [get_pins "[$flop getName]/D"]
}
# The D pins of pclk registers see both the clock's own paths and the
# bounded crossings from clk, so each pin reports its worst
set worst ""
foreach pin $ends {
  set pin_worst ""
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$pin_worst eq "" || $slack < $pin_worst} {
      set pin_worst $slack
    }
  }
  puts [format "a1 quad: %-36s %8.1f ps" [get_full_name $pin] $pin_worst]
  if {$worst eq "" || $pin_worst < $worst} {
    set worst $pin_worst
  }
}
report_checks -to $ends -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > [file join $out a1_flag.rpt]
report_checks -to $ends -path_delay max -fields {slew cap fanout} -digits 1
if {$worst < 0} {
  fail a1_setup [format "%.1f ps into the flag's registers" $worst]
} else {
  pass a1_setup [format "%.1f ps into the flag's registers, placement estimate" $worst]
}

# NETS FOR THE PROOF
set stream [open [file join $out taps.tcl] w]
foreach {role net} [list \
  fetch_error_n [qn $fetch_error] fetch_error_d [pin_net $fetch_error D] \
  clear_first_n [qn $clear_first] clear_first_d [pin_net $clear_first D] \
  clear_sync_n [qn $clear_sync] clear_sync_d [pin_net $clear_sync D] \
  clear_pulse_n [qn $clear_pulse] clear_pulse_d [pin_net $clear_pulse D] \
  error_first_n [qn $error_first] error_first_d [pin_net $error_first D] \
  error_sync_n [qn $error_sync] error_sync_d [pin_net $error_sync D] \
  core_rst_n_n [pin_net [flop_named core_rst_n] QN] \
  apb_reset_second_n [pin_net [flop_named u_apb_reset_sync.second_stage] QN] \
  core_view_second_n [pin_net [flop_named u_core_reset_view.second_stage] QN] \
  prdata_16_d [pin_net $prdata_16_flop D]] {
  puts $stream [list set tap($role) [plain [$net getName]]]
}
if {$read_form eq "inverted"} {
  set read_taps [list read_off $read_off value_16_n $value_16_n]
} else {
  set read_taps [list read_on $read_on value_16_a $value_16_a value_16_b $value_16_b]
}
foreach {role net} $read_taps {
  puts $stream [list set tap($role) [plain [$net getName]]]
}
close $stream

write_verilog [file join $out wml_quad.a1.v]
write_db [file join $out wml_quad.a1.odb]
if {$failures > 0} {
  exit 1
}
