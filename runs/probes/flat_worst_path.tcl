# PROBE: THE WORST SETUP PATHS OF A FLAT TIMING SESSION
#
# flow/flat_timing.tcl prints slacks and the paths across the slice boundary, not the worst path. This
# wrapper sources it with the same environment as one session of flow/flat_timing.sh (MODE, CORNER,
# LIBS with that script's mended Liberty copies, SDC, REPORT, SLICE_OUT, TOP_OUT, MECHANICS_TEST) and,
# when the session ends, prints the three worst setup paths of each group and the worst in full.
#   sta -no_init -no_splash -exit runs/probes/flat_worst_path.tcl
# Run flat_dbg39 (func, slow, on rmc_top's and rmc_slice's runs of top_route_39 and slice_route_38).
rename exit _flat_probe_exit
proc exit {args} {
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay max -digits 1
  _flat_probe_exit {*}$args
}
source flow/flat_timing.tcl
exit
