#!/bin/bash
# Wesel-TRK: stop a detailed route that does not converge.
# route_watch.sh PID LOG WINDOW FIRST FLOOR
#   PID     the openroad process that routes
#   LOG     its log, where the router writes "Number of violations = N."
#           after each iteration
#   WINDOW  iterations without a new lowest count after which the route is
#           stopped
#   FIRST   the first iteration (counted from 0) that may end the route
#   FLOOR   a lowest count under which the route is never stopped
# The router itself ends at 0 violations or at its last iteration. This
# watcher ends it earlier when the count has not reached a new low for
# WINDOW iterations while still at FLOOR or more, which is a route that
# does not converge, and says so in the log before it stops the process
# (the stage then fails and writes no database). Below FLOOR the router's
# iterations take seconds, so it is left to finish: in runs/015 it stood at
# 2 violations for two iterations and then reached 0.
pid=$1 log=$2 window=$3 first=$4 floor=$5
best=""
since=0
seen=0
while kill -0 "$pid" 2>/dev/null; do
  sleep 20
  [ -f "$log" ] || continue
  counts=$(sed -n 's/.*DRT-0199\]   Number of violations = \([0-9]*\)\..*/\1/p' "$log")
  n=$(echo "$counts" | grep -c .)
  while [ "$seen" -lt "$n" ]; do
    seen=$((seen + 1))
    count=$(echo "$counts" | sed -n "${seen}p")
    if [ -z "$best" ] || [ "$count" -lt "$best" ]; then
      best=$count
      since=0
    else
      since=$((since + 1))
    fi
    echo "route watch: iteration $((seen - 1)): $count violations, lowest $best, $since iterations without a new low" >> "$log.watch"
    if [ "$((seen - 1))" -ge "$first" ] && [ "$since" -ge "$window" ] && [ "$best" -ge "$floor" ]; then
      echo "ERROR: detailed route not converging: $count violations at iteration $((seen - 1)), no new low ($best) for $since iterations; stopped" | tee -a "$log.watch" >> "$log"
      kill -TERM "$pid"
      exit 0
    fi
  done
done
