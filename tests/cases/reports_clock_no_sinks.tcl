# A clock on an input that reaches no clock pin
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n scan_en test_mode}} {
    break
  }
}
create_clock -name stray -period 1000 $port
set_propagated_clock [get_clocks stray]
