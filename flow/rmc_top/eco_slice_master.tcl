# ECO DESIGN EDIT OF THE TOP: THE SLICE'S MASTER FROM ITS PRESENT LEF
#
# Sourced by flow/common/eco.tcl (ECO_DESIGN_TCL). Synthesis writes the slice's LEF into the top's
# database, and every later stage keeps that master. A slice laid out again after the top keeps its
# outline and pins but not its obstructions: the LEF of slice_route_13 differs from that of
# slice_tag_12, on which top_route_r6 was laid out, in the extent of 12 obstruction layers, and
# sign-off compares the slice views that it reads with the master in the layout (run rmc_top_r6,
# check macros).
#
# ECO_SLICE_LEF names the slice's LEF. It is read into a library of its own, every slice instance
# takes the new master (the swap keeps the pins, and fails on any pin that differs), and the old
# library goes; a second round gives the library the slice's name again. The routing stands, since
# the outline and the pins do not change; the edit stops if the outline differs.

set lef $::env(ECO_SLICE_LEF)
if {![file readable $lef]} {
  error "ECO slice master: no LEF at $lef"
}
set db [ord::get_db]
set old_master [$db findMaster rmc_slice]
if {$old_master eq "NULL"} {
  error "ECO slice master: no master rmc_slice in the database"
}
set old_lib [$old_master getLib]
set size [list [$old_master getWidth] [$old_master getHeight]]
foreach name {rmc_slice_update rmc_slice} {
  ord::read_lef_cmd $lef $name "" 0 1
  set lib [$db findLib $name]
  if {$lib eq "NULL"} {
    error "ECO slice master: the LEF made no library $name"
  }
  set master [$lib findMaster rmc_slice]
  if {$master eq "NULL"} {
    error "ECO slice master: $lef has no macro rmc_slice"
  }
  if {[list [$master getWidth] [$master getHeight]] ne $size} {
    error "ECO slice master: $lef gives the slice [$master getWidth] x [$master getHeight], the layout $size"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rmc_slice" && [$inst getMaster] ne $master} {
      if {![$inst swapMaster $master]} {
        error "ECO slice master: the master of [$inst getName] could not be swapped"
      }
      incr swapped
    }
  }
  odb::dbLib_destroy $old_lib
  set old_lib $lib
}
utl::info FLW 266 "ECO slice master: $swapped slice instances take the master of $lef."
