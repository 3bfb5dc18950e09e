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

# icarus 13 stops in elaboration on a member select of an element of an unpacked array of
# structures, which only the buffer manager's assertion terms use, so the check compiles a copy
# of that file with those selects taken through a variable of the structure type; the rewrite
# fails unless each text is found exactly once
mkdir -p "$out"
manager="$source_root/rtl/foe_buffer_manager.sv"
python3 - "$manager" "$out/foe_buffer_manager.sv" <<'EOF_REWRITE' || fail rewrite "rtl/foe_buffer_manager.sv"
import sys

text = open(sys.argv[1]).read()
edits = [
    ("  always_comb begin\n"
     "    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin\n"
     "      link_queued_hit[i] = (LW+1)'(LW'(i) - link_read) < link_count && link_queue[i].granule == lrd_granule;\n",
     "  always_comb begin\n"
     "    link_write_t queued;\n"
     "    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin\n"
     "      queued = link_queue[i];\n"
     "      link_queued_hit[i] = (LW+1)'(LW'(i) - link_read) < link_count && queued.granule == lrd_granule;\n"),
    ("  assign link_entering_hit[1] = ft_link_valid[0] && ft_link[0].granule == lrd_granule;\n"
     "  assign link_entering_hit[2] = ft_link_valid[1] && ft_link[1].granule == lrd_granule;\n",
     "  link_write_t ft_link_first;\n"
     "  link_write_t ft_link_second;\n"
     "  assign ft_link_first = ft_link[0];\n"
     "  assign ft_link_second = ft_link[1];\n"
     "  assign link_entering_hit[1] = ft_link_valid[0] && ft_link_first.granule == lrd_granule;\n"
     "  assign link_entering_hit[2] = ft_link_valid[1] && ft_link_second.granule == lrd_granule;\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("rewrite: text found %d times, expected once: %s" % (text.count(old), old.splitlines()[-1].strip()))
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
EOF_REWRITE
sources=${sources/"$manager"/"$out/foe_buffer_manager.sv"}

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
