#!/bin/bash
# Equivalence of the placed netlist with the RTL

set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real path of
# the work folder with every input one folder below
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
echo "Equivalence in $work"

# Copy the netlist and the synthesis stages, which guide the search
cp "$EQUIV_NETLIST" "$work/in/net.v"
if [ -d "$EQUIV_HINTS" ]; then
  cp -r "$EQUIV_HINTS" "$work/in/stages"
else
  echo "No synthesis stages in $EQUIV_HINTS"
  exit 1
fi

# Write the reference from the RTL
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
includes=()
for dir in $EQUIV_INCLUDES; do
  includes+=(-I "$dir")
done
echo "Writing the reference of $EQUIV_TOP"
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${includes[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQUIV_SOURCES > "$work/ref.log" 2>&1

echo "Reference findings:$(cut -d' ' -f1 "$work/in/ref.findings" | sort | uniq -c | tr -s ' ' | tr '\n' ',' | sed 's/,$//')"

# Fill in the job file
liberty=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
clocks=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')
sed -e "s|@TOP@|$EQUIV_TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$EQUIV_THREADS|" "$EQUIV_JOB" > "$work/job.yaml"

# Run the proof, in which only exit code 0 is a pass
echo "Proving $EQUIV_NETLIST against the RTL, clocks $EQUIV_CLOCKS, budget $EQUIV_BUDGET_S s"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -E 'Verdict|diagnosis|Found difference' "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | head -n 20 || true
echo "Equivalence exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
  echo "EQUIVALENCE FAIL"
  exit 1
fi
echo "EQUIVALENCE PASS"
