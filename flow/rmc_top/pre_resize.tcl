# TEST MODE NET
# The flow's own mode holds test_mode at 0 (rmc_top.sdc), as every sign-off mode does, and repair
# leaves a constant net as it is: the 38 loads of its port buffer along the spine read 2.8 ns of slew
# at global route (run top_grt_17), which sign-off's slew check reads in every mode. The repair after
# global placement runs with the port free; every later stage reads the constraints again, with the
# constant.
unset_case_analysis [get_ports test_mode]
