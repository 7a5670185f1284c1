#!/usr/bin/env bash
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models="$root/model/murphi"
build="${MODEL_BUILD_DIR:-$root/build/murphi}"
threads="${MODEL_THREADS:-4}"
limit="${MODEL_TIME_LIMIT:-300}"

# check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (install the Debian package rumur and gcc)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

passed=0
failed=0

# Generate, compile and run one verifier. Sets "outcome" to pass, error or
# broken, and "summary" to the states, rules and time it reports.
verify() {
  local name=$1 source=$2
  local log="$build/$name.log"
  outcome=broken
  summary="no result"

  if ! rumur --threads "$threads" --output "$build/$name.c" "$source" \
      > "$build/$name.rumur.log" 2>&1; then
    summary="rumur failed, see $build/$name.rumur.log"
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      > "$build/$name.gcc.log" 2>&1; then
    summary="gcc failed, see $build/$name.gcc.log"
    return
  fi

  timeout "$limit" "$build/$name" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    summary="timed out after $limit s"
    return
  fi
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" \
            | tail -1 | sed 's/^[[:space:]]*//')
  if [ $status -eq 0 ] && grep -q 'No error found\.' "$log" && [ -n "$summary" ]; then
    outcome=pass
  elif [ $status -ne 0 ] && [ -n "$summary" ]; then
    outcome=error
  else
    summary="exit $status without a result, see $log"
  fi
}

# first error message of a failed run
first_error() {
  grep -A2 -E 'following is the error trace|liveness property' "$1" \
    | grep -v -E 'following is the error trace|^[[:space:]]*$' | head -1 \
    | sed 's/^[[:space:]]*//'
}

# Run a model that must pass.
check_model() {
  local name=$1
  echo "model $name: running"
  verify "$name" "$models/$name.m"
  if [ "$outcome" = pass ]; then
    echo "model $name: no error, $summary"
    passed=$((passed + 1))
  else
    echo "model $name: FAILED ($summary)"
    [ "$outcome" = error ] && echo "  $(first_error "$build/$name.log")"
    failed=$((failed + 1))
  fi
}

# Run an edited copy that must pass. A copy that the edit leaves unchanged
# counts as a failure.
check_variant() {
  local name=$1 model=$2
  shift 2
  local copy="$build/$name.m"
  sed "$@" "$models/$model.m" > "$copy"
  if cmp -s "$copy" "$models/$model.m"; then
    echo "model $name: FAILED (edit did not apply to $model.m)"
    failed=$((failed + 1))
    return
  fi
  echo "model $name: running"
  verify "$name" "$copy"
  if [ "$outcome" = pass ]; then
    echo "model $name: no error, $summary"
    passed=$((passed + 1))
  else
    echo "model $name: FAILED ($summary)"
    [ "$outcome" = error ] && echo "  $(first_error "$build/$name.log")"
    failed=$((failed + 1))
  fi
}

# Run an edited copy that must fail with the given message. The edit is a
# sed script, and a copy that the edit leaves unchanged counts as a failure.
check_failure() {
  local name=$1 model=$2 expected=$3
  shift 3
  local copy="$build/$name.m"
  sed "$@" "$models/$model.m" > "$copy"
  if cmp -s "$copy" "$models/$model.m"; then
    echo "case $name: FAILED (edit did not apply to $model.m)"
    failed=$((failed + 1))
    return
  fi
  verify "$name" "$copy"
  local message=""
  [ "$outcome" = error ] && message=$(first_error "$build/$name.log")
  if [ "$outcome" = error ] && [[ "$message" == *"$expected"* ]]; then
    echo "case $name: fails as expected ($message), $summary"
    passed=$((passed + 1))
  else
    echo "case $name: FAILED (expected \"$expected\", got $outcome: ${message:-$summary})"
    failed=$((failed + 1))
  fi
}

check_model bank_handoff
check_model pipeline

# The bank model again with two end slots a bank, so that the end queues wrap.
# Two slots hold as many group ends as two addresses, so the end queue is never
# full before its bank, and that cover is left out.
check_variant bank_two_end_slots bank_handoff -e 's/^  ENDS: 1;$/  ENDS: 2;/' \
  -e '/cover "a write waits for a full end queue"/,+1d'

# Groups of one record leave the banks two records, fewer than the pipeline
# holds between read and retire, so passes are lost.
check_failure short_groups pipeline \
  "bubble at compare in a cycle that is neither held nor starved" \
  -e 's/^  CAPACITY: 10;$/  CAPACITY: 2;/'

# edits that each protocol check must catch
check_failure bank_write_against_read bank_handoff \
  "record overwritten before its latent retired" \
  -e 's/return occupancy(write_pointer.bank) < ADDRESSES$/return (write_pointer.position[write_pointer.bank] + POSITIONS - read_pointer.position[write_pointer.bank]) % POSITIONS < ADDRESSES/'
check_failure bank_wrap_ignored bank_handoff \
  "deadlock" \
  -e 's/| read_pointer.position\[read_pointer.bank\] != write_pointer.position\[read_pointer.bank\];/| here(read_pointer) != address_of(write_pointer.position[read_pointer.bank]);/'
check_failure bank_rewind_keeps_queue bank_handoff \
  "pass of the wrong latent" \
  -e '/read_pointer := miss_location;/{n;s/clear_queue();//}'
check_failure bank_rewind_one_bank bank_handoff \
  "read out of order" \
  -e 's/^  read_pointer := miss_location;$/  read_pointer.bank := miss_location.bank;\n  read_pointer.position[miss_location.bank] := miss_location.position[miss_location.bank];/'
check_failure bank_forward_queued_end bank_handoff \
  "group end misread" \
  -e 's/^      flag := last;$/      flag := end_at_read(read_pointer.bank, here(read_pointer));/'
check_failure bank_end_queue_overrun bank_handoff \
  "every written group end is queued" \
  -e 's/^         \& !(last \& end_valid\[write_pointer.bank\]\[end_tail\[write_pointer.bank\]\]);$/;/'
check_failure bank_end_match_stale bank_handoff \
  "group end misread" \
  -e 's/^  return exists s: slot_t do end_valid\[b\]\[s\] \& ends\[b\]\[s\] = a endexists;$/  return exists s: slot_t do ends[b][s] = a endexists;/'
# P's lookup of the head slot alone passes with one slot a bank, so this copy
# has two
check_failure bank_read_end_head_only bank_handoff \
  "group end misread" \
  -e 's/^  ENDS: 1;$/  ENDS: 2;/' \
  -e '/cover "a write waits for a full end queue"/,+1d' \
  -e 's/^  return exists s: slot_t do end_valid\[b\]\[s\] \& ends\[b\]\[s\] = a endexists;$/  return end_valid[b][end_head[b]] \& ends[b][end_head[b]] = a;/'
check_failure bank_full_group_unflagged bank_handoff \
  "write of out-of-range value" \
  -e 's/return skid\[0\].last | write_count = ADDRESSES - 1;/return skid[0].last;/'
check_failure starved_tag_unaligned pipeline \
  "bubble at compare in a cycle that is neither held nor starved" \
  -e 's/starved := queue_count = 0 & landed_starved;/starved := queue_count = 0 \& !read_valid \& read_location = write_location \& skid_count = 0;/'
check_failure stream_hold_late pipeline \
  "pass judged while its state is not loaded" \
  -e 's/| stream_left = 0 | (stream_left = 1 & useful)/| stream_left = 0/'
check_failure compare_hit_held pipeline \
  "deadlock" \
  -e 's/^    if compare.result = HIT then$/    if !hold \& compare.result = HIT then/' \
  -e '/^    if hold then$/,/^    endif;$/d'
check_failure halfword_hold_late pipeline \
  "renormalization with no halfword before the last word" \
  -e 's/halfwords < latents_past_compare() + (useful ? 1 : 0) + 1)/halfwords < latents_past_compare())/'
check_failure compare_epoch_late pipeline \
  "pass of the wrong latent at compare" \
  -e '/^      compare_epoch := !compare_epoch;$/d' \
  -e 's/^      front_epoch := !front_epoch;$/&\n      compare_epoch := !compare_epoch;/'
check_failure front_end_stalled pipeline \
  "deadlock" \
  -e 's/taking := !hold | !front.valid;/taking := !hold;/'

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
