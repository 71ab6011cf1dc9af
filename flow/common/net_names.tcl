# NET NAMES
# Verilog keeps a module's instances and nets in one name space, so a net that bears an instance's
# name makes the written netlist unreadable: the routed top of top_route_15 had the H buffers over the
# slices (flow/rmc_top/slice_clock.tcl, before its fix) drive nets of their own names, and sign-off's
# Yosys stopped on 'slice_clock_column_171585' (run rmc_top_route15). This stage renames every such
# net to NAME_net on a routed database, which changes no wire, and writes it back. It fails if a new
# name is taken, and it reports the renames.
read_db $::env(NET_NAMES_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet "${name}_net"] ne "NULL"} {
    puts "NET NAMES ERROR: ${name}_net is taken"
    exit 1
  }
  $net rename "${name}_net"
  puts "NET NAMES: $name -> ${name}_net"
  incr renamed
}
puts "NET NAMES: $renamed nets renamed"
write_db $::env(NET_NAMES_DB)
