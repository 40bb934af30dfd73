#!/bin/bash
# a scripted eco stage on a level's finished eco database, with the level's settings: make run-LEVEL
# CMD="flow/eco_stage.sh STAGE", STAGE inputs (flow/eco_inputs.tcl), slew (flow/eco_slew.tcl) or close
# (flow/eco_close.tcl, a func and a shift session). the stage's own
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
  close)
    EXTRACT_STAGE=eco EXTRACT_SPEF=eco_close.spef $openroad -exit flow/extract.tcl 2>&1 | tee $logs/eco_close_extract.log
    ECO_CLOSE_MODE=func ECO_CLOSE_IN=eco ECO_CLOSE_OUT=eco_close_func $openroad -exit flow/eco_close.tcl 2>&1 \
      | tee $logs/eco_close_func.log
    ECO_CLOSE_MODE=shift ECO_CLOSE_IN=eco_close_func ECO_CLOSE_OUT=eco_close_shift $openroad -exit flow/eco_close.tcl 2>&1 \
      | tee $logs/eco_close_shift.log
    placed_in=eco_close_shift
    ;;
  *)
    echo "eco_stage.sh: no stage $stage"
    exit 1
    ;;
esac

if [ "$stage" != close ]; then
  $openroad -exit flow/eco_$stage.tcl 2>&1 | tee $logs/eco_$stage.log
fi
ECO_PLACE_IN=$placed_in $openroad -exit flow/eco_place.tcl 2>&1 | tee $logs/eco_place_$stage.log
$openroad -exit flow/eco_route.tcl 2>&1 | tee $logs/eco_route_$stage.log
EXTRACT_STAGE=eco EXTRACT_SPEF=eco_vt.spef $openroad -exit flow/extract.tcl 2>&1 | tee $logs/eco_vt_extract_$stage.log
$openroad -exit flow/eco_vt.tcl 2>&1 | tee $logs/eco_vt_$stage.log
