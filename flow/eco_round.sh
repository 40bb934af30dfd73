#!/bin/bash
# one round of the post-route eco of a level, from $LEVEL_DIR/$ECO_BASE.odb (route for the first round, eco for a
# later one) to $LEVEL_DIR/eco.odb: repairs on the extracted wires (flow/eco.tcl), hold in sessions of their own
# corners and mode (flow/eco_hold.tcl, ECO_HOLD_SESSIONS), legalization and guides (flow/eco_place.tcl), detailed
# route (flow/eco_route.tcl). a later round keeps the reports of the one before under reports/roundN
set -eo pipefail
logs=$LEVEL_DIR/logs
reports=$LEVEL_DIR/reports
openroad="openroad -no_splash -threads $THREADS"
suffix=""
if [ "$ECO_ROUND" != 1 ]; then
  suffix=_round$ECO_ROUND
  mkdir -p $reports/round$((ECO_ROUND - 1))
  cp $reports/eco_* $reports/round$((ECO_ROUND - 1))/
fi
$openroad -exit flow/eco.tcl 2>&1 | tee $logs/eco$suffix.log
previous=eco_repaired
for session in $ECO_HOLD_SESSIONS; do
  next=eco_hold_${session//[:+]/_}
  ECO_HOLD_CORNERS=${session%:*} ECO_HOLD_MODE=${session#*:} ECO_HOLD_IN=$previous ECO_HOLD_OUT=$next \
    $openroad -exit flow/eco_hold.tcl 2>&1 | tee $logs/$next$suffix.log
  previous=$next
done
ECO_PLACE_IN=$previous $openroad -exit flow/eco_place.tcl 2>&1 | tee $logs/eco_place$suffix.log
$openroad -exit flow/eco_route.tcl 2>&1 | tee $logs/eco_route$suffix.log
