# SLICE NETLIST LEFT OUT
# The top then links each slice copy as a black box.
rename read_verilog read_verilog_all
proc read_verilog {file} {
  if {$file ne $::block_netlist} {
    read_verilog_all $file
  }
}
