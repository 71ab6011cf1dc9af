# SUPPLIES OF NEW CELLS
# Timing-driven placement adds buffers after the grid was connected, and nothing else joins them to
# VDD and VSS before detailed placement.
global_connect

# TEST CONTROL TREES
source [file join [file dirname [info script]] test_fanout.tcl]
global_connect
