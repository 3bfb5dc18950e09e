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
rm -rf "$out/src"
mkdir -p "$out/src/rtl/sim"
for f in $files; do
  test -f "$source_root/$f" || fail "$f" "missing"
  mkdir -p "$out/src/$(dirname "$f")"
  cp "$source_root/$f" "$out/src/$f"
done
ls "$source_root"/rtl/sim/*.sv > /dev/null 2>&1 || fail rtl/sim "no macro models"
cp "$source_root"/rtl/sim/*.sv "$out/src/rtl/sim/"

# icarus workarounds on the copy
# Icarus 13 rejects an enum variable assigned from a ternary of its own constants and a whole
# unpacked array in a nonblocking assignment, so these lines get a cast or an element loop.
# Every pattern must match exactly once, so a change in the RTL stops the check here.
python3 - "$out/src/rtl/foe_segmenter.sv" <<'EOF' || fail foe_segmenter.sv "workaround does not apply"
import sys

path = sys.argv[1]
text = open(path).read()
edits = [
    ("setup_state <= hdr_bad ? SETUP_IDLE : SETUP_SUM1;",
     "setup_state <= setup_state_t'(hdr_bad ? SETUP_IDLE : SETUP_SUM1);"),
    ("tpl_state <= tpl_write ? TPL_WRITE : TPL_READ;",
     "tpl_state <= tpl_state_t'(tpl_write ? TPL_WRITE : TPL_READ);"),
    ("feed_state <= feed_at_last ? FEED_FIRST : FEED_FILL;",
     "feed_state <= feed_state_t'(feed_at_last ? FEED_FIRST : FEED_FILL);"),
    ("sum_partial <= level4;",
     "for (int k = 0; k < 5; k++) sum_partial[k] <= level4[k];"),
    ("sum_pair <= level7;",
     "for (int k = 0; k < 2; k++) sum_pair[k] <= level7[k];"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"xcheck: found {text.count(old)} times, not once: {old}")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF

# compile
sources=""
for f in $files; do
  sources="$sources $out/src/$f"
done
iverilog -g2012 -o "$out/foe_xcheck.vvp" -s foe_xcheck_tb $sources "$out"/src/rtl/sim/*.sv \
  tb/foe_xcheck_tb.sv > "$out/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  grep -v "constant selects in always_" "$out/compile.log" >&2
  fail compile "iverilog exit $compile_status, log in $out/compile.log"
fi

# simulate
timeout "$sim_seconds" vvp -n "$out/foe_xcheck.vvp" ${XCHECK_PLUSARGS:-} > "$out/sim.log" 2>&1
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
