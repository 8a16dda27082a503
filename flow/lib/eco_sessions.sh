#!/bin/bash
# ECO STAGE SESSIONS
# Runs the ECO stage (flow/lib/eco.tcl) in as many OpenROAD sessions as its route passes need,
# one after another, so that only one copy of the database is held at a time. A session that
# leaves work for another writes BUILD/7_eco.next ("pass stops log") and ends; the next session
# then starts from the stage's checkpoint with that pass. A failing session fails the stage.
#
#   flow/lib/eco_sessions.sh BUILD OPENROAD-COMMAND...
#
# BUILD is the level's build folder; the command is the OpenROAD call without -log and script.
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD OPENROAD-COMMAND..." >&2
  exit 2
fi
build=$1
shift
next=$build/7_eco.next
rm -f "$next"
"$@" -log "$build/7_eco.log" flow/lib/eco.tcl
sessions=1
while [ -f "$next" ]; do
  read -r pass stops log extra < "$next" || true
  rm -f "$next"
  if ! [[ "$pass" =~ ^[0-9]+$ && "$stops" =~ ^[0-9]+$ ]] || [ -z "$log" ] || [ -n "$extra" ]; then
    echo "eco_sessions: unreadable $next" >&2
    exit 1
  fi
  sessions=$((sessions + 1))
  if [ $sessions -gt 20 ]; then
    echo "eco_sessions: more than 20 sessions" >&2
    exit 1
  fi
  ECO_ROUTE_PASS=$pass ECO_ACCESS_STOPS=$stops "$@" -log "$log" flow/lib/eco.tcl
done
echo "eco_sessions: $sessions sessions"
