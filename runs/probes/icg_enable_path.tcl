# PROBE: THE PATHS FROM THE MEMORY PORT TO THE ENABLE OF THE EGRESS PORT GATE AND ITS COPIES
#
# Reads a top sign-off run's final database and SS extraction with the slow Liberty that the run's
# func/SS timing used, applies flow/rmc_top/rmc_top.sdc in func, and reports the worst path to the
# enable of u_egress_arbiter.u_port_gate.u_icg and its copies. Not a check: sign-off's slack group
# judges these paths; this prints them in full.
#   cd <run>/timing/func/SS && openroad -no_splash -no_init -threads 1 -exit \
#     /work/main/runs/probes/icg_enable_path.tcl        (RUN=<run folder>, ROOT=<project root>)
# Run icg_enable_39 on rmc_top (top_route_39): runs/probes/icg_enable_39.txt.
set run $::env(RUN)
set facts [open $run/timing/func/SS/sta.tcl]
set text [read $facts]
close $facts
if {![regexp -line {^set ::so::libs (.*)$} $text -> libs]} {
  error "no Liberty list in $run/timing/func/SS/sta.tcl"
}
foreach lib [lindex [subst [list $libs]] 0] { read_liberty $lib }
read_db $run/layout/final.odb
set spef $run/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ROOT)/flow/rmc_top/rmc_top.sdc
set enables [get_pins u_egress_arbiter.u_port_gate.u_icg*/ENA]
if {[llength $enables] == 0} {
  error "no enable pin of u_egress_arbiter.u_port_gate"
}
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -to $enables -format end -digits 4
report_checks -path_delay max -to $enables -digits 4 -fields {slew cap}
