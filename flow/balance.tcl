# Helena-CHN core tree balance

# Tree cell kinds, each from smallest to largest
set balance_kinds {
  {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
   sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
}

# Least gain per step (ns), changes per cell, steps
set balance_gain 0.001
set balance_cell_changes 2
set balance_steps 300

# The session holds ss and ff, so a pin's min arrival comes from ff. Take the
# earliest early arrival at ss as the earliest late one times the ratio of the
# constraints' early and late derates.
set balance_early_ratio [expr {0.95 / 1.05}]

# Collect the clk register and macro clock pins
proc balance_sinks {} {
  return [all_registers -clock clk -clock_pins]
}

# Measure the spread as the clock report reads skew with OCV, without the
# common path's credit, which changes little between steps
proc balance_spread {sinks} {
  set latest 0.0
  set earliest 1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
  }
  set spread [expr {$latest - $::balance_early_ratio * $earliest}]
  return [list $spread $latest $earliest $latest_pin $earliest_pin]
}

# Find the cell driving a pin's net, NULL at a port
proc balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Find a tree cell's clock input and output
proc balance_input {inst} {
  set input [$inst findITerm CLK]
  return [expr {$input eq "NULL" ? [$inst findITerm A] : $input}]
}
proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Read the worst slew on a pin's net
proc balance_slew {iterm} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Give a cell's slew limit: the tree stage's sink limit where it drives a
# register or macro clock pin, else 90% of the 0.40 ns limit on tree nets.
# The tree stage builds to 80%, which leaves room for routing that this
# stage has already done.
set balance_tree_slew_limit 0.36
proc balance_slew_limit {inst} {
  foreach iterm [[[balance_output $inst] getNet] getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && ![balance_tree_cell $other] &&
        ![string match *__diode_* [[$other getMaster] getName]]} {
      return $::sink_slew_limit
    }
  }
  return $::balance_tree_slew_limit
}
proc balance_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  foreach kind $::balance_kinds {
    if {$master in $kind} {
      return 1
    }
  }
  return 0
}

# List a master's neighbours in its kind, larger first
proc balance_neighbours {master} {
  foreach kind $::balance_kinds {
    set index [lsearch -exact $kind $master]
    if {$index >= 0} {
      return [lmap other [list [lindex $kind [expr {$index + 1}]] [lindex $kind [expr {$index - 1}]]] {
        if {$other eq ""} continue
        set other
      }]
    }
  }
  return {}
}

# Walk up from the latest sink (towards -1) or the earliest (+1) and resize
# the first cell that shrinks the spread or moves the sink by the gain. Try
# both neighbours, because a smaller clkbuf can be faster on a light net.
proc balance_step {sinks towards state} {
  lassign $state spread latest earliest latest_pin earliest_pin
  set pin [expr {$towards < 0 ? $latest_pin : $earliest_pin}]
  set before [get_property $pin arrival_max_rise]
  set inst [balance_driver [sta::sta_to_db_pin $pin]]
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$name ni $::balance_fixed && (![dict exists $::balance_counts $name] || [dict get $::balance_counts $name] < $::balance_cell_changes)} {
      set input_before [balance_slew [balance_input $inst]]
      set output_before [balance_slew [balance_output $inst]]
      set output_limit [expr {max($output_before, [balance_slew_limit $inst])}]
      set input_limit [expr {max($input_before, $::balance_tree_slew_limit)}]
      foreach other [balance_neighbours $master] {
        $inst swapMaster [[ord::get_db] findMaster $other]
        set new_state [balance_spread $sinks]
        set new_spread [lindex $new_state 0]
        set moved [expr {$towards * ([get_property $pin arrival_max_rise] - $before)}]
        if {$new_spread <= $spread && ($spread - $new_spread >= $::balance_gain || $moved >= $::balance_gain) &&
            [balance_slew [balance_output $inst]] <= $output_limit && [balance_slew [balance_input $inst]] <= $input_limit} {
          dict incr ::balance_counts $name
          dict incr ::balance_changes "[string map {sky130_fd_sc_hd__ {}} $master] to [string map {sky130_fd_sc_hd__ {}} $other]"
          puts [format "Balance: %s %s to %s for %s, spread %.3f ns, late arrivals %.3f to %.3f ns" $name \
            $master $other [get_full_name $pin] $new_spread [lindex $new_state 2] [lindex $new_state 1]]
          return $new_state
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    set inst [balance_driver [balance_input $inst]]
  }
  return {}
}

# Upsize each cell that drives clk sinks while its routed sink net is over
# the sink limit. The tree stage meets that limit on placement estimates.
# In release 1.2, routing left clk_leaf_313_out at 0.198 ns on this stage's
# extraction and at 0.217 ns at sign-off, 3 ps under the clock report's
# 0.22 ns. The input net is held as in a walk step, and an upsized cell is
# not resized again by the walk.
proc balance_sink_nets {sinks} {
  set drivers {}
  foreach pin $sinks {
    set inst [balance_driver [sta::sta_to_db_pin $pin]]
    if {$inst ne "NULL" && [balance_tree_cell $inst] && [$inst getName] ni $::balance_fixed} {
      dict set drivers [$inst getName] $inst
    }
  }
  set repaired 0
  set left {}
  dict for {name inst} $drivers {
    set output_before [balance_slew [balance_output $inst]]
    if {$output_before <= $::sink_slew_limit} continue
    set input_limit [expr {max([balance_slew [balance_input $inst]], $::balance_tree_slew_limit)}]
    set master [[$inst getMaster] getName]
    set output $output_before
    while {$output > $::sink_slew_limit} {
      set larger ""
      foreach kind $::balance_kinds {
        set index [lsearch -exact $kind [[$inst getMaster] getName]]
        if {$index >= 0} {
          set larger [lindex $kind [expr {$index + 1}]]
        }
      }
      if {$larger eq ""} break
      set previous [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      set new_output [balance_slew [balance_output $inst]]
      if {$new_output >= $output || [balance_slew [balance_input $inst]] > $input_limit} {
        $inst swapMaster [[ord::get_db] findMaster $previous]
        break
      }
      set output $new_output
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr repaired
      dict set ::balance_counts $name $::balance_cell_changes
      puts [format "Balance: %s %s to %s for its sink net, %.3f to %.3f ns" $name $master \
        [[$inst getMaster] getName] $output_before $output]
    }
    if {$output > $::sink_slew_limit} {
      lappend left [format "%s %.3f ns" $name $output]
    }
  }
  puts "Balance: $repaired cell(s) upsized for their sink nets; over the sink limit still: [expr {[llength $left] ? [join $left {, }] : {none}}]"
}

# Resize on the latest branch, else on the earliest, until neither helps
proc balance_clock_tree {} {
  set sinks [balance_sinks]

  # Leave the east leaf alone, because it launches both the lanes and
  # east_clk. Its gate moves both alike, and the lane window is checked on
  # its own after this stage.
  set east_leaf [$::block findInst clk_east_leaf]
  if {$east_leaf eq "NULL"} {
    error "balance: clk_east_leaf is missing"
  }
  set ::balance_fixed [list clk_east_leaf]
  set ::balance_counts {}
  set ::balance_changes {}
  balance_sink_nets $sinks
  set state [balance_spread $sinks]
  lassign $state spread latest earliest
  puts [format "Balance: %d clk sinks, late arrivals at ss %.3f to %.3f ns, spread %.3f ns" \
    [llength $sinks] $earliest $latest $spread]
  set steps 0
  while {$steps < $::balance_steps} {
    set new_state [balance_step $sinks -1 $state]
    if {![llength $new_state]} {
      set new_state [balance_step $sinks 1 $state]
    }

    if {![llength $new_state]} break
    set state $new_state
    incr steps
  }
  lassign $state spread latest earliest latest_pin earliest_pin
  puts [format "Balance: %d cell(s) resized, late arrivals at ss %.3f to %.3f ns, spread %.3f ns; %s" \
    $steps $earliest $latest $spread $::balance_changes]
  puts "Balance: latest [get_full_name $latest_pin], earliest [get_full_name $earliest_pin]"
}
