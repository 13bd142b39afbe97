# Helena-CHN mirroring, in a session of its own
#
# The placement and timing stages end with a legal placement. This session
# reads it, turns cells about their vertical axis where that does not lengthen
# their nets (optimize_mirroring), checks the placement and writes the
# stage's database.
#
# optimize_mirroring visits its candidates net by net, the nets sorted by
# half-perimeter length. In OpenROAD's public source the nets come from a
# hash table keyed by their addresses, so nets of equal length keep an order
# that follows where they lie in memory. In the session that repaired and
# legalized the design, that order differed between runs: two timing stages
# from one cts.odb took the same 70,168 candidates in different orders and
# mirrored 28,389 and 28,388 cells (runs/determinism.rst). Sessions that
# only read a database took their candidates in one order every time.

source flow/load.tcl
set stage $::env(MIRROR_STAGE)
read_db $flow_dir/$stage.legal.odb

optimize_mirroring

# Check the result as the stage did, and keep a failing database for
# diagnosis
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {
  check_placement -verbose
  if {$stage eq "place"} {
    check_macros
  }
  global_connect
  check_supplies
} message]} {
  write_db $flow_dir/$stage.failed.odb
  error $message
}

write_db $flow_dir/$stage.odb
if {$stage eq "place"} {
  write_verilog $flow_dir/place.v
}
