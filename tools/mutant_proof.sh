#!/bin/bash
# Proof of the surviving CDF slope mutant

set -euo pipefail

# The dont-use patterns hold wildcards, which must reach gatesyn as written
set -f

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real path of
# the work folder with every input one folder below
work=$(realpath -m "$MUTANT_DIR")
rm -rf "$work"
mkdir -p "$work/in"
echo "Mutant proof of $MUTANT_TOP in $work"

libs=()
for lib in $MUTANT_LIBS; do
  libs+=(--lib "$lib")
done
dont_use=()
for pattern in $MUTANT_DONT_USE; do
  dont_use+=(--dont-use "$pattern")
done
liberty=$(for lib in $MUTANT_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')

# Write the reference of the original module
echo "Writing the reference of the original $MUTANT_TOP"
gatesyn ref --top "$MUTANT_TOP" "${libs[@]}" -I "$MUTANT_RTL" -o "$work/in/original.v" \
  --findings "$work/in/original.findings" $MUTANT_SOURCES "$MUTANT_RTL/$MUTANT_TOP.sv" > "$work/original_ref.log" 2>&1

# Run one proof and compare its exit code with the expected one
failures=0
prove() {
  local name=$1 golden=$2 candidate=$3 hints=$4 expected=$5
  sed -e "s|@GOLDEN@|$golden|g" -e "s|@CANDIDATE@|$candidate|" -e "s|@HINTS@|$hints|" \
    -e "s|@TOP@|$MUTANT_TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@RESET_TICKS@|$MUTANT_RESET_TICKS|" \
    -e "s|@BUDGET@|$MUTANT_BUDGET_S|" -e "s|@THREADS@|$MUTANT_THREADS|" -e "s|@NAME@|$name|g" \
    "$MUTANT_JOB" > "$work/$name.yaml"
  echo "Proving $candidate against $golden after $MUTANT_RESET_TICKS cycles with hold low, budget $MUTANT_BUDGET_S s"
  local start status=0
  start=$(date +%s)
  (cd "$work" && eqcheck --config "$name.yaml" > "$name.out" 2>&1) || status=$?
  grep -E 'Verdict|Found difference' "$work/$name.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | sort -u | head -n 6 || true
  echo "$name: exit $status after $(( $(date +%s) - start )) s, expected $expected"
  if [ "$status" -ne "$expected" ]; then
    echo "FAIL  $name"
    failures=$((failures + 1))
  else
    echo "PASS  $name"
  fi
}

# Build, check and prove each copy
# The survivor must be equivalent (exit 0) and the fault must be shown different (exit 1); an
# undecided proof (exit 2) fails both.
for variant in survivor fault; do
  copy="$work/$variant/rtl"
  tclsh "$MUTANT_GENERATOR" "$variant" "$MUTANT_RTL" "$copy"

  # Write the copy's reference and netlist
  gatesyn ref --top "$MUTANT_TOP" "${libs[@]}" -I "$copy" -o "$work/in/$variant.v" \
    --findings "$work/in/$variant.findings" $MUTANT_SOURCES "$copy/$MUTANT_TOP.sv" > "$work/${variant}_ref.log" 2>&1
  echo "Synthesizing the $variant copy"
  gatesyn --top "$MUTANT_TOP" "${libs[@]}" "${dont_use[@]}" --period "$MUTANT_PERIOD_PS" --registers keep \
    --same-polarity --threads "$MUTANT_THREADS" --stages "$work/in/${variant}_stages" -I "$copy" \
    -o "$work/in/${variant}_netlist.v" $MUTANT_SOURCES "$copy/$MUTANT_TOP.sv" > "$work/${variant}_synth.log" 2>&1
  grep -E '\[FLOW-040\]' "$work/${variant}_synth.log" | sed 's/^Note: //' || true

  # Prove the netlist equal to its own RTL, then compare it with the original
  prove "${variant}_synthesis" "$variant" "${variant}_netlist" "${variant}_stages" 0
  if [ "$variant" = survivor ]; then
    prove survivor_original original survivor_netlist survivor_stages 0
  else
    prove fault_original original fault_netlist fault_stages 1
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "MUTANT PROOF FAIL ($failures of 4 proofs)"
  exit 1
fi
echo "MUTANT PROOF PASS"
