set database $::env(DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/wml_tile.flow.sdc"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/wml_tile/reports"}]

proc fail {text} {
  puts [format "FAIL  %-12s %s" a1_reserve $text]
  exit 1
}

# LIBRARIES AND DATABASE
if {![file exists $database]} {
  fail "$database does not exist"
}
source flow/common/kit.tcl
source flow/wml_tile/setup.tcl
suppress_message STA 1212
define_corners slow
foreach lib [concat [kit_liberty slow] $design_macro_libs] {
  read_liberty -corner slow $lib
}
read_db $database
set block [ord::get_db_block]
source flow/common/rc.tcl
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers

# STAGE
# The tree is built once the clock port drives buffers alone, and the
# database is routed once its signal nets carry wires.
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

# PARASITICS AND CONSTRAINTS
# The constraints measure the mean clock arrival for the port budgets, so
# the parasitics are in place before they are read, and are read again
# after them because a later set_load is timed wrongly until then.
file mkdir $report_dir
if {$routed} {
  set spef [file join $report_dir a1_reserve.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
read_sdc $sdc
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts [format "a1_reserve: %s, clock tree %s, %s" $database \
  [expr {$::clock_tree_built ? "built" : "ideal"}] [expr {$routed ? "extracted" : "placement estimate"}]]

# SLACK THROUGH THE PATCH NETS
# Revision A1 puts three or four levels of x1 spare cells on these nets, so
# every path through them keeps the plan's reserve of setup slack in A0:
# 240 ps at SS (Sequim-WML plan, "Revision A1"), the bound that the flow's
# repair works to (respin_reserve_ps).
set reserve_required_ps 240
set nets [get_nets -quiet $respin_patch_nets]
if {[llength $nets] != $respin_patch_net_count} {
  fail "[llength $nets] nets match $respin_patch_nets, expected $respin_patch_net_count"
}
set worst ""
foreach net $nets {
  set ends [find_timing_paths -through $net -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no constrained path through [get_full_name $net]"
  }
  set slack ""
  foreach end $ends {
    set value [sta::time_sta_ui [$end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  puts [format "a1_reserve: %-40s %7.1f ps" [get_full_name $net] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

report_checks -through $nets -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir a1_reserve.rpt]
report_checks -through $nets -path_delay max -fields {slew cap fanout} -digits 1

if {$worst < $reserve_required_ps} {
  fail [format "worst setup slack through the candidate nets %.1f ps, below %.0f ps" \
    $worst $reserve_required_ps]
}
puts [format "PASS  %-12s worst setup slack through the candidate nets %.1f ps, at least %.0f ps" \
  a1_reserve $worst $reserve_required_ps]
