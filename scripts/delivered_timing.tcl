# Helena-CHN delivered views timed alone

set failures {}

if {[catch {

  # Read the inputs
  foreach variable {DELIVERED_VIEWS DELIVERED_MODE DELIVERED_CORNER DELIVERED_SIGNOFF_SDC
      DELIVERED_SETUP DELIVERED_HOLD DELIVERED_TOLERANCE DELIVERED_WRITTEN PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  set views $::env(DELIVERED_VIEWS)
  set mode $::env(DELIVERED_MODE)
  set corner $::env(DELIVERED_CORNER)
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set sram_lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_$corner.lib
  set netlist $views/helena_chn.v
  set spef $views/helena_chn_$corner.spef
  set sdc $views/helena_chn_${mode}_$corner.sdc
  set signoff_sdc $::env(DELIVERED_SIGNOFF_SDC)
  foreach file [list $cell_lib $sram_lib $netlist $spef $sdc $signoff_sdc] {
    if {![file isfile $file]} {
      error "missing $file"
    }
  }

  # Load the netlist, parasitics and constraints of the hand-off
  puts "Timing $netlist in $mode at $corner"
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_verilog $netlist
  link_design helena_chn
  read_spef $spef
  read_sdc $sdc

  # Take sign-off's analysis settings
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # Compare the constraints as the timer holds them with sign-off's
  set_cmd_units -time ns -capacitance fF -resistance kohm
  set written $::env(DELIVERED_WRITTEN)
  write_sdc -no_timestamp -digits 6 $written
  set texts {}
  foreach file [list $written $signoff_sdc] {
    set input [open $file]
    lappend texts [split [read $input] \n]
    close $input
  }
  lassign $texts ours theirs
  set differing 0
  set first ""
  foreach line $ours other $theirs {
    if {$line ne $other} {
      incr differing
      if {$first eq ""} {
        set first "'$line' against '$other'"
      }
    }
  }
  if {$differing} {
    lappend failures "$differing lines of the constraints differ from sign-off's, first: $first"
  }
  puts "Constraints: [llength $ours] lines written, $differing differ from $signoff_sdc"

  # Compare the worst slacks
  set tolerance $::env(DELIVERED_TOLERANCE)
  foreach {side check figure} [list max setup $::env(DELIVERED_SETUP) min hold $::env(DELIVERED_HOLD)] {
    set slack [worst_slack -$side]
    set error [expr {$slack - $figure}]
    puts [format "Worst %s slack %.6f ns, sign-off %.6f ns, difference %+.6f ns" $check $slack $figure $error]
    if {abs($error) > $tolerance} {
      lappend failures [format "%s slack %.6f ns is %+.6f ns from sign-off's %.6f ns" $check $slack $error $figure]
    }
  }
  report_checks -path_delay max -format end
  report_checks -path_delay min -format end

} message]} {
  lappend failures "stopped: $message"
}

if {[llength $failures]} {
  puts "DELIVERED TIMING FAIL: [lindex $failures 0]"
  foreach failure [lrange $failures 1 end] {
    puts "  MISS  $failure"
  }
  exit 1
}
puts "DELIVERED TIMING PASS"
exit 0
