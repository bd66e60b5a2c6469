# athwart_bf congestion windows

# East-west traffic in the strip between the partitions and the fuse
# keep-out, cut where the keep-out begins and halfway along it
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set partition_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / $dbu)}]
  }
}
lassign $fuse_keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
report_crossings "strip below the keep-out, y $partition_top to $keepout_y1" \
  0 $partition_top 0 $keepout_y1 horizontal [list [expr {$keepout_x1 + 1.0}] [expr {($keepout_x1 + $keepout_x2) / 2}]]

# North-south traffic in the band just west of the keep-out
report_crossings "band west of the keep-out, x [expr {$keepout_x1 - 200}] to $keepout_x1" \
  [expr {$keepout_x1 - 200}] 0 $keepout_x1 0 vertical [list [expr {$keepout_y1 - 30}] [expr {($keepout_y1 + $keepout_y2) / 2}]]
