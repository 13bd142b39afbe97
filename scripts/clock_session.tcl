# Helena-CHN clock and lane session

# Read the inputs
set usage "usage: CLOCK_DATABASE=DB.odb CLOCK_CORNER=ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95\
  CLOCK_PARASITICS=FILE.spef|extract CLOCK_BUILD=DIR openroad -exit SCRIPT.tcl"
foreach variable {CLOCK_DATABASE CLOCK_CORNER CLOCK_PARASITICS CLOCK_BUILD PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts $usage
    error "$variable is not set"
  }
}
set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_$corner.lib
set inputs [list $cell_lib $sram_lib $database]
if {$parasitics ne "extract"} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing $file"
  }
}
puts "Reading $database at $corner"

# Load one corner only, so that no figure mixes corners
read_liberty $cell_lib
puts "Reading $sram_lib, derived from the typical view"
read_liberty $sram_lib
read_db $database
set block [ord::get_db_block]

# Stop on a clock port that drives sinks straight, with no tree below it
set sink_names {}
foreach pin [all_registers -clock_pins] {
  dict set sink_names [get_full_name $pin] 1
}
foreach port {clk fe_clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or unconnected"
  }
  foreach pin [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]]] {
    if {[dict exists $sink_names [get_full_name $pin]]} {
      error "$port drives [get_full_name $pin] straight from its port net: no clock tree"
    }
  }
}

# Read the functional constraints with the tree built, so that port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
set sdc constraints/helena_chn.func.sdc
utl::teeStringBegin
set sdc_failed [catch {read_sdc $sdc} sdc_message]
set sdc_log [utl::teeStringEnd]
if {$sdc_failed} {
  error "reading $sdc failed: $sdc_message"
}
set sdc_warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $sdc_log]
if {[llength $sdc_warnings]} {
  error "reading $sdc gave [llength $sdc_warnings] warning(s): [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]
puts "Read $sdc with no warning, clocks propagated"

# Extract the routed wires with the kit's rules for the corner, or read a
# SPEF. Extraction needs its SPEF written and read back to reach the timer.
if {$parasitics eq "extract"} {
  set rules_corner [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_corner.calibre
  set parasitics $::env(CLOCK_BUILD)/$corner.spef
  puts "Extracting with $rules into $parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $parasitics
}
puts "Reading parasitics from $parasitics"
read_spef $parasitics

# List the drivers that have no parasitics
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> bare_count]} {
  error "report_parasitic_annotation gave no count"
}
set bare_drivers {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set bare_drivers $name 1
  }
}

# Read an arrival on one edge or the worse of both, and stop on a pin that
# no path reaches
proc arrival {pin side {edge rise}} {
  set values {}
  foreach one [expr {$edge eq "both" ? {rise fall} : $edge}] {
    set value [get_property $pin arrival_${side}_$one]
    if {![string is double -strict $value] || abs($value) > 1000.0} {
      error "no $side arrival at [get_full_name $pin] (read '$value')"
    }
    lappend values $value
  }
  tcl::mathfunc::$side {*}$values
}

# Find the database net on a pin, a port's own pin included
proc db_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$::block findBTerm [get_full_name $pin]] getNet]
  }
  sta::sta_to_db_net [get_nets -of_objects $pin]
}

# Stop on a net whose wires would count as zero
proc require_parasitics {db_nets label} {
  set drivers 0
  set unannotated {}
  foreach db_net $db_nets {
    set names [lmap bterm [$db_net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      $bterm getName
    }]
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach name $names {
      incr drivers
      if {[dict exists $::bare_drivers [string map {\\ {}} $name]]} {
        lappend unannotated $name
      }
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] of $drivers $label drivers have no parasitics, first [lindex $unannotated 0]"
  }
  puts "Parasitics on every one of $drivers $label drivers"
}
require_parasitics [sta::find_all_clk_nets] "clock net"
