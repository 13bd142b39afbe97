# Helena-CHN power report

proc to_mw {watts} {
  format %.3f [expr {$watts * 1e3}]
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
  if {[llength $differing]} {
    error "[llength $differing] of $compared clock pins are not at their simulated toggle rate,\
      first [lindex $differing 0]"
  }
  puts "Clock tree cells: [dict size $tree], every one of $compared clock net pins at its simulated toggle rate"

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

} message]} {
  puts $::errorInfo
  puts "POWER REPORT FAIL: $message"
  exit 1
}
puts "POWER REPORT PASS"
exit 0
