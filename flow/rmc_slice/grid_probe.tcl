# GRID PROBE
# A quick comparison of slice power grids before placement, for choosing one; sign-off's ir check
# on the routed slice is the measure of record. The grid of PDN_TCL is built on the tapped floorplan
# (PROBE_DB), and a static analysis of VDD and VSS runs with only the SRAMs drawing current, at the
# powers that sign-off's power check gave them on the routed slice (run rmc_slice_route8: 6.43 mW
# for a data SRAM, 3.42 mW for a tag SRAM), and with the M6 straps held at the supply along their
# length, as the top's M7 straps do. The standard cells draw nothing here: on rmc_slice_route8 the
# worst drop was 0.01 mV above this probe's on the same grid. It prints the worst drop at each SRAM
# and judges nothing.
# No Liberty is read, so that the analysis takes the powers given here for the SRAMs.
read_db $::env(PROBE_DB)
source $::env(PDN_TCL)
pdngen
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "PROBE ERROR: $net is not connected: $message"
    exit 1
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
# Layer and via resistance as in the routed slice's analysis.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set watts [dict create fakeram_256x128 0.00643 fakeram7_64x28 0.00342]
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $watts $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $master]
    lappend srams [string map {\\ {}} [$inst getName]]
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  }
}
if {[llength $srams] != 8} {
  puts "PROBE ERROR: expected 8 SRAMs, found [llength $srams]"
  exit 1
}

foreach {net nominal} {VDD 0.7 VSS 0.0} {
  set dbnet [$block findNet $net]
  set wire [odb::dbSWire_create $dbnet ROUTED]
  foreach port [$dbnet getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set source [odb::dbBPin_create [lindex [$dbnet getBTerms] 0]]
  foreach strap [$dbnet getSWires] {
    foreach box [$strap getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        odb::dbBox_create $source [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $source setPlacementStatus FIRM
  set file $::env(PROBE_OUT)/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $file
  set stream [open $file]
  gets $stream
  set found 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set inst [string map {\\ {}} $inst]
    if {$inst in $srams} {
      puts [format "PROBE %s %-32s %.2f mV (%.2f%%)" $net $inst [expr {abs($volts - $nominal) * 1000}] [expr {abs($volts - $nominal) / 0.7 * 100}]]
      incr found
    }
  }
  close $stream
  if {$found != 8} {
    puts "PROBE ERROR: $net: $found of 8 SRAMs in $file"
    exit 1
  }
}
