#!/bin/bash
# Equivalence of a netlist with the RTL's reference: run.sh OUT TOP REFERENCE FINDINGS CANDIDATE HINTS
set -euo pipefail

out=$1
top=$2
reference=$3
findings=$4
candidate=$5
hints=$6
here=$(dirname "$(readlink -f "$0")")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"
cp "$reference" "$out/in/reference.v"
cp "$reference.boxes" "$out/in/reference.v.boxes"
cp -r "$hints" "$out/in/hints"

# Ports that the reference lacks become inner wires of the candidate
awk -v ports="${EQUIV_REMOVE_PORTS:-}" '
  BEGIN { n = split(ports, list, " ") }
  /^module / { header = 1; text = "" }
  header {
    # The port list is joined first, since a port may stand on a line of its own
    text = text (text == "" ? "" : "\n") $0
    if ($0 !~ /\);/) next
    header = 0
    for (i = 1; i <= n; i++) {
      gsub("[ \n]*" list[i] "[ \n]*,", "", text)
      gsub(",[ \n]*" list[i] "[ \n]*\\)", ")", text)
    }
    print text
    next
  }
  {
    for (i = 1; i <= n; i++) {
      if ($0 ~ "^[ ]*output[ ]+(\\[[^]]*\\][ ]+)?" list[i] "[ ]*;") sub("output", "wire")
    }
    print
  }' "$candidate" > "$out/in/candidate.v"

quote() {
  local words=() word
  for word in "$@"; do
    words+=("'$word'")
  done
  local IFS=,
  echo "${words[*]}"
}

# An x that the RTL leaves open may take any value in the netlist
test -f "$findings" || { echo "no findings file $findings"; exit 4; }
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$findings" | sed 's/^/RTL leaves open: /'
fi

constants=""
for pair in ${EQUIV_CONSTANTS:-}; do
  constants="${constants:+$constants, }${pair%%=*}: ${pair#*=}"
done

resets=""
for pair in ${EQUIV_RESETS:-}; do
  resets="${resets:+$resets, }${pair%%=*}: ${pair#*=}"
done

sed -e "s|@TOP@|$top|" \
    -e "s|@LIBS@|$(quote $EQUIV_LIBS)|" \
    -e "s|@CLOCKS@|$(quote $EQUIV_CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET_S:-1800}|" \
    -e "s|@THREADS@|${THREADS:-4}|" \
    "$here/job.yaml.in" > "$out/job.yaml"
# The resets, where a level names them, start both designs from their reset state
if [ -n "$resets" ]; then
  test -n "${EQUIV_RESET_CYCLES:-}" || { echo "resets named without EQUIV_RESET_CYCLES"; exit 4; }
  echo "reset: {$resets}" >> "$out/job.yaml"
  echo "reset_cycles: $EQUIV_RESET_CYCLES" >> "$out/job.yaml"
fi

cd "$out"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict:' run.log | cut -c1-300 || tail -5 run.log
echo "eqcheck $top: exit $status after $(( $(date +%s) - start )) s"
exit $status
