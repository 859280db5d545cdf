set corner $::env(CORNER)
set failures 0
set passes 0

proc pass {rule text} {
  incr ::passes
  puts [format "PASS  %-22s %s" $rule $text]
}

proc fail {rule text} {
  incr ::failures
  puts [format "FAIL  %-22s %s" $rule $text]
}

proc finish {} {
  puts "clock balance $::corner: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0}]
}

# SETTINGS AND FILES
# An empty SPEF estimates the wires from placement, as the clock stage does
if {$corner ni {slow fast}} {
  fail corner "no corner $corner, expected slow or fast"
  finish
}
source flow/common/kit.tcl
source flow/wml_quad/setup.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/wml_quad/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/wml_quad/11_final.spef"}]
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/wml_tile/final"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/wml_quad.func.sdc"}]
set view $tile_dir/wml_tile_$corner.lib
set missing {}
foreach file [concat [list $database $view $sdc] $spef] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  fail files "missing [join $missing {, }]"
  finish
}

# PARTITION INSERTION
# write_timing_model states the clock insertion as clock tree path arcs on
# the clk pin, scalar and in the library's time unit. The late one reaches
# the partition's latest register and the early one its earliest. The flow
# balances their midpoint, near the partition's mean register, against the
# top's mean, and so does this check.
set stream [open $view]
set text [read $stream]
close $stream
set scale ""
if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
}
set start [string first {pin("clk")} $text]
set end [string first {pin(} $text [expr {$start + 1}]]
set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
array set insertion {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
  if {$start >= 0 && $scale ne "" && [regexp $pattern $clock_pin -> value]} {
    set insertion($side) [expr {$value * $scale}]
  }
}
if {[array size insertion] != 2} {
  fail partition_view "$view states no clock tree path on clk, or no time unit in ps or ns"
  finish
}

# A view written with ideal clocks has clock-to-output arcs that leave out
# the tree. Its registers then sit at the pin for the top's timing, and the
# insertion that it states places nothing, so such a view is refused.
set outputs [regexp -all -inline \
  {related_pin : "clk";\s*timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([-0-9.eE]+)} \
  $text]
if {[llength $outputs] == 0} {
  fail partition_view "$view has no clock-to-output arc from clk"
  finish
}
set fastest [tcl::mathfunc::min {*}[lmap {match value} $outputs {expr {$value * $scale}}]]
if {$fastest < $insertion(min)} {
  fail partition_view [format "%s: an output leaves %.1f ps after clk, before the earliest register's %.1f ps of insertion" \
    $view $fastest $insertion(min)]
  finish
}
puts [format "partition view %s: insertion %.1f ps to the latest register, %.1f ps to the earliest" \
  $view $insertion(max) $insertion(min)]

# LIBRARIES, DATABASE AND WIRES
suppress_message STA 1212
foreach lib [concat [kit_liberty $corner] $memory_libs [list $view]] {
  read_liberty $lib
}
read_db $database
if {$spef eq ""} {
  source flow/common/rc.tcl
  set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
  estimate_parasitics -placement
  set wires "wires estimated from placement"
} else {
  read_spef $spef
  set wires "extracted wires of $spef"
}
puts "clock balance $corner: $database, $wires"

set ::clock_tree_built 1
read_sdc $sdc

# ARRIVALS
# Each clk pin takes the rising edge midway between its early and late
# arrival, as the sign-off's mean register arrival counts every register.
proc pin_arrival {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail partitions "[llength $partitions] instances of $partition_master in $database, expected 4"
  finish
}

sta::worst_slack_cmd max
array set arrival {}
set silent {}
foreach partition $partitions {
  set pin [get_pins -quiet $partition/clk]
  set time [expr {[llength $pin] == 1 ? [pin_arrival $pin] : ""}]
  if {$time eq ""} {
    lappend silent $partition/clk
  } else {
    set arrival($partition) $time
  }
}

# The top's mean comes from the procedure that the constraints already use for
# the port budgets. It leaves out the pins of every block, the partitions
# and memories among them, and gives 0 for a clock that is not propagated.
set top_mean 0.0
catch {set top_mean [mean_clock_arrival clk]}
set reasons {}
if {[llength $silent] > 0} {
  lappend reasons "no propagated clk arrival at [join $silent {, }]"
}
if {$top_mean == 0.0} {
  lappend reasons "no mean clk arrival at the top's registers"
}
if {[llength $reasons] > 0} {
  fail arrivals [join $reasons "; "]
  finish
}

set lines [list [format "%-28s %9s %9s %9s" "clk arrival, ps ($corner)" "pin" "registers" "offset"]]
foreach partition $partitions {
  set registers [expr {$arrival($partition) + ($insertion(max) + $insertion(min)) / 2.0}]
  set offset($partition) [expr {$registers - $top_mean}]
  lappend lines [format "%-28s %9.1f %9.1f %+9.1f" $partition $arrival($partition) $registers $offset($partition)]
}
lappend lines [format "%-28s %9s %9.1f" "top registers, mean" "" $top_mean]
puts [join $lines \n]

# RULES
# Sign-off holds registers on port paths to 5% of the period or 30 ps from
# the mean on ASAP7, 47 ps here, but within one level only. Across the
# boundary both bars take the 30 ps floor, since a partition's own port
# registers may already lie 47 ps from its mean.
set bar 30.0

set pins [lmap partition $partitions {set arrival($partition)}]
set skew [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
set text [format "%d partition clk pins within %.1f ps of each other at %s" [llength $pins] $skew $corner]
if {$skew <= $bar} {
  pass branch_skew "$text, at most $bar ps"
} else {
  fail branch_skew "$text, over $bar ps"
}

set worst [lindex $partitions 0]
set beyond {}
foreach partition $partitions {
  if {abs($offset($partition)) > abs($offset($worst))} {
    set worst $partition
  }
  if {abs($offset($partition)) > $bar} {
    lappend beyond [format "%s %+.1f ps" $partition $offset($partition)]
  }
}
if {[llength $beyond] == 0} {
  pass partition_balance [format "every partition's registers (insertion midpoint) within %.1f ps of the top's mean at %s, at most %s ps (%s)" \
    [expr {abs($offset($worst))}] $corner $bar $worst]
} else {
  fail partition_balance "registers (insertion midpoint) against the top's mean at $corner over $bar ps: [join $beyond {, }]"
}

finish
