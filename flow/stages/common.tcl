# Stage set-up

set level $::env(LEVEL)
source flow/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)

# Read both repair corners
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Open the previous stage's database with the flow constraints
proc open_stage {} {
  read_libraries
  read_db $::env(STAGE_INPUT)

  # Once the tree is built, the port budgets count from the registers'
  # mean clock arrival, which the constraints read with clocks propagated
  if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
}

# Name the instances and nets that repair clones without a '/', which a
# SPEF reader takes for a step down the hierarchy: the top's ECO sessions
# read no parasitics for the clone of u_linebuf/u_position_gate/u_gate
# and its output net (run record 12)
proc rename_clones {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clone_\d+_} $name] && [string first / $name] >= 0} {
      $inst rename [string map {/ _} $name]
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clonenet_\d+_} $name] && [string first / $name] >= 0} {
      $net rename [string map {/ _} $name]
      incr renamed
    }
  }
  if {$renamed} {
    puts "renamed $renamed cloned instances and nets"
  }
}

# Connect the supplies of added cells and write the stage's database
proc save_stage {} {
  rename_clones
  global_connect
  file mkdir [file dirname $::env(STAGE_OUTPUT)]
  write_db $::env(STAGE_OUTPUT)
  puts "wrote $::env(STAGE_OUTPUT)"
}

# Report slack and design size
proc report_stage {title} {
  puts "== $title"
  report_design_area
  report_wns -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
}

# Instance paths of the synchronizers, read from the synthesized netlist,
# whose module names carry each instance's path, dots for every level
proc synchronizer_paths {{modules {}}} {
  if {![llength $modules]} {
    set modules $::synchronizer_modules
  }
  set channel [open build/$::level/synth.v]
  set text [read $channel]
  close $channel
  set paths {}
  foreach module $modules {
    foreach {match path} [regexp -all -inline -line "^\\s*\\\\$module\\\$$::design\\.(\\S+)\\s" $text] {
      lappend paths $path
    }
  }
  return [lsort -unique $paths]
}

# The dotted path of an instance's parent, as synchronizer_paths gives it
proc parent_path {inst} {
  return [string map {/ . \\ {}} [file dirname [$inst getName]]]
}

# Size up the buffer tree that repair builds behind each reset
# synchronizer. repair_design builds it of buf_1 cells: in the partition,
# 87 of its 91 buffers, 7 levels deep to 542 reset pins, and behind the
# top's core reset 274 of 290, 11 levels deep to 1,670 pins. Routed, the
# partition's chain took 6.5 ns at 0.8 to 0.96 ns of slew and missed setup
# into a clock gate's enable by 0.065 ns (run record 11, build P3). Every
# buffer of the tree, followed from the synchronizer's outputs through
# buffers alone, becomes at least the given size.
proc strengthen_reset_trees {{module bf_reset_sync} {size 8}} {
  set block [ord::get_db_block]
  set paths [synchronizer_paths [list $module]]
  set inside {}
  foreach inst [$block getInsts] {
    set dotted [string map {/ . \\ {}} [$inst getName]]
    foreach path $paths {
      if {[string first "$path." $dotted] == 0} {
        dict set inside [$inst getName] $path
      }
    }
  }
  set total 0
  foreach path $paths {
    # Nets that leave the synchronizer
    set queue {}
    dict for {name owner} $inside {
      if {$owner ne $path} {
        continue
      }
      foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![dict exists $inside [[$load getInst] getName]]} {
            lappend queue $net
            break
          }
        }
      }
    }
    set buffers {}
    set sinks 0
    set depth 0
    while {[llength $queue]} {
      set next {}
      foreach net [lsort -unique $queue] {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {![regexp {^(sg13g2_buf_)(\d+)$} [[$inst getMaster] getName] -> prefix strength]} {
            incr sinks
            continue
          }
          lappend buffers [list $inst $prefix $strength]
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend next [$term getNet]
            }
          }
        }
      }
      if {[llength $next]} {
        incr depth
      }
      set queue $next
    }
    set resized 0
    foreach entry $buffers {
      lassign $entry inst prefix strength
      if {$strength < $size} {
        replace_cell [get_cells [$inst getName]] $prefix$size
        incr resized
      }
    }
    puts [format "reset tree %s: %d buffers %d levels deep to %d pins, %d sized up to %s%d" \
      $path [llength $buffers] $depth $sinks $resized sg13g2_buf_ $size]
    incr total $resized
  }
  if {![llength $paths]} {
    error "no $module synchronizer in the netlist"
  }
  return $total
}
