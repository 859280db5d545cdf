source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/wml_quad/setup.tcl

read_kit_lefs $design_macro_lefs
open_corners $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc key_of {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# A buffer of the given name, placed at x y, which takes over the given
# loads of the net that drives it. Its output net is named apart from it,
# since SPEF reads a net node that shares an instance's name as that
# instance's pin and drops its parasitics.
proc add_clock_buffer {name cell x y input_net loads} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster [kit_cell $cell]] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::block ${name}_output]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# FLOORPLAN FACTS
set die [$block getDieArea]
lassign [center_of $die] center_x center_y
set keepout [[lindex [$block getBlockages] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set center_y [expr {$center_y - $center_y % $row_height}]
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]

# Sinks that the tree builder does not take: the partitions, the memories
# and the clock gates
set partition_pins {}
set late_sinks {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
    lappend late_sinks $iterm
  }
}
if {[llength $partition_pins] != 4} {
  error "clock: clk reaches [llength $partition_pins] partition pins, expected 4"
}

# TRUNK
# The trunk runs east on M6 from the port along one row under the staging
# register files, which lies south of the keep-out, and climbs on M7 to the
# block's centre. Its buffers stand on that row at even steps, the last one
# right under the centre, so that no segment can bend around the keep-out
# and none of them lies inside it. Non-leaf clock nets take M6 and M7 alone.
set staging_low [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $staging_master} {
    set staging_low [expr {min($staging_low, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {$staging_low - [um 1.08] - 3 * $row_height}]
set trunk_y [expr {$trunk_y - $trunk_y % $row_height}]
if {$trunk_y + $row_height > [$keepout yMin]} {
  error "clock: the trunk row at [to_um $trunk_y] um does not pass south of the keep-out"
}

set trunk_steps 3
set trunk_first [um 2.0]
set driven $clk_net
for {set i 0} {$i <= $trunk_steps} {incr i} {
  set x [expr {$trunk_first + $i * ($center_x - $trunk_first) / $trunk_steps}]
  set driven [add_clock_buffer clock_trunk_$i BUFx12f $x $trunk_y $driven [loads_of $driven]]
}

# BRANCHES
# The hub at the centre drives four branches of equal length, one to a
# buffer beside each partition's clk pin at its inner corner, and the root
# of the spine's own tree. The partitions' clk pins carry their whole
# unbuffered clock net in the placed views, so each branch buffer stands
# within two rows of its pin.
set hub_net [add_clock_buffer clock_hub BUFx16f $center_x $center_y $driven [loads_of $driven]]

foreach iterm $partition_pins {
  set name [string map {u_tile_ clock_branch_} [[$iterm getInst] getName]]
  lassign [center_of [$iterm getBBox]] pin_x pin_y
  set y [expr {$pin_y < $center_y ? $pin_y + [um 1.08] : $pin_y - [um 1.08] - 2 * $row_height}]
  set y [expr {$y - $y % $row_height}]
  add_clock_buffer $name BUFx24 $pin_x $y $hub_net [list $iterm]
}

set spine_loads {}
foreach iterm [loads_of $hub_net] {
  if {![string match clock_branch_* [[$iterm getInst] getName]]} {
    lappend spine_loads $iterm
  }
}
set spine_net [add_clock_buffer clock_spine BUFx16f $center_x [expr {$center_y - 2 * $row_height}] \
  $hub_net $spine_loads]

# The memories' and the AXI4 registers' chains grow long wires from the
# centre while they are balanced. Hung on the hub, whose wires to the
# branches share their Steiner trees, they moved the partitions' pins 29 ps
# earlier at the slow corner after the partitions had been balanced, and the
# spine's registers only 9 ps. They are fed from a buffer of their own on the
# hub's input net, so that their growth moves every sink of the hub alike.
set feed_net [add_clock_buffer clock_feed BUFx16f [expr {$center_x + [um 3.0]}] $center_y $driven {}]

# AXI4 PORT REGISTERS
# The registers of the AXI4 ports stand at the spine's west end, about 130 um
# from the spine's root. On the spine's tree they hung on leaves fed by
# level buffers 75 um away, which read 30 to 50 ps later routed than placed
# (run quad-route-9) and broke the port skew. They get a tree of their own,
# rooted among them and fed beside the hub. The balance lengthens that feed
# last, by stages spread along the way, to the mean of the top's other
# registers. Fed from the spine's root, the 120 um feed and the tree's own
# levels left them 42 ps late at placement.
set axi_edge [expr {[$die xMin] + [um 40.0]}]
set axi_registers {}
foreach port [get_ports axi_*] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $spine_net && [lindex [$inst getLocation] 0] < $axi_edge} {
      dict set axi_registers [$inst getName] $clock_pin
    }
  }
}
if {[dict size $axi_registers] == 0} {
  error "clock: no register of the AXI4 ports within 40 um of the west edge"
}
set axi_x 0
set axi_y 0
foreach iterm [dict values $axi_registers] {
  lassign [center_of [[$iterm getInst] getBBox]] x y
  incr axi_x $x
  incr axi_y $y
}
set axi_x [expr {$axi_x / [dict size $axi_registers]}]
set axi_y [expr {$axi_y / [dict size $axi_registers]}]
set axi_net [add_clock_buffer clock_axi BUFx16f $axi_x [expr {$axi_y - $axi_y % $row_height}] $feed_net \
  [dict values $axi_registers]]
set axi_keys [lmap iterm [dict values $axi_registers] {key_of $iterm}]
puts "clock: [dict size $axi_registers] registers of the AXI4 ports on clock_axi"

# SPINE TREE
# The tree builder puts memories and clock gates on a tree of their own that
# runs well ahead of the registers, so they leave the net while it builds
# and are hung afterwards on delay chains of their own.
set spine_registers {}
foreach iterm [loads_of $spine_net] {
  if {[lsearch -exact $late_sinks $iterm] < 0 && [[$iterm getInst] getName] ne "clock_axi"} {
    lappend spine_registers [key_of $iterm]
  }
}
foreach iterm $late_sinks {
  $iterm disconnect
}

set gates {}
set gated_registers [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    dict set gated_registers [$inst getName] \
      [lmap iterm [loads_of [[$inst findITerm GCLK] getNet]] {key_of $iterm}]
  }
}
# The tree builder splits -clk_nets at spaces, so the names go in as plain
# words. A Tcl list would brace escaped names such as
# u_injector.g_slice\[0\].inject_clk, and the braces would stay in the name
# (CTS-0056).
set tree_nets [concat [$spine_net getName] [$axi_net getName] [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}] \
  [$pclk_net getName]]
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf [kit_cell BUFx12f] -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12f]] \
  -sink_clustering_enable -apply_ndr none

# LEAF SPLIT
# The tree builder clusters sinks by distance alone, and some leaves took
# registers on both sides of a staging register file. Routed, such a leaf
# went around the file on M3 and M4, and its three far registers read
# 73.4 ps of clock slew at TT against 60 ps (run quad-route-13), where the
# placement estimate gave 12 ps. A leaf's sinks are therefore grouped, two
# sinks in one group when they stand within split_reach of each other, and
# every group but the one nearest the leaf's buffer gets a buffer of its
# own, of the same cell, fed from the leaf buffer's input. The builder's
# dummy loads stay on their leaf.
set split_reach [um 10.0]

proc sink_groups {iterms} {
  set groups {}
  foreach iterm $iterms {
    lassign [center_of [$iterm getBBox]] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [center_of [$member getBBox]] mx my
        if {abs($mx - $x) + abs($my - $y) <= $::split_reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $iterm]]]]
  }
  return $groups
}

set split_count 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [loads_of $net] {
    if {![string match clkload* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  set groups [sink_groups $sinks]
  if {[llength $groups] < 2} {
    continue
  }
  lassign [center_of [$driver getBBox]] driver_x driver_y
  set nearest ""
  set nearest_distance ""
  foreach group $groups {
    foreach member $group {
      lassign [center_of [$member getBBox]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
  }
  set input_net [[$driver findITerm A] getNet]
  foreach group $groups {
    if {$group eq $nearest} {
      continue
    }
    set x 0
    set y 0
    foreach member $group {
      lassign [center_of [$member getBBox]] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name clock_leaf_split_$split_count
    set inst [odb::dbInst_create $block [$driver getMaster] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $y % $row_height}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_output]
    $output_net setSigType CLOCK
    foreach member $group {
      $member disconnect
      $member connect $output_net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    puts [format "clock: %s gives %d of its sinks, %.1f um from its buffer, to %s" [$net getName] \
      [llength $group] [to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] $name]
    incr split_count
  }
}
puts "clock: $split_count leaf buffers added where a leaf's sinks stood apart"

# BALANCE
# Each chain grows one stage at a time in front of its head pin until the
# sinks that it serves reach the target at the slow corner: delay cells
# while the gap is wide, then buffers, the smallest for the last 30 ps.
# After each new stage the chain's stages are spread evenly along the line
# from the chain's driver to its head, so that no segment is long. The
# global router takes some of these nets down to M2 and M4, and in run
# quad-route-5r a stage at the head, fed over 50 to 110 um of such wire,
# read 92 to 125 ps at the fast corner against a placement estimate on M5.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sta_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set sta_pins [key_of [sta::sta_to_db_pin $pin]] $pin
}
foreach iterm $partition_pins {
  dict set sta_pins [key_of $iterm] [get_pins [[$iterm getInst] getName]/clk]
}

proc late_arrival {key corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[dict get $::sta_pins $key] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

proc mean_arrival {keys corner} {
  set sum 0.0
  foreach key $keys {
    set sum [expr {$sum + [late_arrival $key $corner]}]
  }
  return [expr {$sum / [llength $keys]}]
}

# The point at a fraction of the way from one location to another, moved
# south of the keep-out if it falls inside it, since the trunk passes there
proc point_between {from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
  set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
  set margin [um 2.0]
  if {$x > [$::keepout xMin] - $margin && $x < [$::keepout xMax] + $margin
      && $y > [$::keepout yMin] - $margin && $y < [$::keepout yMax] + $margin} {
    set y [expr {[$::keepout yMin] - $margin - $::row_height}]
  }
  return [list $x [expr {$y - $y % $::row_height}]]
}

# Takes out the buffer that drives the head pin and joins the head to the
# buffer's input net again
proc remove_clock_buffer {head} {
  set net [$head getNet]
  set inst [[$net getFirstOutput] getInst]
  set input_net [[$inst findITerm A] getNet]
  $head disconnect
  $head connect $input_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# A stage that leaves the sinks further from the target than they were
# comes out again, and the chain ends there.
# A chain that spans a long way holds a buffer every 25 um, as far as its
# gap takes about 30 ps a stage, and a delay cell only where its segments
# are under 10 um. In run quad-route-10b
# the AXI4 registers' chain had one delay cell halfway along 120 um, which
# read 454 ps of slew and 238 ps of delay on global routes against a
# placement estimate some 120 ps shorter.
proc gap_of {target keys measure} {
  if {$measure ne ""} {
    return [{*}$measure]
  }
  return [expr {$target - [mean_arrival $keys slow]}]
}

proc lengthen {name head target keys {measure ""}} {
  set source [[[[$head getNet] getFirstOutput] getInst] getLocation]
  set sink [[$head getInst] getLocation]
  set span [expr {(abs([lindex $source 0] - [lindex $sink 0]) + abs([lindex $source 1] - [lindex $sink 1]))
    / double($::dbu)}]
  estimate_parasitics -placement
  set repeaters [expr {max(0, min(int(ceil($span / 25.0)) - 1,
    int(floor([gap_of $target $keys $measure] / 30.0))))}]
  set chain {}
  set gap ""
  while {1} {
    estimate_parasitics -placement
    set last_gap $gap
    set gap [gap_of $target $keys $measure]
    if {[llength $chain] > $repeaters && abs($gap) > abs($last_gap)} {
      remove_clock_buffer $head
      set chain [lrange $chain 0 end-1]
      set gap $last_gap
      spread $chain $source $sink
      estimate_parasitics -placement
      break
    }
    if {[llength $chain] >= $repeaters && $gap < 10.0} {
      break
    }
    set segment [expr {$span / ([llength $chain] + 2)}]
    if {[llength $chain] < $repeaters} {
      set cell BUFx4
    } elseif {$gap > 150.0 && $segment < 10.0} {
      set cell HB4xp67
    } else {
      set cell [expr {$gap > 30.0 ? "BUFx4" : "BUFx2"}]
    }
    lappend chain [add_clock_buffer clock_delay_${name}_[llength $chain] $cell {*}$sink \
      [$head getNet] [list $head]]
    spread $chain $source $sink
  }
  puts [format "clock: %s chain of %d stages over %.0f um, %.1f ps short of the target" $name [llength $chain] \
    $span $gap]
}

proc spread {chain source sink} {
  set count [llength $chain]
  set index 0
  foreach net $chain {
    set inst [[$net getFirstOutput] getInst]
    incr index
    lassign [point_between $source $sink [expr {double($index) / ($count + 1)}]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
}

# Clock gates and memories against the spine's registers
set spine_mean [mean_arrival $spine_registers slow]
set top_registers $spine_registers
foreach gate $gates {
  set gated [dict get $gated_registers [$gate getName]]
  lappend top_registers {*}$gated
  set head [$gate findITerm CLK]
  $head connect $spine_net
  # Gates of one sliced register share their instance name, so the chain is
  # named after the whole path of the gate. The database escapes the
  # brackets of that path, and a backslash left in a net name breaks the
  # SPEF reader (STA-1670), so it goes with them.
  set path [join [lrange [split [$gate getName] .] 0 end-1] .]
  lengthen [string map {u_ {} . _ \\\[ _ \\\] {} \[ _ \] {}} $path] $head $spine_mean $gated
}

set memory_groups [dict create]
foreach iterm $late_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set group [string map {u_ {}} [lindex [split [$inst getName] .] 0]]
    if {[[$inst getMaster] getName] eq $staging_master} {
      append group [expr {[lindex [center_of [$inst getBBox]] 0] < $center_x ? "_west" : "_east"}]
    }
    dict lappend memory_groups $group $iterm
  }
}
# Each group's driver stands in the row beyond the edge of the group nearer
# its clock pins. It is fed beside the hub and lengthened last, as the AXI4
# port registers are: on the spine's root the west staging files read 57 ps
# late once those registers had left the spine's tree.
dict for {group pins} $memory_groups {
  set left [$die xMax]
  set right 0
  set low [$die yMax]
  set high 0
  set pin_y 0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    incr pin_y [lindex [center_of [$iterm getBBox]] 1]
  }
  if {$pin_y / [llength $pins] > ($low + $high) / 2} {
    set y [expr {$high + [um 1.08] + $row_height}]
  } else {
    set y [expr {$low - [um 1.08] - 2 * $row_height}]
  }
  set y [expr {$y - $y % $row_height}]
  add_clock_buffer clock_memory_$group BUFx16f [expr {($left + $right) / 2}] $y $feed_net $pins
  foreach pin [get_pins -of_objects [get_nets clock_memory_${group}_output]] {
    dict set sta_pins [key_of [sta::sta_to_db_pin $pin]] $pin
  }
}

# Partitions against the top. A partition's registers see its pin's
# arrival plus the clock insertion delay that its timing view states, but
# only where the view's arcs carry that delay: a view of the placed
# partition is written with ideal clocks, and every clock-to-output arc in
# it is then shorter than the shortest insertion that it states. The
# fastest output of a routed view leaves before its longest insertion at
# the fast corner, so the test takes the shortest. The top is balanced
# against the midpoint of the shortest and longest insertion, near the
# partition's mean register. Against the longest, the top's registers sat
# 48 ps (SS) and 15 ps (FF) after the mean of all the quad's registers in
# the flat analysis of run quad-route-10, which the AXI4 inputs' hold
# missed by 2.4 ps at FF.
proc view_insertion {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  set clock_pin [string range $text $start [expr {$start + 1000}]]
  set value {;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  if {$start < 0 || ![regexp "max_clock_tree_path$value" $clock_pin -> insertion]
      || ![regexp "min_clock_tree_path$value" $clock_pin -> shortest]} {
    error "clock: no clock tree path on clk in $lib"
  }
  set outputs [regexp -all -inline \
    {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} $text]
  set fastest [tcl::mathfunc::min {*}[lmap {match value} $outputs {set value}]]
  if {$fastest < $shortest} {
    puts [format "clock: %s states at least %.1f ps of insertion, but an output leaves %.1f ps after clk, so its arcs take the registers as clocked at the pin" \
      $lib $shortest $fastest]
    return 0.0
  }
  return [expr {($insertion + $shortest) / 2.0}]
}

array set insertion [list slow [view_insertion $tile_view(slow)] fast [view_insertion $tile_view(fast)]]
proc partition_arrival {corner} {
  set keys [lmap iterm $::partition_pins {key_of $iterm}]
  return [expr {[mean_arrival $keys $corner] + $::insertion($corner)}]
}

# The partitions' insertion grows less from the fast corner to the slow one
# than the top's tree does. Balanced at the slow corner alone, their
# registers stood +3.0 ps from the top's at the fast corner and -32.2 ps at
# the slow one (run quad-route-14), against the 30 ps that the balance check
# allows. The balance therefore brings the mean of the two corners' offsets
# to zero. A positive offset has the partitions late.
proc corner_offset {keys} {
  set sum 0.0
  foreach corner {slow fast} {
    set sum [expr {$sum + [mean_arrival $keys $corner] + $::insertion($corner)
      - [mean_arrival $::top_registers $corner]}]
  }
  return [expr {$sum / 2.0}]
}

proc branch_gap {key} {
  return [expr {-[corner_offset [list $key]]}]
}

set partition_keys [lmap iterm $partition_pins {key_of $iterm}]
estimate_parasitics -placement
if {[corner_offset $partition_keys] > 0} {
  lengthen spine [[$block findInst clock_spine] findITerm A] "" {} [list corner_offset $partition_keys]
} else {
  foreach iterm $partition_pins {
    set branch [string map {u_tile_ clock_branch_} [[$iterm getInst] getName]]
    lengthen $branch [[$block findInst $branch] findITerm A] "" {} [list branch_gap [key_of $iterm]]
  }
}

# A chain stage moves its sinks by 20 to 40 ps. The driver of the early side,
# the four branch buffers or the spine's buffer, is then sized down to the
# size that leaves the smallest offset.
estimate_parasitics -placement
set offset [corner_offset $partition_keys]
if {$offset < 0} {
  set drivers [lmap iterm $partition_pins {$block findInst [string map {u_tile_ clock_branch_} [[$iterm getInst] getName]]}]
} else {
  set drivers [list [$block findInst clock_spine]]
}
set sizes [list [[[lindex $drivers 0] getMaster] getName]]
foreach size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4} {
  lappend sizes [kit_cell $size]
}
set best_size [lindex $sizes 0]
set best_offset $offset
foreach size $sizes {
  foreach driver $drivers {
    $driver swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  set offset [corner_offset $partition_keys]
  if {abs($offset) < abs($best_offset)} {
    set best_size $size
    set best_offset $offset
  }
}
foreach driver $drivers {
  $driver swapMaster [[ord::get_db] findMaster $best_size]
}
estimate_parasitics -placement
puts [format "clock: %s sized to %s, partitions' registers %+.1f ps from the top's over both corners" \
  [join [lmap driver $drivers {$driver getName}] {, }] $best_size [corner_offset $partition_keys]]

# Memories and the AXI4 port registers against the top's other registers
set register_mean [mean_arrival $top_registers slow]
dict for {group pins} $memory_groups {
  lengthen memory_$group [[$block findInst clock_memory_$group] findITerm A] $register_mean \
    [lmap iterm $pins {key_of $iterm}]
}
lengthen axi [[$block findInst clock_axi] findITerm A] $register_mean $axi_keys
lappend top_registers {*}$axi_keys

# CLOCK TREE REPORT
proc arrival_row {label keys} {
  return [format "%-34s %8.1f %8.1f" $label [mean_arrival $keys slow] [mean_arrival $keys fast]]
}

set lines [list [format "%-34s %8s %8s" "late arrival, ps" slow fast]]
foreach name [list {*}[lmap i {0 1 2 3} {set i clock_trunk_$i}] clock_hub clock_feed clock_spine] {
  set pin [get_pins $name/Y]
  dict set sta_pins "$name Y" $pin
  lappend lines [arrival_row "$name output" [list "$name Y"]]
}
foreach iterm $partition_pins {
  set key [key_of $iterm]
  lappend lines [arrival_row "[[$iterm getInst] getName] clk pin" [list $key]]
}
lappend lines [arrival_row "top registers, mean" $top_registers]
lappend lines [arrival_row "AXI4 port registers, mean" $axi_keys]
foreach corner {slow fast} {
  set offset [expr {[partition_arrival $corner] - [mean_arrival $top_registers $corner]}]
  lappend lines [format "partition registers against the top's, %s: %+.1f ps (view insertion midpoint %.1f ps)" \
    $corner $offset $insertion($corner)]
}
foreach corner {slow fast} {
  set arrivals [lmap key $partition_keys {late_arrival $key $corner}]
  lappend lines [format "skew between the partition pins, %s: %.1f ps" $corner \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
set chains [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay_(.*)_[0-9]+$} [$inst getName] -> chain]} {
    dict incr chains $chain
  }
}
dict for {chain stages} $chains {
  lappend lines "delay chain $chain: $stages stages"
}
set stream [open [report_path clock_tree.rpt] w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

# TIMING REPAIR
# The constraints are read again with the tree built, so that clocks
# propagate and the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
detailed_placement
estimate_parasitics -placement
hold_feedthroughs
repair_timing -setup -setup_margin 10
repair_hold 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
connect_supplies $design_power $design_ground

# REPORTS
check_constrained
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_path clock_setup.rpt]
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_path clock_hold.rpt]
report_clock_skew > [report_path clock_skew.rpt]
write_figures 8_clock

save_stage $::env(OUTPUT)
