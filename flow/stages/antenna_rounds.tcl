# Antenna repair on routed wires

# Protect what the antenna check finds and route again, for the given
# number of rounds, and keep each round's database, so that a round that
# does not converge leaves the one before it. The diodes need the fillers
# out of the rows while they are placed.
proc repair_routed_antennas {stem rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set antenna_nets [check_antennas]
    puts "antenna round $round: $antenna_nets nets"
    if {$antenna_nets == 0} {
      break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement $::filler_cells
    detailed_route -output_drc ${stem}_drc.rpt -output_maze ${stem}_maze.log -verbose 1
    write_db ${stem}_round$round.odb
  }
  check_antennas -report_file ${stem}_antennas.rpt
}
