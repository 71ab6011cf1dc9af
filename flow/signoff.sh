#!/bin/sh
set -u
cd "$(dirname "$0")/.."

slice=build/rmc_slice/results/asap7/rmc_slice/base
route_views=build/rmc_slice/views_route
top_work=$PWD/build/rmc_top
top=build/rmc_top/results/asap7/rmc_top/base
out=build/signoff

# The levels' own make variables are named on every command line, so that a value exported in the
# caller's shell never redirects a stage.
top_final="TOP_WORK=$top_work TOP_SLICE_VIEWS=$PWD/$slice"

# The top is placed and routed on the slice's final views, as every top on record was.
# SIGNOFF_TOP_VIEWS=route starts it on the routed slice's views before the threshold-voltage swap,
# 26 min sooner. On slice_route_10 those views gave setup constraints at the slice's inputs up to
# 40.2 ps longer, and hold constraints up to 18.7 ps shorter, than slice_tag_12's final views (SS),
# so the ECO would repair more hold at the slices' inputs.
top_start=slice-final
top_early=$top_final
if [ "${SIGNOFF_TOP_VIEWS:-final}" = route ]; then
  top_start=slice-layout
  top_early="TOP_WORK=$top_work TOP_SLICE_VIEWS=$PWD/$route_views"
fi

slice_make="Makefile flow/common/rules.mk flow/rmc_slice/rules.mk flow/rmc_slice/config.mk"
top_make="Makefile flow/common/rules.mk flow/rmc_top/rules.mk flow/rmc_top/config.mk"
design="rtl/rmc_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/*.sv tb/models/*.sv"
gates="tests/gates/* tb/models/*.sv"
netlists="SLICE_NETLIST=$slice/6_final.v TOP_NETLIST=$top/6_final.v"

dry_run=
if [ "${SIGNOFF_DRY_RUN:-0}" = 1 ]; then
  dry_run=--dry-run
fi

# Each stage gives its cores and its expected minutes (with the run that they come from), the
# stages whose files it reads (after), those it only waits for so that the cores add up to 15 at
# most (wait), the committed files it reads (source, ! leaves a file out), the files it writes
# (output) and its commands. A stage runs again when any of these differs in content from its
# stamp, and so does every stage after it.
exec python3 flow/stages.py --state build/signoff_run --cores 15 --rerun "${SIGNOFF_RERUN:-}" $dry_run - <<EOF
# SLICE LAYOUT
# The flow's own make skips a step whose files are newer than its inputs, so each level starts
# from an empty work folder.
stage slice-place 15 20  # slice_place_37
source $slice_make flow/rmc_slice/*.tcl flow/rmc_slice/*.sdc !flow/rmc_slice/abstract.tcl !flow/rmc_slice/grid_probe.tcl
source flow/common/synth_check.tcl flow/common/synth_report.tcl flow/common/cell_mix.tcl flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl flow/common/post_global_place.tcl flow/common/test_fanout.tcl
source flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/check_placed.tcl flow/common/check_targets.tcl
source rtl/rmc_pkg.sv rtl/common/*.sv rtl/slice/*.sv
output $slice/1_2_yosys.v $slice/4_cts.odb $slice/4_cts.sdc
run make slice-clean
run make slice-cts SLICE_THREADS=15

# The two detailed routes peak at 23 to 27 GB each (slice_route_37, top_route_24) on a 47 GB machine,
# so each one runs alone, on every core. The slice's global route repairs slew and clock slew before
# the detailed route (flow/rmc_slice/grt_electrical.tcl).
stage slice-route 15 83  # slice_route_37: global route with its repair, and 14.9 CPU hours of routing
after slice-place
source $slice_make
output $slice/5_3_fillcell.odb $slice/5_route.sdc
run make slice-route-again SLICE_THREADS=15

# The routed slice's views before the swap. The swap moves no wire, so their LEF is the final one,
# which top-extraction checks.
stage slice-layout 4 7  # slice_final0, slice_views12
after slice-route
source $slice_make flow/rmc_slice/abstract.tcl flow/rmc_slice/rmc_slice.sdc
output $route_views/rmc_slice.lef $route_views/rmc_slice_slow.lib $route_views/rmc_slice_fast.lib $route_views/rmc_slice_typ.lib
run cp $slice/5_3_fillcell.odb $slice/5_route.odb
run make slice-final-again slice-views SLICE_THREADS=4
run mkdir -p $route_views
run cp $slice/rmc_slice.lef $slice/rmc_slice_slow.lib $slice/rmc_slice_fast.lib $slice/rmc_slice_typ.lib $route_views/

# Sign-off's extraction reads the final stage, which slice-final then writes again from the swapped
# database, so this stage finishes the routed slice itself.
stage slice-extraction 4 14  # slice_final0, slice_extraction
after slice-place slice-route slice-layout
source $slice_make signoff/rmc_slice.toml signoff/rmc_slice.limits.toml designs/rmc_slice.json flow/rmc_slice/rmc_slice.sdc
output $out/rmc_slice_extraction/parasitics/SS.spef $out/rmc_slice_extraction/parasitics/FF.spef
run cp $slice/5_3_fillcell.odb $slice/5_route.odb
run make slice-final-again SLICE_THREADS=4
run signoff run signoff/rmc_slice.toml --only parasitics -j 4 --out $out/rmc_slice_extraction

stage slice-vt-swap 4 4  # slice_swap_11
after slice-route slice-extraction
source $slice_make flow/common/vt_swap.tcl flow/rmc_slice/rmc_slice.sdc
output $slice/5_route.odb
run make slice-vt-swap SLICE_THREADS=4 SLICE_SWAP_PARASITICS=$PWD/$out/rmc_slice_extraction/parasitics

stage slice-final 4 8  # slice_swap_11
after slice-route slice-vt-swap
source $slice_make flow/rmc_slice/abstract.tcl flow/rmc_slice/rmc_slice.sdc
output $slice/6_final.odb $slice/6_final.v $slice/6_final.sdc $slice/6_final.spef $slice/6_final.gds
output $slice/rmc_slice.lef $slice/rmc_slice_slow.lib $slice/rmc_slice_fast.lib $slice/rmc_slice_typ.lib
run make slice-final-again slice-views SLICE_THREADS=4

# TOP LAYOUT
stage top-place 11 45  # top_place_39 to its clock tree (about 21 min) and top_grt_39 (24 min)
after $top_start
source $top_make flow/rmc_top/*.tcl flow/rmc_top/*.sdc flow/rmc_top/bumps.csv
source !flow/rmc_top/eco_ports.tcl !flow/rmc_top/grid_eco.tcl !flow/rmc_top/pre_final_report.tcl
source !flow/rmc_top/check_floorplan.tcl !flow/rmc_top/check_upf.tcl !flow/rmc_top/output_drivers.tcl
source !flow/rmc_top/placed_timing.tcl !flow/rmc_top/grid_probe.tcl
source flow/common/synth_check.tcl flow/common/synth_report.tcl flow/common/cell_mix.tcl flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl flow/common/post_global_place.tcl flow/common/test_fanout.tcl
source flow/common/pre_cts.tcl flow/common/post_cts.tcl
source rtl/rmc_pkg.sv rtl/common/*.sv rtl/top/*.sv
output $top/1_2_yosys.v $top/5_1_grt.odb $top/5_1_grt.sdc $top/route.guide build/rmc_top/slice_lef_at_synthesis.md5
run rm -rf $top_work/results $top_work/logs $top_work/reports $top_work/objects $top_work/slice_lef_at_synthesis.md5
run make top-grt TOP_THREADS=11 $top_early

stage top-route 15 109  # top_route_39: 22.4 CPU hours in 1 h 49 min at 15 threads
after top-place slice-layout
wait slice-final
source $top_make
output $top/5_3_fillcell.odb $top/5_route.sdc
run make top-drt-again TOP_THREADS=15 $top_early

# The clock edits and the setup repair are made at the global route (post_global_route.tcl). The ECO
# on the routed top (make top-eco) is left out, since its detailed route redoes every net (eco1).
stage top-final 10 3  # top_route_39's final stage
after top-route slice-final
source $top_make flow/rmc_top/pre_final_report.tcl
output $top/6_final.odb $top/6_final.v $top/6_final.sdc $top/6_final.gds
run make top-slice-same $top_final
run cp $top/5_3_fillcell.odb $top/5_route.odb
run make top-final-again TOP_THREADS=10 $top_final

# HAND-OFF VIEWS
# Sign-off compares the committed views with these (rebuilt), and the views are timed on sign-off's
# extraction of the final database, so each level's extraction runs first on its own.
stage slice-handoff 2 15  # slice_tag_12's views: about 2 min; the extraction: no time on record
after slice-final
source Makefile flow/common/handoff.mk flow/handoff/* flow/rmc_slice/rmc_slice.sdc
source signoff/rmc_slice.toml signoff/rmc_slice.limits.toml designs/rmc_slice.json
output build/handoff/rmc_slice/manifest.tsv
run signoff run signoff/rmc_slice.toml --only parasitics -j 2 --out $out/rmc_slice_final_extraction
run make handoff-slice HANDOFF_THREADS=2 HANDOFF_SLICE_SPEF=$out/rmc_slice_final_extraction/parasitics

stage top-handoff 4 10  # top_route_39: extraction and views in 7 min, the extraction at -j 8
after top-final slice-final
source Makefile flow/common/handoff.mk flow/handoff/* flow/rmc_top/rmc_top.sdc flow/rmc_top/rmc_top.upf
source signoff/rmc_top.toml signoff/rmc_top.limits.toml designs/rmc_top.json
output build/handoff/rmc_top/manifest.tsv
run signoff run signoff/rmc_top.toml --only parasitics -j 4 --out $out/rmc_top_final_extraction
run make handoff-top HANDOFF_THREADS=2 $top_final HANDOFF_TOP_SPEF=$out/rmc_top_final_extraction/parasitics

# SIGN-OFF COMMAND
# The slice's run waits for the top's detailed route and goes beside the ECO stages. The top's
# levels check reads the slice's verdict.
stage slice-signoff 5 50  # rmc_slice_tag12 at -j 3, rmc_slice_swap11 at -j 6
after slice-place slice-final slice-handoff
wait top-route
source signoff/rmc_slice.toml signoff/rmc_slice.limits.toml signoff/pending designs/rmc_slice.json
source flow/rmc_slice/rmc_slice.sdc $design
output $out/rmc_slice/report.json $out/rmc_slice/layout/final.v
output $out/rmc_slice/parasitics/SS.spef $out/rmc_slice/parasitics/FF.spef
output $out/rmc_slice/ir/VDD.voltage.csv $out/rmc_slice/ir/VSS.voltage.csv
run signoff run signoff/rmc_slice.toml -j 5 --out $out/rmc_slice

stage top-signoff 15 60  # rmc_top_39
after top-place slice-final top-final top-handoff slice-signoff
source signoff/rmc_top.toml signoff/rmc_top.limits.toml signoff/pending designs/rmc_top.json
source flow/rmc_top/rmc_top.sdc $design
output $out/rmc_top/report.json $out/rmc_top/layout/final.v
output $out/rmc_top/parasitics/SS.spef $out/rmc_top/parasitics/FF.spef
output $out/rmc_top/ir/VDD_AON.voltage.csv $out/rmc_top/ir/VDD_SW.voltage.csv $out/rmc_top/ir/VSS.voltage.csv
run signoff run signoff/rmc_top.toml -j 15 --out $out/rmc_top

# PROJECT CHECKS
stage flat-timing 3 12  # flat_route22
after slice-signoff top-signoff
source Makefile flow/flat_timing.sh flow/flat_timing.tcl flow/rmc_top/rmc_top.sdc flow/rmc_slice/config.mk
output $out/flat_timing.txt
run SLICE_OUT=$out/rmc_slice TOP_OUT=$out/rmc_top MECHANICS_TEST=0 FLAT_JOBS=3 make flat-timing SIGNOFF_OUT=$out

stage clock-trees 4 3  # no time on record
after slice-final top-final
wait top-signoff
source Makefile flow/common/rules.mk flow/rmc_slice/rules.mk flow/rmc_slice/config.mk flow/rmc_top/rules.mk
source flow/rmc_top/config.mk flow/common/clock_report.tcl flow/rmc_slice/rmc_slice.sdc flow/rmc_top/rmc_top.sdc
output build/rmc_slice/clock_report.txt build/rmc_top/clock_report.txt
run make slice-clocks top-clocks $top_final

# The gate-level runs share their cell models (build/gates/cells), so they go one after another.
stage scan-shift 4 6  # gates_39, beside a sign-off run
after slice-final top-final
wait top-signoff
source $gates
output build/gates/scan/scan.log
run GATES_THREADS=4 $netlists bash tests/gates/run.sh scan

stage reset 1 2  # gates_route23_reset
after slice-final top-final
wait scan-shift
source $gates
output build/gates/reset/reset.log
run $netlists bash tests/gates/run.sh reset

stage power-down 1 8  # gates_39, beside a sign-off run
after slice-final top-final
wait reset
source $gates
output build/gates/power/power.log
run $netlists bash tests/gates/run.sh power

stage ir-maps 1 1  # no time on record
after slice-signoff top-signoff
source Makefile flow/common/ir_map.py
output runs/ir_slice_vdd.png runs/ir_slice_vss.png runs/ir_top_vdd_aon.png runs/ir_top_vdd_sw.png runs/ir_top_vss.png
run make ir-maps SIGNOFF_OUT=$out
EOF
