#!/usr/bin/env bash
# Every level of both revisions and both outlines from its RTL to GDS,
# revision B by the ECOs on revision A's routed levels, the sign-off
# command's whole run at each level, and the project's own checks on the
# routed levels. The compact outline's lanes are the frozen outline's. Each step runs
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

# flow: the partitions to their views, then the tops on those views;
# revision B's partitions by their ECOs, then its tops on their views
step flow_partitions make -C flow THREADS="$THREADS" abstract-lane abstract-codebook abstract-codebook_compact
step flow_top make -C flow THREADS="$THREADS" gds-top gds-top_compact
step eco_sources make eco-sources
step flow_eco_partitions make -C flow THREADS="$THREADS" eco_abstract-lane eco_abstract-codebook eco_abstract-codebook_compact
step flow_eco_top make -C flow THREADS="$THREADS" eco_gds-top eco_gds-top_compact

# floorplan and scan targets on the routed levels
for level in lane codebook top codebook_compact top_compact; do
  step "floorplan_$level" make -C flow THREADS="$THREADS" "check-$level" CHECK_STAGE=final
  step "floorplan_${level}_eco" make -C flow THREADS="$THREADS" "eco_check-$level"
done

# whole sign-off runs of a revision: the partitions side by side, then each
# top, which reads its partitions' views and layouts
signoff_revision() {
  local suffix=$1
  local level
  for level in vqd_lane vqd_codebook vqd_codebook_compact; do
    ( step "signoff_$level$suffix" signoff_level "$level$suffix" ) > "$LOGS/step_$level$suffix.out" &
  done
  wait
  for level in vqd_lane vqd_codebook vqd_codebook_compact; do
    cat "$LOGS/step_$level$suffix.out"
    while read -r name result; do
      names+=("$name")
      results+=("$result")
    done < <(grep -E '^signoff_' "$LOGS/step_$level$suffix.out" | sed -E 's/^(\S+)\s+(.*)$/\1 \2/')
  done
  step "signoff_vqd_top$suffix" signoff_level "vqd_top$suffix"
  step "signoff_vqd_top_compact$suffix" signoff_level "vqd_top_compact$suffix"
}
signoff_revision ""
signoff_revision _eco

# own checks on the routed netlists and the sign-off runs of each revision
# and outline
for outline in frozen compact; do
  tag=${outline/frozen/}
  tag=${tag:+_$tag}
  for revision in a b; do
    step "scan_shift${tag}_$revision" make scan-shift CHECKS_STAGE=final REVISION=$revision OUTLINE=$outline
    step "reset_x${tag}_$revision" make reset-x CHECKS_STAGE=final REVISION=$revision OUTLINE=$outline
    step "flat_timing${tag}_$revision" make flat-timing REVISION=$revision OUTLINE=$outline
    step "ir_split${tag}_$revision" make ir-split REVISION=$revision OUTLINE=$outline
  done
done

# each own check fails on bad copies of these netlists and runs
step checks_self_test make checks-self-test CHECKS_STAGE=final
step signoff_checks_self_test make signoff-checks-self-test

# hand-off views of both revisions
step handoff make handoff THREADS="$THREADS"

failed=0
for result in "${results[@]}"; do
  case $result in
    pass*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "make signoff: ${#results[@]} steps, $((${#results[@]} - failed)) passed, $failed failed (summary in $LOGS/summary.txt)"
[ "$failed" -eq 0 ]
