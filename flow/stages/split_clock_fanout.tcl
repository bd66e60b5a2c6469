# Clock fanout split

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split the loads of a clock buffer that drives more than Liberty's
# fanout limit of 8. The tree builder gave the roots of twelve small
# gated trees at the top 16 or 32 sinks (run record 06), and one in the
# partition 16 (run record 07). Sinks go in groups of up
# to 8, in columns of 60 um and upward in each, each group behind a new
# buffer of the root's kind at its middle.
set fanout_limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend sinks $term
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || [llength $sinks] <= $fanout_limit} {
    continue
  }
  set keyed [lmap term $sinks {
    lassign [[$term getInst] getLocation] x y
    list $term [expr {$x / (60 * $dbu)}] $y
  }]
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set master [[$driver getInst] getMaster]
  set groups [expr {([llength $keyed] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $keyed] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[[$driver getInst] getName]_split$group"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set term [lindex $member 0]
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $term disconnect
      $term connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $branch
      }
    }
  }
  incr split
}
puts "split the loads of $split clock buffers over the fanout limit"
