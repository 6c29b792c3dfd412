#!/bin/sh
# usage: check_log.sh LOG
# Fails where a stage log shows a constraint or query that matched nothing, an exception
# left without paths to name, or an error that the script went on past.
set -eu
log=$1
if [ ! -s "$log" ]; then
  echo "check_log: $log is missing or empty" >&2
  exit 1
fi
patterns='\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|does nothing|there is no)|\[ERROR |SDC-002|^Error'
if grep -En "$patterns" "$log"; then
  echo "check_log: $log has the faults above" >&2
  exit 1
fi
