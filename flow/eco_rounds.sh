#!/bin/bash
# =============================================================================
# eco_rounds.sh : an engineering change on a routed database, in sessions
# =============================================================================
# Usage: flow/eco_rounds.sh START MARKERS CHANGE RESULT LOG_PREFIX
#
# Runs flow/dogf/eco.tcl as its chain of sessions (see "Rounds" there): the
# start's parasitics are extracted in a session of their own, round 0 makes
# the change (CHANGE, a Tcl script that eco.tcl sources) on START, and each
# later round routes, extracts and checks or repairs, until eco.tcl's status
# is no longer "again". eco.tcl's last round (last_round) ends the chain; the
# loop's bound only stops a runaway. The make targets eco and npc run it.
set -eo pipefail
start=$1 markers=$2 change=$3 result=$4 log=$5
openroad="openroad -no_init -no_splash -exit"
prefix=${result%.odb}
status=$prefix.round.status
begin=$(date +%s)

PARASITICS_DB=$start $openroad flow/dogf/parasitics.tcl > ${log}_parasitics.log 2>&1 \
  || { tail -30 ${log}_parasitics.log; exit 1; }
extracted=$(date +%s)
rm -f $result $prefix.round* $prefix.routed*
export ECO_START=$start ECO_MARKERS=$markers ECO_CHANGE=$change ECO_RESULT=$result
ECO_ROUND=0 $openroad flow/dogf/eco.tcl > ${log}_0.log 2>&1 || { tail -30 ${log}_0.log; exit 1; }
for round in $(seq 1 12); do
  for attempt in 1 2 3 4 5; do
    ECO_ROUND=$round ECO_PHASE=route $openroad flow/dogf/eco.tcl > ${log}_${round}_route_$attempt.log 2>&1 \
      || { tail -30 ${log}_${round}_route_$attempt.log; exit 1; }
    test "$(cat $status)" = reroute || break
  done
  test "$(cat $status)" = routed \
    || { echo "$result: round $round's route stopped on pins without access five times"; exit 1; }
  PARASITICS_DB=$prefix.routed$round.odb $openroad flow/dogf/parasitics.tcl > ${log}_${round}_parasitics.log 2>&1 \
    || { tail -30 ${log}_${round}_parasitics.log; exit 1; }
  ECO_ROUND=$round ECO_PHASE=repair $openroad flow/dogf/eco.tcl > ${log}_${round}_repair.log 2>&1 \
    || { tail -30 ${log}_${round}_repair.log; exit 1; }
  test "$(cat $status)" = again || break
done
test -f $result || { echo "$result: no database after the last round"; exit 1; }
{ cat ${log}_0.log
  for done_round in $(seq 1 $round); do
    cat ${log}_${done_round}_route_*.log ${log}_${done_round}_parasitics.log ${log}_${done_round}_repair.log
  done; } > $log.log
echo "$(basename $log): $(( $(date +%s) - begin )) s, extraction $(( extracted - begin )) s" | tee $log.time
