# GRID PROBE
# A quick comparison of top power grids before placement, for choosing one; sign-off's ir check on the
# routed top is the measure of record. The grid of PDN_TCL and POST_PDN_TCL is built on the tapped
# floorplan (PROBE_DB), and a static analysis of VDD_SW runs with only the slices drawing current, at
# PROBE_SLICE_MW each (default 47.86 mW, the power that sign-off's power check gave the slice in run
# rmc_slice_swap9), fed at the top's supply pins under the bumps, as sign-off feeds it. On the grid of
# top_route_10 it read 17.30 mV at g_slice[7] and a mean of 14.91 mV over the slices with the slice's
# power of the time (47.7 mW); sign-off read 17.31 and 14.92 mV (rmc_top_route10c). VDD_AON and VSS
# also carry the spine's cells, which draw nothing here, so only VDD_SW is probed. It prints the drop
# at each slice and judges nothing. No Liberty is read, so that the analysis takes the powers given here.
read_db $::env(PROBE_DB)
source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)
if {[catch {check_power_grid -net VDD_SW} message]} {
  puts "PROBE ERROR: VDD_SW is not connected: $message"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
# Layer and via resistance as in the routed top's analysis.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach {net volts} {VDD_SW 0.7 VDD_AON 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
set milliwatts [expr {[info exists ::env(PROBE_SLICE_MW)] ? $::env(PROBE_SLICE_MW) : 47.86}]
set watts [expr {$milliwatts / 1000.0}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmc_slice"} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    lappend slices [string map {\\ {}} [$inst getName]]
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  }
}
if {[llength $slices] != 8} {
  puts "PROBE ERROR: expected 8 slices, found [llength $slices]"
  exit 1
}

set file $::env(PROBE_OUT)/VDD_SW.voltage.csv
analyze_power_grid -net VDD_SW -voltage_file $file
set stream [open $file]
gets $stream
set found 0
set total 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line ,] inst terminal layer x y volts
  set inst [string map {\\ {}} $inst]
  if {$inst in $slices} {
    set drop [expr {(0.7 - $volts) * 1000}]
    set total [expr {$total + $drop}]
    puts [format "PROBE VDD_SW %-20s %.2f mV (%.2f%%)" $inst $drop [expr {$drop / 7.0}]]
    incr found
  }
}
close $stream
if {$found != 8} {
  puts "PROBE ERROR: $found of 8 slices in $file"
  exit 1
}
puts [format "PROBE VDD_SW mean %.2f mV" [expr {$total / $found}]]
