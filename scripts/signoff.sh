#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh
# Both levels from the sources to GDS, sign-off and the project's checks
# ----------------------------------------------------------------------

# Run as: make signoff [RECORD=1]
# Every step runs, whatever the one before it gave, except that nothing
# is judged when a level fails to build. The closing lines give each
# step's verdict; the exit status is 0 only when every step passed.

set -u
mkdir -p build/logs
record=""
if [ "${RECORD:-0}" = "1" ]; then
  record="--record"
fi

declare -a names results

# step NAME COMMAND...: runs one step, its log in build/logs/NAME.log
step() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > "build/logs/$name.log" 2>&1
  local status=$?
  names+=("$name")
  results+=("$status")
  echo "$name: exit $status in $(( $(date +%s) - start )) s"
  return $status
}

# background NAME COMMAND...: starts a step beside the ones that follow;
# collect NAME waits for it and counts its verdict.
declare -A pids starts
background() {
  local name=$1
  shift
  starts[$name]=$(date +%s)
  "$@" > "build/logs/$name.log" 2>&1 &
  pids[$name]=$!
}
collect() {
  local name=$1
  wait "${pids[$name]}"
  local status=$?
  names+=("$name")
  results+=("$status")
  echo "$name: exit $status in $(( $(date +%s) - ${starts[$name]} )) s"
}

# The checks that read the RTL alone start at once. The lane is built
# first; its sign-off run and scan shift go beside the top's build, since
# the top takes in only the lane's views. The sign-off run gets four
# cores: on all of them, with other runs beside, the top's stages up to
# the tree took 48 minutes in r013 against 33 in r011. The top's sign-off
# run reads the lane's, so it waits for it. The top's scan shift, three
# minutes on Verilator, runs beside the top's sign-off run.
background own-rtl make --no-print-directory -k -j 2 check-four-state-lane check-four-state-top check-reset-crossing
if ! step build-lane make --no-print-directory lane-final; then
  tail -n 30 build/logs/build-lane.log
  collect own-rtl
  exit 1
fi
background signoff-lane signoff run signoff/eq_lane.toml $record -j 4
background own-scan-lane make --no-print-directory check-scan-lane

if ! step build-top make --no-print-directory top-final; then
  tail -n 30 build/logs/build-top.log
  collect signoff-lane
  collect own-scan-lane
  collect own-rtl
  exit 1
fi
background own-scan-top make --no-print-directory check-scan-top

# The hand-off views of both levels, read back by the tools that take
# them, and the hold-buffer area by corner and mode, from the final
# databases, beside the top's sign-off run.
background views make --no-print-directory views
background hold-by-corner make --no-print-directory -k hold-by-corner
collect signoff-lane
tail -n 3 build/logs/signoff-lane.log
step signoff-top signoff run signoff/lantana_eq.toml $record
tail -n 3 build/logs/signoff-top.log
collect own-rtl
collect own-scan-lane

# The checks that read the sign-off runs' netlists, parasitics and
# reports come after them, side by side.
step own-late make --no-print-directory -k -j 5 own-checks-late \
  OWN_TOP_NETLIST=build/signoff/lantana_eq/layout/final.v \
  OWN_LANE_NETLIST=build/signoff/eq_lane/layout/final.v \
  OWN_TOP_SPEF='build/signoff/lantana_eq/parasitics/{CORNER}.spef' \
  OWN_LANE_SPEF='build/signoff/eq_lane/parasitics/{CORNER}.spef'
collect own-scan-top
collect views
collect hold-by-corner

failed=0
echo "==== make signoff"
for index in "${!names[@]}"; do
  verdict=passed
  if [ "${results[$index]}" != "0" ]; then
    verdict=failed
    failed=$((failed + 1))
  fi
  printf '%-14s %s\n' "${names[$index]}" "$verdict"
done
for log in build/logs/signoff-lane.log build/logs/signoff-top.log; do
  grep '^SIGNOFF' "$log" 2>/dev/null | tail -n 1 || echo "no verdict in $log"
done
test "$failed" -eq 0
