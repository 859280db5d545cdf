# Writes a copy of the quad's database with one feed-through port moved
# 2 um along its edge, off its partition pin, and a copy of the partition's
# netlist with one port buffer swapped for an inverter.
read_db $::env(DB)
set block [ord::get_db_block]

# PORT OFF ITS PIN
set moved ""
foreach bterm [$block getBTerms] {
  if {[string match link_*_in_flit* [$bterm getName]] && [[$bterm getNet] getITermCount] == 1} {
    set moved $bterm
    break
  }
}
if {$moved eq ""} {
  error "damage: no link input port found"
}
set bpin [lindex [$moved getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {2 * [$block getDbUnitsPerMicron]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
if {[$layer getDirection] eq "HORIZONTAL"} {
  set y1 [expr {$y1 + $shift}]
  set y2 [expr {$y2 + $shift}]
} else {
  set x1 [expr {$x1 + $shift}]
  set x2 [expr {$x2 + $shift}]
}
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $moved]
odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
$bpin setPlacementStatus PLACED
puts "damage: [$moved getName] moved 2 um off its partition pin"
write_db $::env(BAD_DB)

# INVERTER FOR A PORT BUFFER
# The first buffer on a link input port of the partition
set stream [open $::env(TILE_NETLIST)]
set text [read $stream]
close $stream
if {![regexp -indices {\n\s*(BUF\w+)\s+\S+\s*\(\s*\.A\(link_\w+_in_flit\[\d+\]\)} $text -> master]} {
  error "damage: no port buffer found in $::env(TILE_NETLIST)"
}
lassign $master first last
set text [string replace $text $first [expr {$first + 3}] INVx]
puts "damage: [string range $text $first $last] in place of a port buffer"
set stream [open $::env(BAD_NETLIST) w]
puts -nonewline $stream $text
close $stream
