# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 straps cross the whole slice, SRAMs included, and the M6
# straps are the slice's supply pins, which the top reaches from its M7 straps.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM GRID
# The SRAMs bring VDD and VSS as M4 rails under an obstruction that stops at M4, so the M5 straps
# that pass over them are dropped onto those rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# TAG SRAM GRID
# A tag SRAM draws about 4.9 mA on a 14.63 x 6 um footprint. Through the core's M5 straps (two pairs
# across it, one M4-M5 cut per rail crossing) its supply pins dropped 9.0 mV on VDD and 10.5 mV on
# VSS, 1.29% and 1.50% against the specification's 0.4% (run rmc_slice_route8). Its own M5 straps,
# 0.216 um wide at a 0.675 um pitch, put 22 pairs over it and meet the one M6 pair that crosses
# each tag; the grid probe read at most 1.74 mV on VDD and 2.01 mV on VSS there, against 9.02 and
# 10.47 mV for the grid before (runs grid_probe_tag and grid_probe_before, make slice-grid-probe).
# The halo is 0: the stacked tags are 0.48 um apart, and with overlapping halos the tool trimmed the
# straps short of the M6 pair and left g_tag[1] and g_tag[2] unconnected.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells {fakeram7_64x28} \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid tag -layer M5 -width 0.216 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
