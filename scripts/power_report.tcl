# Helena-CHN power report

proc to_mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}

# Read one pin's activity entry as toggles a second and high share
proc simulated_activity {pin} {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($key)]} {
    error "no activity for [get_full_name $pin] ($key) in the activity file"
  }
  lassign $::so::activity($key) rate duty
  if {![string is double -strict $rate] || ![string is double -strict $duty]} {
    error "unparsed activity for $key: $::so::activity($key)"
  }
  list $rate $duty
}

# Read a clock pin's internal energy per rising and falling edge, in joules
proc edge_energy {text pin joules} {
  if {![regexp -indices "pin\\s*\\(\\s*$pin\\s*\\)\\s*\[\{\]" $text found]} {
    error "no pin $pin in the SRAM view"
  }
  set body ""
  set depth 0
  for {set index [lindex $found 0]} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
      set body [string range $text [lindex $found 0] $index]
      break
    }
  }
  if {$body eq ""} {
    error "pin $pin in the SRAM view has no closing brace"
  }

  # Read each edge's energies
  set energy {}
  foreach edge {rise fall} {
    set values [regexp -all -inline "${edge}_power\\s*\\(\\s*scalar\\s*\\)\\s*\[\{\]\\s*values\\s*\\(\\s*\"(\[^\"\]+)\"" $body]
    set values [lmap {all value} $values {string trim $value}]
    if {![llength $values]} {
      error "no scalar internal ${edge}_power on $pin in the SRAM view"
    }
    foreach value $values {
      if {![string is double -strict $value]} {
        error "unparsed ${edge}_power '$value' on $pin in the SRAM view"
      }
    }

    # Stop on energies that depend on the pin states, because the sum below
    # would have to weight each when condition as the timer does
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$high - $low > 1e-6 * abs($high)} {
      error "$pin ${edge}_power differs between its when conditions ($low to $high)"
    }
    lappend energy [expr {$high * $joules}]
  }
  return $energy
}

if {[catch {
  # Read sign-off's figures
  set signoff $::env(POWER_SIGNOFF)
  set json [open $signoff/report.json]
  set report_text [read $json]
  close $json
  set signoff_mw {}
  foreach key {power_mw clock_power_mw macro_power_mw} {
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report_text -> value] || ![string is double -strict $value]} {
      error "no $key in $signoff/report.json"
    }
    dict set signoff_mw $key $value
  }
  puts "Read [join [lmap {key value} $signoff_mw {format "%s %.3f" $key $value}] {, }] from $signoff/report.json"

  # Load the database, constraints and parasitics
  source scripts/clock_session.tcl

  # Annotate the simulated activity that sign-off computed its power with.
  # The file fills the ::so namespace with toggle rates and duty cycles by
  # pin name, then sets every pin and port that it names.
  set activity $signoff/activity/activity.tcl
  puts "Reading pin activity from $activity"
  namespace eval ::so {}
  source $activity
  utl::redirectStringBegin
  report_activity_annotation
  set annotation [utl::redirectStringEnd]
  if {![regexp {input\s+([0-9]+)} $annotation -> annotated] || $annotated == 0} {
    error "no pin activity set from $activity"
  }
  regexp {unannotated\s+([0-9]+)} $annotation -> unannotated
  puts "Activity on $annotated pins and ports, $unannotated left to propagation"

  # Report the power groups
  utl::redirectStringBegin
  report_power -digits 6
  set power_text [utl::redirectStringEnd]
  puts $power_text
  if {![string match "*(Watts)*" $power_text]} {
    error "report_power gave no power in watts"
  }
  set groups {}
  set number {([-+0-9.eE]+)}
  foreach line [split $power_text \n] {
    if {[regexp "^(\[A-Za-z\]\[A-Za-z \]*\[a-z\])\\s+$number\\s+$number\\s+$number\\s+$number" \
        $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Clock Total} {
    if {![dict exists $groups $group]} {
      error "report_power gave no $group line"
    }
  }

  # Count the clock tree cells by kind
  set kinds {
    buffer {clkbuf_* buf_*}
    inverter {clkinv_* clkinvlp_* inv_*}
    "clock gate" {dlclkp_* sdlclkp_*}
    "delay cell" {clkdlybuf4s* dlygate* dlymetal*}
  }
  set tree {}
  set tree_count {}
  set tree_power {}
  foreach kind [dict keys $kinds] {
    dict set tree_count $kind 0
    dict set tree_power $kind 0.0
  }
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
      set kind other
      dict for {name patterns} $kinds {
        foreach pattern $patterns {
          if {[string match $pattern $master]} {
            set kind $name
          }
        }
      }
      if {$kind eq "other"} {
        set kind "other ($master)"
      }
      set name [$inst getName]
      if {[dict exists $tree $name]} continue
      dict set tree $name $kind
    }
  }
  if {![dict size $tree]} {
    error "no clock tree cells found"
  }
  dict for {name kind} $tree {
    set sta_inst [get_cells -quiet $name]
    if {[llength $sta_inst] != 1} {
      error "clock tree cell $name not found by the timer"
    }
    dict incr tree_count $kind
    lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
    if {![dict exists $tree_power $kind]} {
      dict set tree_power $kind 0.0
    }
    dict set tree_power $kind [expr {[dict get $tree_power $kind] + $total}]
  }

  # Compare the clock pins' activity with the simulation. The timer gives a
  # clock pin the clock's own rate unless the activity reaches it through
  # propagation, so a gated branch could count as running.
  set compared 0
  set differing {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName /]]
      set key [string map {\\ {} / .} [get_full_name $pin]]
      if {[llength $pin] != 1 || ![info exists ::so::activity($key)]} continue
      incr compared
      set simulated [lindex $::so::activity($key) 0]
      set used [lindex [get_property $pin activity] 0]
      if {abs($used - $simulated) > 0.01 * max($simulated, 1.0)} {
        lappend differing "[get_full_name $pin] $used against $simulated"
      }
    }
  }
  set misses {}
  if {[llength $differing]} {
    lappend misses "[llength $differing] of $compared clock pins are not at their simulated toggle rate,\
      first [lindex $differing 0]"
  } else {
    puts "Clock tree cells: [dict size $tree], every one of $compared clock net pins at its simulated toggle rate"
  }

  # Read the view's energy per clock edge. Liberty gives internal energy in
  # its capacitance unit times its voltage unit squared.
  set view [open $sram_lib]
  set view_text [read $view]
  close $view
  if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)} [string tolower $view_text] \
      -> capacitance_count capacitance_unit]} {
    error "no capacitive_load_unit in $sram_lib"
  }
  if {![regexp {voltage_unit\s*:\s*"([0-9.]+)(mv|v)"} [string tolower $view_text] -> voltage_count voltage_unit]} {
    error "no voltage_unit in $sram_lib"
  }
  set farads [expr {$capacitance_count * [dict get {ff 1e-15 pf 1e-12} $capacitance_unit]}]
  set volts [expr {$voltage_count * [dict get {mv 1e-3 v 1.0} $voltage_unit]}]
  set joules [expr {$farads * $volts * $volts}]
  set port_energy {}
  foreach port {clk0 clk1} {
    dict set port_energy $port [edge_energy $view_text $port $joules]
  }

  # Find the macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set name [$inst getName]
    if {[string match u_snap_* $name]} {
      dict set macros $name snapshot
    } elseif {[string match u_spec_* $name]} {
      dict set macros $name spectrum
    } else {
      error "SRAM $name is in neither the snapshot nor the spectrum bank"
    }
  }
  set bank_sizes [lmap bank {snapshot spectrum} {llength [lsearch -all [dict values $macros] $bank]}]
  if {$bank_sizes ne {4 4}} {
    error "found [lindex $bank_sizes 0] snapshot and [lindex $bank_sizes 1] spectrum macros, 4 and 4 expected"
  }

  # Price each port's clock edges at its simulated rate
  set port_rows {}
  set macro_rows {}
  foreach name [lsort [dict keys $macros]] {
    set inst [$block findInst $name]
    set edge_watts 0.0
    set timer_rates {}
    foreach {port access select} {clk0 write csb0 clk1 read csb1} {
      set clock_pin [get_pins -quiet [[$inst findITerm $port] getName /]]
      set select_pin [get_pins -quiet [[$inst findITerm $select] getName /]]
      if {[llength $clock_pin] != 1 || [llength $select_pin] != 1} {
        error "$name $port or $select not found by the timer"
      }
      lassign [simulated_activity $clock_pin] rate high
      set selected [expr {1.0 - [lindex [simulated_activity $select_pin] 1]}]
      lassign [dict get $port_energy $port] rise fall
      set watts [expr {$rate / 2.0 * ($rise + $fall)}]
      set edge_watts [expr {$edge_watts + $watts}]
      lappend port_rows [list "[dict get $macros $name] $access" $name $port $rate $high $selected $watts]
      lappend timer_rates $port [lindex [get_property $clock_pin activity] 0] $rate
    }
    set sta_inst [get_cells -quiet $name]
    if {[llength $sta_inst] != 1} {
      error "macro $name not found by the timer"
    }
    lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
    lappend macro_rows [list $name $edge_watts $internal $leakage $total $timer_rates]
  }

  # Hold the edges to the timer's internal power, macro by macro and in all.
  # Leakage is left out because it would be about 3% of a gated total.
  set sums {0.0 0.0 0.0 0.0}
  foreach row $macro_rows {
    lassign $row name edge_watts internal leakage total timer_rates
    set sums [lmap sum $sums value [lrange $row 1 4] {expr {$sum + $value}}]
    if {abs($edge_watts - $internal) <= 0.02 * max($edge_watts, $internal)} continue
    set reason "$name: [to_mw $edge_watts] mW from the view's clock edges against the timer's\
      [to_mw $internal] mW internal power"
    foreach {port used simulated} $timer_rates {
      if {abs($used - $simulated) > 0.01 * max($simulated, 1.0)} {
        append reason ", the timer clocks $port at [format %.4e $used] against [format %.4e $simulated] toggles/s"
      }
    }
    lappend misses $reason
  }
  lassign $sums edge_sum internal_sum
  if {abs($edge_sum - $internal_sum) > 0.02 * max($edge_sum, $internal_sum)} {
    lappend misses "macro clock edges [to_mw $edge_sum] mW against the timer's [to_mw $internal_sum] mW\
      internal power, more than 2% apart"
  }

  # Tabulate the groups beside sign-off
  puts ""
  puts "Power groups at $corner, mW, on $database"
  puts [format "  %-14s %10s %10s %10s %10s %10s" group internal switching leakage total sign-off]
  dict for {group values} $groups {
    set beside ""
    set keys {Clock clock_power_mw Macro macro_power_mw Total power_mw}
    if {[dict exists $keys $group]} {
      set beside [format %.3f [dict get $signoff_mw [dict get $keys $group]]]
    }
    puts [format "  %-14s %10s %10s %10s %10s %10s" $group {*}[lmap value $values {to_mw $value}] $beside]
  }
  puts ""
  puts "Clock tree cells by kind"
  puts [format "  %-24s %6s %10s" kind cells "total mW"]
  dict for {kind count} $tree_count {
    puts [format "  %-24s %6d %10s" $kind $count [to_mw [dict get $tree_power $kind]]]
  }
  puts [format "  %-24s %6d" all [dict size $tree]]

  # Tabulate the macro ports
  puts ""
  puts "Macro ports at $corner, simulated activity, energy from $sram_lib"
  dict for {port energy} $port_energy {
    puts [format "  %s %.3f pJ a rising edge, %.3f pJ a falling edge" $port {*}[lmap value $energy {expr {$value * 1e12}}]]
  }
  puts [format "  %-20s %-5s %-15s %11s %6s %9s %8s" macro port group toggles/s high selected mW]
  foreach row $port_rows {
    lassign $row group name port rate high selected watts
    puts [format "  %-20s %-5s %-15s %11.4e %6.3f %8.1f%% %8s" $name $port $group $rate $high \
      [expr {$selected * 100}] [to_mw $watts]]
  }

  # Tabulate the port groups beside the estimate from release 1.1's
  # activity, whose gated figure assumes each port clocked only when selected
  set estimate {
    "snapshot write" {23.8% 8.84 2.11}
    "snapshot read" {23.8% 8.84 2.11}
    "spectrum write" {3.4% 8.84 0.30}
    "spectrum read" {"1.7 to 1.8%" 8.84 0.16}
    all {"" 35.35 4.67}
  }
  puts ""
  puts "Macro port groups, mW, beside the specification's estimate from release 1.1's activity"
  puts [format "  %-15s %5s %9s %8s   %14s %10s %11s" group ports selected mW "est. selected" "est. free" "est. gated"]
  dict for {group figures} $estimate {
    set rows [expr {$group eq "all" ? $port_rows : [lsearch -all -inline -exact -index 0 $port_rows $group]}]
    set watts [tcl::mathop::+ {*}[lmap row $rows {lindex $row 6}]]
    set selected [expr {$group eq "all" ? "" :
      [format %.1f%% [expr {100.0 * [tcl::mathop::+ {*}[lmap row $rows {lindex $row 5}]] / [llength $rows]}]]}]
    puts [format "  %-15s %5d %9s %8s   %14s %10s %11s" $group [llength $rows] $selected [to_mw $watts] {*}$figures]
  }

  # Tabulate the macros beside the timer
  puts ""
  puts "Macro instances, mW, clock edges from the view beside the timer"
  puts [format "  %-20s %8s %9s %9s %9s %11s" macro edges internal leakage total difference]
  foreach row [list {*}$macro_rows [list all {*}$sums]] {
    lassign $row name edge_watts internal
    puts [format "  %-20s %8s %9s %9s %9s %10.2f%%" $name {*}[lmap value [lrange $row 1 4] {to_mw $value}] \
      [expr {100.0 * ($edge_watts - $internal) / max($internal, 1e-12)}]]
  }

} message]} {
  puts $::errorInfo
  puts "POWER REPORT FAIL: $message"
  exit 1
}
if {[llength $misses]} {
  puts "POWER REPORT FAIL: [join $misses {; }]"
  exit 1
}
puts "POWER REPORT PASS"
exit 0
