#!/bin/bash
# Four-state reset check: tests/xcheck/run.sh [--netlist] LEVEL OUT_DIR SOURCE..., the simulator in SIM_RUN_CMD
set -uo pipefail

here=$(dirname "$0")
netlist=0
if [ "${1:-}" = "--netlist" ]; then
  netlist=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: $0 [--netlist] mirid_rsc|rsc_lane OUT_DIR SOURCE..." >&2
  exit 2
fi
level=$1
out=$2
shift 2

fail() {
  echo "XCHECK FAIL $level: $*"
  exit 1
}

if [ -z "${SIM_RUN_CMD:-}" ]; then
  fail "SIM_RUN_CMD does not name the simulator"
fi
case $level in
  mirid_rsc)
    bench=xcheck_tb
    cases="resets tck_stopped"
    ;;
  rsc_lane)
    bench=xcheck_lane_tb
    cases="resets"
    ;;
  *)
    fail "no bench for this level"
    ;;
esac
mkdir -p "$out" || fail "cannot write $out"

# A netlist needs the package the bench imports and a model of every cell.
sources=("$@")
if [ $netlist -eq 1 ]; then
  python3 "$here/../scan/cell_models.py" "$out/cells.v" > "$out/cells.log" 2>&1 || fail "no cell models, see $out/cells.log"
  sources=(rtl/rsc_pkg.sv "${sources[@]}" -v "$out/cells.v")
fi
for source in "${sources[@]}"; do
  case $source in
    -*) ;;
    *) [ -f "$source" ] || fail "$source not found" ;;
  esac
done

# Each case must end in its own pass line; a crash, a time-out or a missing
# verdict fails like a failed check.
failed=0
for name in $cases; do
  log=$out/$name.log
  timeout "${XCHECK_TIMEOUT:-1800}" $SIM_RUN_CMD --top $bench "${sources[@]}" "$here/$bench.sv" +case=$name > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$log")
  grep -E ' unknown in |^[0-9.]+ ns: ' "$log" | head -20
  if [ $status -eq 0 ] && [ "$(echo "$verdict" | grep -c .)" -eq 1 ] && [[ $verdict == "XCHECK PASS "* ]]; then
    echo "$verdict"
    continue
  fi
  failed=1
  if [ $status -eq 124 ]; then
    echo "XCHECK FAIL $level $name: timed out, see $log"
  elif [[ $verdict == *"XCHECK FAIL"* ]]; then
    echo "$verdict" | grep 'XCHECK FAIL'
  else
    echo "XCHECK FAIL $level $name: no verdict (exit $status), see $log"
  fi
done
exit $failed
