# bf_part congestion windows

# North-south traffic in the west column, cut beside each SRAM, where the
# column is its only path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set column_x1 [expr {[$core xMin] / $dbu}]
set column_x2 $column_x1
set strip_x1 $column_x1
set cuts {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set column_x2 [expr {[$box xMin] / $dbu}]
    set strip_x1 [expr {[$box xMax] / $dbu}]
    lappend cuts [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
report_crossings "west column, x $column_x1 to $column_x2" $column_x1 0 $column_x2 0 vertical [lsort -real $cuts]

# The strip east of the SRAMs carries the rest
report_crossings "east strip, x $strip_x1 to [expr {[$core xMax] / $dbu}]" $strip_x1 0 [expr {[$core xMax] / $dbu}] 0 vertical [lsort -real $cuts]
