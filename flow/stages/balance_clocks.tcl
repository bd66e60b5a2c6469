# Balance other clocks' trees against clk's
#
# Scan shift times clk, pclk and tck as one clock, and the tree builder
# balances each clock alone. At the top, clk's tree carries the
# partitions' own insertion, while pclk's tree in the strip had 0.45 ns
# at the fast corner against clk's 2.58 ns at u_apb's clk-domain capture
# registers, so the APB address and write data, taken from their ports
# by those registers, missed hold in shift by 3.695 ns at the slow corner
# and 1.740 ns at the fast (run record 08); the flow's constraints, at
# speed, cut hold between the clocks and repair none of it.
#
# For each clock in balanced_clocks, this script measures clk's mean
# arrival at the clk-domain registers that take data from the clock's
# ports and registers, and puts a chain of balance_cells between
# the clock's port and its tree until the tree's mean arrival at its own
# registers reaches that target at every corner. Sourced by the clock
# tree stage after the trees are built and legalized and before timing is
# repaired, so that hold inside each clock is repaired against the
# delayed tree.

# Mean arrival of a clock's rising edge at clock pins, at one corner, in
# ns; the mean of early and late at each pin
proc balance_mean_arrival {pins clock corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set values {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] \
              && $scene eq $corner && $name eq $clock} {
          lappend values [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $values] >= 2} {
      set sum [expr {$sum + ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no propagated $clock arrival at the [llength $pins] clock pins at $corner"
  }
  return [list [expr {$sum / $count * 1e9}] $count]
}

# Clock pins of the registers that a clock's tree reaches
proc balance_own_pins {clock} {
  return [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]]
}

# Clock pins of the clk-domain registers that exchange data with a clock:
# those whose data comes from the clock's registers or from input ports
# timed against it (capture), and those whose data its registers take
# (launch)
proc balance_clk_pins {clock} {
  set clk_pins [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    dict set clk_pins [get_full_name [$pin instance]] $pin
  }
  set sources [all_registers -clock [get_clocks $clock] -output_pins -edge_triggered]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ne $clock && [string match $::balance_port_pattern($clock) $name]} {
      lappend sources $port
    }
  }
  set capture [dict create]
  foreach endpoint [get_fanout -from $sources -endpoints_only -flat] {
    if {![catch {get_full_name [$endpoint instance]} name] && [dict exists $clk_pins $name]} {
      dict set capture $name [dict get $clk_pins $name]
    }
  }
  set sinks [all_registers -clock [get_clocks $clock] -data_pins -edge_triggered]
  set launch [dict create]
  foreach startpoint [get_fanin -to $sinks -startpoints_only -flat] {
    if {![catch {get_full_name [$startpoint instance]} name] && [dict exists $clk_pins $name]} {
      dict set launch $name [dict get $clk_pins $name]
    }
  }
  return [list [dict values $capture] [dict values $launch]]
}

# Put count root buffers between the clock's port and the loads of its net,
# at the clock's site in balance_sites (um) where one is given, else at
# the first load
proc balance_insert_chain {clock count first cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set port_net [[$block findBTerm $clock] getNet]
  set loads [$port_net getITerms]
  if {[info exists ::balance_sites($clock)]} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $::balance_sites($clock) x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
  } else {
    set anchor [[lindex $loads 0] getInst]
    lassign [$anchor getLocation] x y
  }
  set tree_net [odb::dbNet_create $block "${clock}_balanced_[expr {$first + $count}]"]
  $tree_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set previous $port_net
  for {set index $first} {$index < $first + $count} {incr index} {
    set inst [odb::dbInst_create $block $master "clkbalance_${clock}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    if {$index < $first + $count - 1} {
      set previous [odb::dbNet_create $block "${clock}_balance_$index"]
      $previous setSigType CLOCK
      [$inst findITerm X] connect $previous
    } else {
      [$inst findITerm X] connect $tree_net
    }
  }
}

set corners {slow fast}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Mean arrival of a clock at its own registers at each corner, with the
# timing brought up to date
proc balance_measure {clock pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach corner $::corners {
    lappend means [lindex [balance_mean_arrival $pins $clock $corner] 0]
  }
  return $means
}

set inserted 0
foreach clock $balanced_clocks {
  lassign [balance_clk_pins $clock] capture launch
  if {![llength [concat $capture $launch]]} {
    puts "balance: no clk-domain register exchanges data with $clock; its tree is left as built"
    continue
  }
  set own [balance_own_pins $clock]
  set targets {}
  foreach corner $corners {
    foreach {side pins} [list capture $capture launch $launch] {
      if {[llength $pins]} {
        lassign [balance_mean_arrival $pins clk $corner] mean count
        puts [format "balance: clk at the %d %s registers of %s: mean %.3f ns (%s)" $count $side $clock $mean $corner]
      }
    }

    # The target is clk's mean arrival at the registers that take data
    # from the clock, since those paths start on ports and registers close
    # to the tree's mean and fail hold first; hold from clk's registers
    # into the clock's keeps the launching register's clock-to-output
    set pins [expr {[llength $capture] ? $capture : $launch}]
    lappend targets [lindex [balance_mean_arrival $pins clk $corner] 0]
  }

  # Insert the cells of balance_cells in turn, coarse to fine. Of each,
  # the first drives the tree's root, or the previous cells, and sets no
  # step; the second drives the first, as every later one drives the
  # next. A coarse cell stays below the target at the corner that needs
  # most; the last cell ends within half its step of it.
  set count 0
  set now [balance_measure $clock $own]
  puts "balance: $clock's [llength $own] registers at [join [lmap value $now {format %.3f $value}] /] ns, target [join [lmap value $targets {format %.3f $value}] /] ns ($corners)"
  set last_cell [lindex $balance_cells end]
  foreach cell $balance_cells {
    set placed 0
    set steps {}
    while {1} {
      set more 0
      if {$placed < 2} {
        foreach target $targets value $now {
          if {$target > $value} {
            set more 1
          }
        }
      } else {
        foreach target $targets value $now step $steps {
          set need [expr {($target - $value) / $step}]
          set more [expr {max($more, $cell eq $last_cell ? int(round($need)) : int(floor($need)))}]
        }
      }
      if {$more == 0} {
        break
      }
      if {$count + $more > 80} {
        error "balance: $clock needs over 80 cells to reach $targets ns"
      }
      balance_insert_chain $clock $more $count $cell
      incr count $more
      incr placed $more
      set last $now
      set now [balance_measure $clock $own]
      if {$placed == 2} {
        set steps [lmap value $now previous $last {expr {$value - $previous}}]
        foreach step $steps {
          if {$step <= 0.0} {
            error "balance: a $cell on $clock added no delay ($step ns)"
          }
        }
        puts "balance: a $cell adds [join [lmap value $steps {format %.3f $value}] /] ns"
      }
      puts "balance: $clock with $count cells at [join [lmap value $now {format %.3f $value}] /] ns"
    }
  }
  incr inserted $count
  puts "balance: $clock took $count cells; its registers at [join [lmap value $now {format %.3f $value}] /] ns against [join [lmap value $targets {format %.3f $value}] /] ns ($corners)"
}
puts "balance: $inserted cells inserted"

# Partitions' clock pins
#
# The tree builder balances a partition's clock pin against the top's
# registers by the clock tree paths of the partition's Liberty, whose
# longest (3.26 to 3.37 ns at the slow corner in record 08's view) runs
# about 0.8 ns beyond the registers' mean latency (2.52 ns). With the
# top's tree legalized, the partitions' registers stood 0.97 to 1.19 ns
# before the top registers' mean arrival at the slow corner, and up to
# 1.122 ns on the final top of run record 08. For each partition in
# balanced_partitions, this part puts a chain of balance_buffer cells in
# front of its clock pin, as many as bring the pin's arrival plus the
# partition's mean register latency nearest to the top registers' mean
# arrival at both corners. The mean latency of each corner is written with
# the partition's timing view, and balanced_partitions names the
# instances.

# Clock pins of the top's own registers
proc balance_top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Put count buffers between a pin and the net that drives it
proc balance_insert_at_pin {inst_name pin_name count first} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_buffer]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [expr {[$box yMax] + 2000}]
  set previous $net
  set tag [string map {/ _} $inst_name]
  $iterm disconnect
  for {set index $first} {$index < $first + $count} {incr index} {
    set inst [odb::dbInst_create $block $master "clkbalance_${tag}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${tag}_clk_balance_$index"]
    $previous setSigType CLOCK
    [$inst findITerm X] connect $previous
  }
  $iterm connect $previous
}

if {[info exists balanced_partitions]} {
  set inside {}
  foreach corner $corners {
    set file $partition_views/${partition}_${corner}_latency.txt
    set channel [open $file]
    set value [string trim [read $channel]]
    close $channel
    if {![string is double -strict $value] || $value <= 0.0} {
      error "balance: no latency in $file"
    }
    lappend inside $value
  }
  puts "balance: ${partition}'s mean register latency [join $inside /] ns ($corners)"
  set partition_latencies {}
  foreach inst_name $balanced_partitions {
    lappend partition_latencies $inst_name $inside
  }
  set balanced_partitions $partition_latencies
  set top_pins [balance_top_register_pins]
  set targets {}
  foreach corner $corners {
    lappend targets [lindex [balance_mean_arrival $top_pins clk $corner] 0]
  }
  puts "balance: top registers' mean clk arrival [join [lmap value $targets {format %.3f $value}] /] ns ($corners)"
  set counts [dict create]
  set arrivals [dict create]
  foreach {inst_name inside} $balanced_partitions {
    set pin [get_pins $inst_name/clk]
    set values {}
    foreach corner $corners latency $inside {
      lappend values [expr {[lindex [balance_mean_arrival [list $pin] clk $corner] 0] + $latency}]
    }
    dict set arrivals $inst_name $values
    dict set counts $inst_name 0
    puts "balance: $inst_name's registers at [join [lmap value $values {format %.3f $value}] /] ns"
  }

  # Two single buffers give each pin's step at each corner; the count
  # that leaves the smallest worst error at the two corners follows
  set steps [dict create]
  foreach round {1 2} {
    foreach {inst_name inside} $balanced_partitions {
      balance_insert_at_pin $inst_name clk 1 [dict get $counts $inst_name]
      dict incr counts $inst_name
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach {inst_name inside} $balanced_partitions {
      set pin [get_pins $inst_name/clk]
      set values {}
      foreach corner $corners latency $inside {
        lappend values [expr {[lindex [balance_mean_arrival [list $pin] clk $corner] 0] + $latency}]
      }
      if {$round == 2} {
        dict set steps $inst_name [lmap value $values previous [dict get $arrivals $inst_name] {expr {$value - $previous}}]
      }
      dict set arrivals $inst_name $values
    }
  }
  foreach {inst_name inside} $balanced_partitions {
    set best 0
    set best_error inf
    for {set more 0} {$more <= 60} {incr more} {
      set error 0.0
      foreach value [dict get $arrivals $inst_name] step [dict get $steps $inst_name] target $targets {
        set error [expr {max($error, abs($value + $more * $step - $target))}]
      }
      if {$error < $best_error} {
        set best $more
        set best_error $error
      }
    }
    if {$best > 0} {
      balance_insert_at_pin $inst_name clk $best [dict get $counts $inst_name]
      dict incr counts $inst_name $best
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach {inst_name inside} $balanced_partitions {
    set pin [get_pins $inst_name/clk]
    set values {}
    foreach corner $corners latency $inside {
      lappend values [expr {[lindex [balance_mean_arrival [list $pin] clk $corner] 0] + $latency}]
    }
    puts "balance: $inst_name took [dict get $counts $inst_name] buffers; its registers at [join [lmap value $values {format %.3f $value}] /] ns against [join [lmap value $targets {format %.3f $value}] /] ns"
  }
}

