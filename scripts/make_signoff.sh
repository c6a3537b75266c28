#!/usr/bin/env bash
# Every level from its RTL to GDS, the sign-off command's whole run at each
# level, and the project's own checks on the routed levels. Each step runs
# even when one before it failed, as far as its inputs exist; the summary
# names every step that failed and the exit status is 1 if any did.
#
#   SIGNOFF_FLAGS=--record   renews runs/signoff.csv from these runs
#   THREADS=8                threads of each flow stage (part of each stage's inputs)
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
BUILD=build
LOGS=$BUILD/make_signoff
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/summary.txt

declare -a names=() results=()

record() {
  names+=("$1")
  results+=("$2")
  printf '%-24s %s\n' "$1" "$2" | tee -a "$LOGS/summary.txt"
}

# a step passes when its command exits 0; its log keeps the whole output
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    record "$name" "pass ($((SECONDS - start)) s)"
  else
    record "$name" "FAIL ($((SECONDS - start)) s, $LOGS/$name.log)"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# the whole run passes only on the verdict SIGNOFF PASS; OPEN, PARTIAL and
# FAIL all count as failed here
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" --out "$BUILD/signoff/$level" $SIGNOFF_FLAGS
  local status=$?
  local verdict
  verdict=$(grep -o 'SIGNOFF [A-Z]*' "$LOGS/signoff_$level.log" | tail -1)
  echo "make_signoff: $level exit $status, verdict ${verdict:-none}"
  [ "$status" -eq 0 ] && [ "$verdict" = "SIGNOFF PASS" ]
}

# flow: the partitions to their views, then the top on those views
step flow_partitions make -C flow THREADS="$THREADS" abstract-lane abstract-codebook
step flow_top make -C flow THREADS="$THREADS" gds-top

# floorplan and scan targets on the routed levels
for level in lane codebook top; do
  step "floorplan_$level" make -C flow THREADS="$THREADS" "check-$level" CHECK_STAGE=final
done

# whole sign-off runs: the partitions side by side, then the top, which
# reads their views and layouts
for level in vqd_lane vqd_codebook; do
  ( step "signoff_$level" signoff_level "$level" ) > "$LOGS/step_$level.out" &
done
wait
for level in vqd_lane vqd_codebook; do
  cat "$LOGS/step_$level.out"
  while read -r name result; do
    names+=("$name")
    results+=("$result")
  done < <(grep -E '^signoff_' "$LOGS/step_$level.out" | sed -E 's/^(\S+)\s+(.*)$/\1 \2/')
done
step signoff_vqd_top signoff_level vqd_top

# own checks on the routed netlists and the sign-off runs
step scan_shift make scan-shift CHECKS_STAGE=final
step reset_x make reset-x CHECKS_STAGE=final
step flat_timing make flat-timing
step ir_split make ir-split

# each own check fails on bad copies of these netlists and runs
step checks_self_test make checks-self-test CHECKS_STAGE=final
step signoff_checks_self_test make signoff-checks-self-test

failed=0
for result in "${results[@]}"; do
  case $result in
    pass*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "make signoff: ${#results[@]} steps, $((${#results[@]} - failed)) passed, $failed failed (summary in $LOGS/summary.txt)"
[ "$failed" -eq 0 ]
