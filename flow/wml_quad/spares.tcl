source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/wml_quad/setup.tcl
source flow/scan/stitch.tcl

read_kit_lefs $design_macro_lefs
open_stage $::env(INPUT) slow

set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]

# GROUPS
# Regular groups sit where the logic is, every logic cell within 23 um of
# one, and take clk. The top's logic is thin and spread along the spine and
# the edges, so reach sets the number of groups, about 60, and a group is
# kept small: one cell of each kind, and a scan flop in every fourth group.
# In run quad-route-5s, groups with two or three gates of each kind and a
# flop each came to 6.95% of the cell area. The kit has no two-input mux, so
# AO22x1 with a spare inverter stands in. The grid of squares that places
# one group each shrinks from a 30 um pitch until the groups come to 3% of
# the cell area.
set spare_recipe {INVx1 1 NAND2x1 1 NOR2x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1}
set spare_flop_recipe {SDFHx1 1}
set spare_flop_every 4
set spare_respin_recipe {SDFHx1 3 NAND2x1 2 NOR2x1 1 INVx1 1}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set recipe_area 0.0
foreach {base count} $spare_recipe {
  set recipe_area [expr {$recipe_area + $count * [master_area [[ord::get_db] findMaster [kit_cell $base]]]}]
}
set needed [expr {int(ceil(0.03 * $cell_area / $recipe_area)) - 2}]
for {set pitch 30.0} {$pitch > 10.0} {set pitch [expr {$pitch - 2.5}]} {
  set spots [spare_group_spots $pitch 23]
  if {[llength $spots] >= $needed} {
    break
  }
}
puts [format "spares: %d groups on a %.1f um grid" [llength $spots] $pitch]

set groups {}
set index 0
foreach spot $spots {
  set cells $spare_recipe
  if {$index % $spare_flop_every == 0} {
    lappend cells {*}$spare_flop_recipe
  }
  lappend groups [format spare_%02d $index] $spot $cells $clk_net
  incr index
}

# Revision A1's sticky error flag needs three flops on each clock, so the
# group by the AXI4 R channel registers and the pclk group by the STATUS
# register carry three flops.
lappend groups spare_axi_r [cells_centre $axi_r_cells] \
  [concat $spare_recipe $spare_respin_recipe] $clk_net
lappend groups spare_status [cells_centre $status_cells] \
  [concat $spare_recipe $spare_respin_recipe] $pclk_net

# insert_spare_groups marks each tie net dont_touch before its gates join it,
# and gives every group one clock, so the groups are built here from its
# parts. Gate inputs hang on the group's tie cell, and a flop takes its
# clock and a tied D. Repair has already buffered the scan enable, so a
# spare flop takes the enable branch of the nearest flop.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

proc nearest_enable {x y} {
  set best ""
  foreach inst $::flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm SE] getNet]
}

set held {}
foreach {name spot cells clock} $groups {
  lassign $spot x y
  set enable_net [nearest_enable $x $y]
  set ties [add_ties $name $x $y]
  lappend held {*}$ties
  set ties [list [lindex $ties 1] [lindex $ties 3]]
  array unset serial
  foreach {base count} $cells {
    for {set i 0} {$i < $count} {incr i} {
      set cell_name ${name}_[string tolower $base]_[expr {[incr serial($base)] - 1}]
      set inst [add_spare_cell $cell_name [kit_cell $base] $x $y $ties]
      if {[string match SDF* $base]} {
        foreach {pin net} [list CLK $clock SE $enable_net] {
          [$inst findITerm $pin] disconnect
          [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SI] disconnect
      } else {
        lappend held $inst
      }
    }
  }
}

# global_connect skips dont_touch instances, so the spares are held only
# once their supply pins are on the nets. Flops stay free, or the tree
# builder stops on them.
connect_supplies $design_power $design_ground
foreach object $held {
  $object setDoNotTouch 1
}

set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spares: %d groups, %.1f um2, %.1f%% of the cell area" \
  [expr {[llength $groups] / 4}] $spare_area [expr {100 * $spare_area / $cell_area}]]
puts [format "spares: every logic cell within %.1f um of a group" [spare_reach spare]]

# SCAN CHAINS
# scan_in[32] to [34] are the top's clk chains and scan_in[35] its pclk
# chain, so each clock's flops are stitched apart: in a serpentine over
# 5.4 um bands of the spine, cut into chains of equal length. A gated clock
# is traced back through its clock gate to the port's net.
proc clock_root {net} {
  while {1} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$row * 100000000 + $along}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# A chain's first flop takes its scan input and its last drives its scan
# output, so sign-off counts both among the port registers, whose clock
# arrivals must lie within the port skew of their mean. The spare flops hang
# on the leaves of their groups, and the first flop of chain 32 in run
# quad-route-7 was spare_16_sdfhx1_0, 65 ps after that mean at SS. The
# nearest other flop therefore takes each end of a chain.
proc ends_without_spares {members} {
  set count [llength $members]
  for {set first 0} {$first < $count && [string match spare_* [[lindex $members $first] getName]]} {incr first} {}
  if {$first > 0 && $first < $count} {
    set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
  }
  for {set last [expr {$count - 1}]} {$last >= 0 && [string match spare_* [[lindex $members $last] getName]]} {incr last -1} {}
  if {$last >= 0 && $last < $count - 1} {
    set flop [lindex $members $last]
    set members [concat [lreplace $members $last $last] [list $flop]]
  }
  return $members
}

set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set domain_flops [dict create [$clk_net getName] {} [$pclk_net getName] {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domain_flops [[clock_root [[$inst findITerm CLK] getNet]] getName] $inst
  }
}
if {[dict size $domain_flops] != 2} {
  error "scan: flops on clocks other than clk and pclk: [dict keys $domain_flops]"
}
foreach {clock chains} [list [$clk_net getName] {32 33 34} [$pclk_net getName] {35}] {
  set flops [serpentine [dict get $domain_flops $clock] $band]
  set count [llength $flops]
  foreach chain $chains part [lsearch -all $chains *] {
    set first [expr {$part * $count / [llength $chains]}]
    set last [expr {($part + 1) * $count / [llength $chains] - 1}]
    set previous [port_side_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst [ends_without_spares [lrange $flops $first $last]] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    retie [buffered_output_net [$block findBTerm "scan_out\[$chain\]"]] $previous
    puts "scan: chain $chain on $clock has [expr {$last - $first + 1}] flops"
  }
}

estimate_parasitics -placement
save_stage $::env(OUTPUT)
