#!/usr/bin/env bash
# Flow stage runner
set -euo pipefail

# Bash reads a script as it runs, so the whole body is one block to keep an edit
# made during a long stage from breaking the run.
{
stage=$1
order=(synth floorplan gplace place cts route eco final)
build=${BUILD:?}
stamps=$build/stamps
results=$build/results/asap7/rxll/base

# Inputs, configuration section, ORFS steps and result of each stage
declare -A inputs=(
  [synth]="rtl/*.sv constraints/rxll_func.sdc flow/rxll_flow.sdc"
  [floorplan]="flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/eb_region.tcl"
  [gplace]="flow/scan_stitch.tcl"
  [place]="flow/detail_place.tcl"
  [cts]="flow/cts.tcl flow/post_cts.tcl flow/capture_tree.tcl flow/core_balance.tcl flow/fclk_balance.tcl flow/cfg_balance.tcl flow/scan_reorder.tcl flow/rxll_flow.sdc constraints/rxll_func.sdc"
  [route]="flow/pre_global_route.tcl flow/global_route.tcl flow/rxll_flow.sdc constraints/rxll_func.sdc"
  [eco]="flow/eco_route.tcl flow/eco_tree.tcl flow/eco_tree_apply.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_slew.tcl flow/eco_apply.tcl flow/eco_buffer.tcl flow/eco_setup.tcl flow/eco_reroute.tcl flow/rxll_flow.sdc constraints/rxll_func.sdc"
  [final]="flow/final_extract.tcl flow/final_hold_buffer.tcl flow/eco_route.tcl flow/final_hold.tcl flow/rxll_flow.sdc constraints/rxll_func.sdc"
)
declare -A section=(
  [synth]=Synthesis [floorplan]=Floorplan [gplace]=Placement [place]=Placement
  [cts]="Clock tree" [route]=Routing [eco]=Routing [final]=Final
)
declare -A steps=(
  [synth]="do-yosys-canonicalize do-yosys do-1_synth"
  [floorplan]="do-floorplan"
  [gplace]="do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"
  [place]="do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"
  [cts]="do-cts"
  [route]="do-route"
  [eco]="run RUN_SCRIPT=\$PWD/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_3_eco_tree && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/eco_tree_apply.tcl RUN_LOG_NAME_STEM=5_3_eco_tree_apply\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/eco_buffer.tcl RUN_LOG_NAME_STEM=5_6_eco_buffer\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_6_eco_setup\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_7_eco_reroute\""
  [final]="do-6_1_fill do-6_1_fill.sdc && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/final_extract.tcl RUN_LOG_NAME_STEM=6_1_hold_extract\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/final_hold_buffer.tcl RUN_LOG_NAME_STEM=6_1_hold_buffer\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/final_extract.tcl RUN_LOG_NAME_STEM=6_1_hold_extract2\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/final_hold_buffer.tcl RUN_LOG_NAME_STEM=6_1_hold_buffer2\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/final_extract.tcl RUN_LOG_NAME_STEM=6_1_hold_extract3\" && eval \"\$ORFS run RUN_SCRIPT=\$PWD/flow/final_hold.tcl RUN_LOG_NAME_STEM=6_1_hold\" && eval \"\$ORFS do-6_final.sdc do-6_report elapsed do-gds\""
)
declare -A link=(
  [synth]="1_2_yosys.v:synth.v" [gplace]="3_3_place_gp.odb:gplaced.odb" [place]="3_place.odb:placed.odb" [final]="6_final.odb:final.odb 6_final.gds:final.gds"
)
declare -A result=(
  [synth]=1_synth.odb [floorplan]=2_floorplan.odb [gplace]=3_3_place_gp.odb
  [place]=3_place.odb [cts]=4_cts.odb [route]=5_route.odb [eco]=5_route.odb [final]=6_final.gds
)

# Hash the previous stamp, the stage's files and its part of config.mk
previous=""
for name in "${order[@]}"; do
  [ "$name" = "$stage" ] && break
  previous=$name
done
settings() {
  awk -v want="$1" '/^# (Design|Corners|Synthesis|Floorplan|Placement|Clock tree|Routing|Final)$/ {
    heading = substr($0, 3); keep = (heading == "Design" || heading == "Corners" || heading == want)
  } keep' flow/config.mk
}
hash=$(
  {
    [ -n "$previous" ] && cat "$stamps/$previous"
    echo "${steps[$stage]}"
    for file in ${inputs[$stage]}; do
      sha256sum "$file"
    done
    settings "${section[$stage]}"
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$hash" ] && [ -f "$results/${result[$stage]}" ]; then
  echo "== $stage is up to date"
  exit 0
fi

# Drop the stamps of this stage and every later one, then run it
later=0
for name in "${order[@]}"; do
  [ "$name" = "$stage" ] && later=1
  [ $later = 1 ] && rm -f "$stamps/$name"
done
mkdir -p "$stamps"
echo "== Running $stage"
start=$(date +%s)
eval "${ORFS:?} ${steps[$stage]}"
echo "$hash" > "$stamps/$stage"
for pair in ${link[$stage]:-}; do
  ln -sfn "results/asap7/rxll/base/${pair%%:*}" "$build/${pair##*:}"
done
echo "== Finished $stage in $(( $(date +%s) - start )) s"
exit
}
