#!/usr/bin/env bash
# Every level of the four revisions and both outlines from its RTL to GDS,
# revision B by the ECOs on revision A's routed levels, revision C by the
# metal-only ECO on revision B's lane and revision D by the clock-gated
# codebook built again beside revision C's tops, the sign-off command's whole run at
# each level, and the project's own checks on the routed levels. The compact
# outline's lanes are the frozen outline's. Each step runs even when one
# before it failed, as far as its inputs exist; the summary names every step
# that failed and the exit status is 1 if any did.
#
#   SIGNOFF_FLAGS=--record   renews runs/signoff.csv from these runs
#   THREADS=4                threads of each flow stage (part of each stage's inputs)
#   JOBS=3                   steps side by side
#   SIGNOFF_JOBS=4           whole sign-off runs side by side
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
JOBS=${JOBS:-3}
FLOW_JOBS=$JOBS
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
BUILD=build
LOGS=$BUILD/make_signoff
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/summary.txt

record() {
  printf '%-32s %s\n' "$1" "$2" | tee -a "$LOGS/summary.txt"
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

# a step among others side by side, at most JOBS at once; settle waits for
# all of them
side_step() {
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  step "$@" &
}

settle() {
  wait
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

# flow: each partition through its revisions, then each top on the views
step eco_sources make eco-sources
step metal_sources make metal-sources
step lp_sources make lp-sources
side_step flow_lane make -C flow THREADS="$THREADS" abstract-lane eco_abstract-lane metal_abstract-lane
side_step flow_codebook make -C flow THREADS="$THREADS" abstract-codebook eco_abstract-codebook
side_step flow_codebook_compact make -C flow THREADS="$THREADS" abstract-codebook_compact eco_abstract-codebook_compact
settle
side_step flow_codebook_lp make -C flow THREADS="$THREADS" abstract-codebook_lp
side_step flow_codebook_compact_lp make -C flow THREADS="$THREADS" abstract-codebook_compact_lp
side_step flow_top make -C flow THREADS="$THREADS" gds-top eco_gds-top metal_gds-top
side_step flow_top_compact make -C flow THREADS="$THREADS" gds-top_compact eco_gds-top_compact metal_gds-top_compact
settle
side_step flow_top_lp make -C flow THREADS="$THREADS" lp_gds-top_lp
side_step flow_top_compact_lp make -C flow THREADS="$THREADS" lp_gds-top_compact_lp
settle

# floorplan, scan and spare targets on the routed levels, and each ECO
# revision's die, pins, cell places and base masks against its start
for level in lane codebook top codebook_compact top_compact; do
  side_step "floorplan_$level" make -C flow THREADS="$THREADS" "check-$level" CHECK_STAGE=final
  side_step "floorplan_${level}_eco" make -C flow THREADS="$THREADS" "eco_check-$level"
  side_step "layout_${level}_eco" make -C flow THREADS="$THREADS" "eco_layout-$level"
done
for level in lane top top_compact; do
  side_step "floorplan_${level}_metal" make -C flow THREADS="$THREADS" "metal_check-$level"
  side_step "base_masks_${level}_metal" make -C flow THREADS="$THREADS" "metal_masks-$level"
  side_step "layout_${level}_metal" make -C flow THREADS="$THREADS" "metal_layout-$level"
done
# revision D: the codebook's floorplan, scan and spares, its die, pins and
# SRAMs against revision B's and its LEF view; each top held to revision C's
for level in codebook codebook_compact; do
  side_step "floorplan_${level}_lp" make -C flow THREADS="$THREADS" "check-${level}_lp" CHECK_STAGE=final
  side_step "layout_${level}_lp" make -C flow THREADS="$THREADS" "lp_layout-${level}_lp"
  side_step "views_${level}_lp" make -C flow THREADS="$THREADS" "lp_views-${level}_lp"
done
for level in top top_compact; do
  side_step "floorplan_${level}_lp" make -C flow THREADS="$THREADS" "lp_check-${level}_lp"
  side_step "layout_${level}_lp" make -C flow THREADS="$THREADS" "lp_layout-${level}_lp"
done
side_step lp_equivalence make lp-equivalence
# every gap below the smallest spacing on M1 to M3 over each routed level's
# whole GDS, which sign-off's sampled DRC leaves out at line ends and vias
for level in lane lane_eco lane_metal codebook codebook_eco codebook_lp codebook_compact codebook_compact_eco \
  codebook_compact_lp top top_eco top_metal top_lp top_compact top_compact_eco top_compact_metal top_compact_lp; do
  side_step "metal_gaps_$level" make metal-gaps GAPS_LEVEL=$level
done
settle

# whole sign-off runs. A top's levels check needs its partitions' own runs
# to have passed on the same GDS, so a top waits for them to end before it
# takes a place; the partitions go first, and the tops take the places that
# they leave. SIGNOFF_JOBS runs side by side
after() {
  local level
  for level in "$@"; do
    until grep -q "^signoff_$level " "$LOGS/summary.txt" 2>/dev/null; do
      sleep 10
    done
  done
}

JOBS=$SIGNOFF_JOBS
for level in vqd_codebook vqd_codebook_compact vqd_lane vqd_codebook_eco vqd_codebook_compact_eco vqd_lane_eco \
  vqd_lane_metal vqd_codebook_lp vqd_codebook_compact_lp; do
  side_step "signoff_$level" signoff_level "$level"
done
after vqd_lane vqd_codebook
side_step signoff_vqd_top signoff_level vqd_top
after vqd_codebook_compact
side_step signoff_vqd_top_compact signoff_level vqd_top_compact
after vqd_lane_eco vqd_codebook_eco
side_step signoff_vqd_top_eco signoff_level vqd_top_eco
after vqd_codebook_compact_eco
side_step signoff_vqd_top_compact_eco signoff_level vqd_top_compact_eco
after vqd_lane_metal
side_step signoff_vqd_top_metal signoff_level vqd_top_metal
side_step signoff_vqd_top_compact_metal signoff_level vqd_top_compact_metal
after vqd_codebook_lp
side_step signoff_vqd_top_lp signoff_level vqd_top_lp
after vqd_codebook_compact_lp
side_step signoff_vqd_top_compact_lp signoff_level vqd_top_compact_lp
settle
JOBS=$FLOW_JOBS

# own checks on the routed netlists and the sign-off runs of each revision
# and outline
for outline in frozen compact; do
  tag=${outline/frozen/}
  tag=${tag:+_$tag}
  for revision in a b c d; do
    side_step "scan_shift${tag}_$revision" make scan-shift CHECKS_STAGE=final REVISION=$revision OUTLINE=$outline
    side_step "reset_x${tag}_$revision" make reset-x CHECKS_STAGE=final REVISION=$revision OUTLINE=$outline
    side_step "flat_timing${tag}_$revision" make flat-timing REVISION=$revision OUTLINE=$outline
    side_step "ir_split${tag}_$revision" make ir-split REVISION=$revision OUTLINE=$outline
  done
done
settle

# each own check fails on bad copies of these netlists and runs
side_step checks_self_test make checks-self-test CHECKS_STAGE=final
side_step signoff_checks_self_test make signoff-checks-self-test

# hand-off views of the four revisions
side_step handoff make handoff THREADS="$THREADS"
settle

steps=$(wc -l < "$LOGS/summary.txt")
failed=$(awk '$2 != "pass"' "$LOGS/summary.txt" | wc -l)
echo "make signoff: $steps steps, $((steps - failed)) passed, $failed failed (summary in $LOGS/summary.txt)"
[ "$failed" -eq 0 ]
