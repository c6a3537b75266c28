#!/usr/bin/env bash
# runs every CI step, keeps going past a failure, and ends with a count
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# steps that run side by side report through status files; a status left
# by an earlier run is removed first, so that collect never reads it
background_step() {
  local name=$1
  shift
  rm -f "$log_dir/$name.status"
  ( "$@" >"$log_dir/$name.log" 2>&1; echo $? >"$log_dir/$name.status" ) &
}

collect() {
  local name=$1
  local status
  status=$(cat "$log_dir/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (status $status), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

levels="vqd_lane vqd_codebook vqd_top"

# revision B's sources, the frozen RTL and testbench with the ECO patches,
# revision C's, revision B's with the lanes' shift steps and their bench
# patch, and revision D's, revision C's with the codebook's clock gates
step eco_sources make eco-sources
step metal_sources make metal-sources
step lp_sources make lp-sources

# The model, the generated cases and the function at every level run side
# by side, with revisions B and C at the top beside them, while the main
# partition's flow runs through global placement and scan to its checks and
# its equivalence with the RTL
background_step model_tests make model-test
background_step cases_current make cases-check
for level in $levels; do
  background_step "bench_$level" signoff_step "build/signoff-ci/bench/$level" "signoff/$level.toml" --only lock,design,bench,coverage,mutants
done
background_step bench_vqd_top_eco signoff_step build/signoff-ci/bench/vqd_top_eco signoff/vqd_top_eco.toml --only lock,design,bench
background_step bench_vqd_top_metal signoff_step build/signoff-ci/bench/vqd_top_metal signoff/vqd_top_metal.toml --only lock,design,bench
background_step bench_vqd_codebook_lp signoff_step build/signoff-ci/bench/vqd_codebook_lp signoff/vqd_codebook_lp.toml --only lock,design,bench,coverage
background_step lp_equivalence make lp-equivalence lp-equivalence-self-test PROOF_THREADS=2
background_step gating_bench make gating-bench GATING_THREADS=2
step lane_flow make -C flow ci-lane THREADS=8
step lane_equivalence make -C flow equivalence-lane THREADS=8
wait
for name in model_tests cases_current; do
  collect "$name"
done
for level in $levels vqd_top_eco vqd_top_metal vqd_codebook_lp; do
  collect "bench_$level"
done
collect lp_equivalence
collect gating_bench

# each gate of revision D tied open in turn, which the gating bench must
# see, beside the placements
background_step gating_bench_self_test make gating-bench-self-test GATING_THREADS=4

# every level of both outlines through detailed placement, held to the
# floorplan and scan targets. A top places on its partitions' routed views:
# the lane, which both outlines share, is routed to its views first, then
# each outline's codebook and top run side by side; the codebooks place
# beside the lane's route
step placement_lane make -C flow check-lane THREADS=8
for level in codebook codebook_compact codebook_lp; do
  background_step "placement_$level" make -C flow "check-$level" THREADS=8
done
step lane_views make -C flow abstract-lane THREADS=8
wait
for level in codebook codebook_compact codebook_lp; do
  collect "placement_$level"
done
for level in top top_compact; do
  background_step "placement_$level" make -C flow "check-$level" THREADS=8
done
wait
for level in top top_compact; do
  collect "placement_$level"
done
collect gating_bench_self_test

# the other levels' constraint and supply checks, each on its stitched placement
step codebook_flow make -C flow ci-codebook THREADS=8
step top_flow make -C flow ci-top THREADS=8

# the stitched chains of every level shift, and control outputs are known after reset
step scan_shift make scan-shift
step reset_unknowns make reset-x
step own_checks_self_test make checks-self-test

# constraints and taps of every level of both outlines on its placed design
for level in lane codebook top codebook_compact top_compact; do
  background_step "early_vqd_$level" signoff_step "build/signoff-ci/early/vqd_$level" "signoff/vqd_$level.toml" --early "build/flow/$level/spares.def"
done
wait
for level in lane codebook top codebook_compact top_compact; do
  collect "early_vqd_$level"
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
  exit 1
fi
