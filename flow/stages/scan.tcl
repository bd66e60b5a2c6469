# Scan replacement

source flow/stages/common.tcl
open_stage

# Swap every flip-flop for its scan twin. This must come before the power
# grid, after which scan_replace crashes on this platform.
scan_replace

# Report what is left unscanned
set plain 0
set scanned 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match $scan_flop_family $name]} {
    incr scanned
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
    puts "not replaced: [$inst getName] ($name)"
  }
}
puts "scan flip-flops $scanned, plain flip-flops $plain"
report_design_area

save_stage
