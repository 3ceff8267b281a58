#!/bin/bash
# Test of flow/scripts/route_watch.sh on made-up router logs: a route whose
# violations keep falling must be left alone, one whose count stops
# reaching a new low must be stopped, and one that stalls below the floor
# must be left to finish. Each case stands in for the
# router with a sleeping process. Exit 0 when every case behaves.
set -u
watch=$(dirname "$0")/../../flow/scripts/route_watch.sh
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
status=0

run_case() {  # name, counts..., expected (stopped or running)
  local name=$1 expected=${@: -1}
  local counts=("${@:2:$#-2}")
  local log=$dir/$name.log
  : > "$log"
  for count in "${counts[@]}"; do
    echo "[INFO DRT-0199]   Number of violations = $count." >> "$log"
  done
  sleep 60 & local router=$!
  "$watch" "$router" "$log" 5 8 200 &
  local watcher=$!
  sleep 25
  local state=stopped
  if kill -0 "$router" 2>/dev/null; then
    state=running
    kill "$router" 2>/dev/null
  fi
  wait "$watcher" 2>/dev/null
  if [ "$state" = "$expected" ]; then
    echo "PASS  $name: router $state as expected"
  else
    echo "FAIL  $name: router $state, expected $expected"
    status=1
  fi
}

# falling counts with a plateau of four iterations: no stop
run_case converging 67790 12194 4000 2100 900 600 400 300 290 291 292 293 210 running
# no new low for five iterations from iteration 8 on: stop
run_case stalled 67790 12194 4000 2100 900 600 400 300 290 295 300 310 305 299 stopped
# stalled, but below the floor of 200: the router is left to finish
run_case near-clean 56820 6506 3922 93 2 2 2 2 2 2 2 2 2 2 running
exit $status
