# PARASITICS OF ONE SLICE COPY ONLY
rename read_spef read_spef_all
proc read_spef {args} {
  if {"-path" in $args && [incr ::copies_read] > 1} {
    return
  }
  read_spef_all {*}$args
}
