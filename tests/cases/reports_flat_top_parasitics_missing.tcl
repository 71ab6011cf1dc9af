# TOP PARASITICS MISSING
set top_spef $::env(TOP_OUT)/parasitics/missing.spef
