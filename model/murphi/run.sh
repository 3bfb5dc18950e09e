#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
mkdir -p "$out"

for tool in rumur cc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "model: $tool not found (apt-get install rumur)"
        exit 1
    fi
done

status=0

check() {
    name=$1
    source=$2
    if ! rumur --threads 4 --deadlock-detection stuck --counterexample-trace diff \
            --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
        cat "$out/$name.rumur.log"
        echo "$name: FAIL (rumur)"
        status=1
        return
    fi
    if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
        cat "$out/$name.cc.log"
        echo "$name: FAIL (cc)"
        status=1
        return
    fi

    start=$(date +%s.%N)
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    end=$(date +%s.%N)
    seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
    states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

    if [ $code -eq 124 ]; then
        echo "$name: FAIL (over 300 s)"
        status=1
    elif [ $code -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
        sed -n '/error trace for/,/^State Space/p' "$out/$name.log" | head -40
        grep -E 'violated' "$out/$name.log"
        echo "$name: FAIL (see $out/$name.log)"
        status=1
    else
        echo "$name: PASS, $states, $seconds s"
    fi
}

check reassembly_messages "$here/reassembly_messages.m"
check flow_pipeline "$here/flow_pipeline.m"

# four fragments and four granules, safety only: rumur's drain pass proves about a thousand
# states a second, and a readout read meets a queued link write only with a fourth granule
sed -e 's/^  SENDS: 3; /  SENDS: 4; /' -e 's/^  GRANULES: 3;/  GRANULES: 4;/' -e '/^liveness /,$d' \
    "$here/flow_pipeline.m" > "$out/flow_pipeline_4.m"
if ! grep -q '^  SENDS: 4; ' "$out/flow_pipeline_4.m" || ! grep -q '^  GRANULES: 4;' "$out/flow_pipeline_4.m"; then
    echo "flow_pipeline_4: FAIL (fragment or granule count not found)"
    status=1
else
    check flow_pipeline_4 "$out/flow_pipeline_4.m"
fi

exit $status
