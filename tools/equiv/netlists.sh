#!/usr/bin/env bash
# ============================================================================
# netlists.sh : equivalence of two netlists of one level
# ============================================================================
set -uo pipefail

templates=$(dirname "$(readlink -f "$0")")
start=$(date +%s)

for file in "$GOLDEN" "$NETLIST"; do
  [ -f "$file" ] || { echo "equivalence: $file is missing"; exit 1; }
done

rm -rf "$WORK"
mkdir -p "$WORK/inputs"
cd "$WORK" || exit 1

# ---------------------------------------------------------------- boxes
# The reference is written only for its box views of the hardened blocks.
ref_args=()
for lib in $LIBERTY; do ref_args+=(--lib "$lib"); done
for box in $BLACKBOXES; do ref_args+=(--blackbox "$box"); done

if ! "$SYNTH_EXE" ref --top "$LEVEL" "${ref_args[@]}" --findings inputs/findings.txt \
       -o inputs/reference.v $RTL_FILES > reference.log 2>&1; then
  tail -20 reference.log
  exit 1
fi

# ---------------------------------------------------------------- netlists
cp "$GOLDEN" inputs/golden.v
cp "$NETLIST" inputs/candidate.v

# ---------------------------------------------------------------- job
quoted() {
  local list=""
  for word in $1; do list+="${list:+, }'$word'"; done
  echo "$list"
}

constants=""
for name in $HOLD; do constants+="${constants:+, }$name: 0"; done

sed -e "s|@TOP@|$LEVEL|g" \
    -e "s|@LIBERTY@|$(quoted "$LIBERTY")|" \
    -e "s|@CLOCKS@|$(quoted "$CLOCKS")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@WALL@|$WALL|" \
    "$templates/netlists.yaml" > netlists.yaml
if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
  echo "control_rule: off" >> netlists.yaml
fi

"$EQUIV_EXE" --config netlists.yaml > netlists.out 2>&1
status=$?
grep -h -m1 "Found difference for" netlists.out
grep -h "Verdict:" netlists.out || tail -5 netlists.out
echo "equivalence: $LEVEL netlists exit $status after $(( $(date +%s) - start )) s"
exit $status
