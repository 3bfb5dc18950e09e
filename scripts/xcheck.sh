#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
source_root=${1:-.}
out=${2:-build/xcheck}
sim_seconds=${XCHECK_SECONDS:-300}

fail() {
  echo "xcheck: $*" >&2
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# sources
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail design.json "no file list"
sources=""
for f in $files; do
  test -f "$source_root/$f" || fail "$f" "missing"
  sources="$sources $source_root/$f"
done
ls "$source_root"/rtl/sim/*.sv > /dev/null 2>&1 || fail rtl/sim "no macro models"

mkdir -p "$out"

# compile
iverilog -g2012 -o "$out/foe_xcheck.vvp" -s foe_xcheck_tb $sources "$source_root"/rtl/sim/*.sv \
  tb/foe_xcheck_tb.sv > "$out/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  grep -v "constant selects in always_" "$out/compile.log" >&2
  fail compile "iverilog exit $compile_status, log in $out/compile.log"
fi

# simulate
timeout "$sim_seconds" vvp -n "$out/foe_xcheck.vvp" > "$out/sim.log" 2>&1
sim_status=$?
cat "$out/sim.log"
if [ $sim_status -eq 124 ]; then
  fail timeout "vvp ran longer than $sim_seconds s"
fi
if [ $sim_status -ne 0 ]; then
  fail vvp "exit $sim_status"
fi

# an assertion in the RTL that fires also fails the check
if grep -q "^ERROR" "$out/sim.log"; then
  fail assertion "see $out/sim.log"
fi

verdicts=$(grep -c "^XCHECK \(PASS\|FAIL\)" "$out/sim.log")
if [ "$verdicts" -ne 1 ]; then
  fail verdict "$verdicts verdict lines"
fi
grep -q "^XCHECK PASS$" "$out/sim.log" || exit 1
exit 0
