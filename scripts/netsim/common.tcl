# Netlist simulation procedures

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
set work [expr {[info exists ::env(NETSIM_WORK)] ? $::env(NETSIM_WORK) : [file join build netsim]}]
file mkdir $work
set cell_library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_models [lsort [glob tb/models/RM_IHPSG13_1P_*.v]]
set threads [expr {[info exists ::env(NETSIM_THREADS)] ? $::env(NETSIM_THREADS) : 3}]

proc note {message} {
  puts "[clock format [clock seconds] -format %H:%M:%S]  $message"
  flush stdout
}

# Print the verdict and leave with its status
proc verdict {check passed detail} {
  puts "[string toupper $check] [expr {$passed ? "PASS" : "FAIL"}]: $detail"
  exit [expr {$passed ? 0 : 1}]
}

proc require_file {check path} {
  if {![file isfile $path]} {
    verdict $check 0 "missing $path"
  }
}

# Run a command with a time limit, its output to a log. Returns the exit
# status, with 124 for a time-out.
proc run_logged {seconds log args} {
  set started [clock milliseconds]
  set status [catch {exec timeout $seconds {*}$args >& $log} message options]
  set ::elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
  if {$status == 0} {
    return 0
  }
  set code [lindex [dict get $options -errorcode] 0]
  if {$code eq "CHILDSTATUS"} {
    return [lindex [dict get $options -errorcode] 2]
  }
  return -1
}

proc lines_of {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return [split $text "\n"]
}

# RTL files in the order that a design file lists them
proc design_files {check path} {
  require_file $check $path
  set text [join [lines_of $path] "\n"]
  if {![regexp {"files":\s*\[([^\]]*)\]} $text -> listed]} {
    verdict $check 0 "no file list in $path"
  }
  set files [regexp -all -inline {[^"\s,]+\.s?v} $listed]
  foreach file $files {
    require_file $check $file
  }
  return $files
}

# Take a netlist as it is, or write it from a database
proc netlist_of {check path name} {
  global work
  require_file $check $path
  if {[file extension $path] ne ".odb"} {
    return $path
  }
  set stem [file rootname [file tail $path]]
  if {![string match $name* $stem]} {
    set stem ${name}_$stem
  }
  set netlist [file join $work netlists $stem.v]
  file mkdir [file dirname $netlist]
  note "writing $netlist from $path"
  set ::env(NETSIM_DATABASE) $path
  set ::env(NETSIM_NETLIST) $netlist
  file delete $netlist
  if {[run_logged 600 $netlist.log openroad -no_init -exit scripts/netsim/write_netlist.tcl] != 0 || ![file isfile $netlist]} {
    verdict $check 0 "no netlist written from $path, see $netlist.log"
  }
  return $netlist
}

# Cell models from the kit's Liberty, with the project's model of the
# clock gate, whose Liberty function is a state table
proc cell_models {check} {
  global work cell_library
  set models [file join $work cells sg13g2_cells.v]
  if {[file isfile $models] && [file mtime $models] >= [file mtime $cell_library]} {
    return [list $models tb/cells/sg13g2_slgcp_1.v]
  }
  file mkdir [file dirname $models]
  note "cell models from [file tail $cell_library]"
  if {[run_logged 300 $models.log yosys -q -p "read_liberty -ignore_miss_func $cell_library; write_verilog -noattr $models.tmp"] != 0} {
    verdict $check 0 "Yosys wrote no cell models, see $models.log"
  }
  file rename -force $models.tmp $models
  return [list $models tb/cells/sg13g2_slgcp_1.v]
}

# Build a testbench with Verilator. The testbench's main process is one
# coroutine of over 100,000 lines, which takes too long at -Os, so the C++
# is built at -O1 with functions split.
proc verilate {check name top files {options {}}} {
  global work threads
  set directory [file join $work $name]
  file delete -force $directory
  file mkdir $directory
  set log [file join $directory build.log]
  note "building $name with Verilator"
  set status [run_logged 3600 $log verilator --binary --timing --timescale 1ns/1ps -j $threads \
      --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir [file join $directory obj] \
      --top-module $top -o simulation {*}$options {*}$files]
  set binary [file join $directory obj simulation]
  if {$status != 0 || ![file executable $binary]} {
    verdict $check 0 "$name did not build (status $status), see $log"
  }
  note "built $name in $::elapsed s"
  return $binary
}
