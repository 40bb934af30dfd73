#!/bin/bash
# a scripted eco stage on a level's finished eco database, with the level's settings: make run-LEVEL
# CMD="flow/eco_stage.sh STAGE", STAGE inputs (flow/eco_inputs.tcl) or slew (flow/eco_slew.tcl). the stage's own
# changes are legalized and routed as the eco rounds do, and the threshold step follows; the final stage and the
# views are then made from eco.odb
set -eo pipefail
stage=$1
logs=$LEVEL_DIR/logs
openroad="openroad -no_splash -threads $THREADS"

case $stage in
  inputs) placed_in=eco_inputs ;;
  slew)
    EXTRACT_STAGE=eco EXTRACT_SPEF=eco_slew.spef $openroad -exit flow/extract.tcl 2>&1 | tee $logs/eco_slew_extract.log
    placed_in=eco_split
    ;;
  *)
    echo "eco_stage.sh: no stage $stage"
    exit 1
    ;;
esac

$openroad -exit flow/eco_$stage.tcl 2>&1 | tee $logs/eco_$stage.log
ECO_PLACE_IN=$placed_in $openroad -exit flow/eco_place.tcl 2>&1 | tee $logs/eco_place_$stage.log
$openroad -exit flow/eco_route.tcl 2>&1 | tee $logs/eco_route_$stage.log
EXTRACT_STAGE=eco EXTRACT_SPEF=eco_vt.spef $openroad -exit flow/extract.tcl 2>&1 | tee $logs/eco_vt_extract_$stage.log
$openroad -exit flow/eco_vt.tcl 2>&1 | tee $logs/eco_vt_$stage.log
