#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
out=build/xcheck_bad

fail() {
  echo "xcheck_selftest: $*" >&2
  exit 1
}

# copy the rtl, delete one reset assignment and expect the check to name the output it reaches
run_mutant() {
  local name=$1
  local file=$2
  local line=$3
  local expect=$4
  local copy=$out/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  local count
  count=$(grep -cxF "$line" "$copy/$file")
  [ "$count" = 1 ] || fail "$name: '$line' found $count times in $file, expected once"
  grep -vxF "$line" "$copy/$file" > "$copy/edited.sv"
  mv "$copy/edited.sv" "$copy/$file"

  scripts/xcheck.sh "$copy" "$copy/run" > "$copy/xcheck.log" 2>&1
  local status=$?
  echo "$name: xcheck exit $status, $(grep -m1 "^XCHECK \(PASS\|FAIL\)" "$copy/xcheck.log" || echo "no verdict")"
  [ $status -eq 1 ] || fail "$name: xcheck did not fail"
  grep -q "^XCHECK FAIL $expect " "$copy/xcheck.log" || fail "$name: xcheck did not name $expect"
}

# apb response flag, seen while presetn is low
run_mutant pslverr rtl/foe_apb_bridge.sv "      apb_pslverr <= 1'b0;" apb_pslverr

# receive skid count, which sets mac_rx_tready after the release
run_mutant skid_count rtl/foe_rx_parser.sv "      skid_count <= 2'd0;" mac_rx_tready

# transmit tlast, seen before the first frame
run_mutant mac_tx_tlast rtl/foe_segmenter.sv "      mac_tx_tlast <= 1'b0;" mac_tx_tlast

# receive tlast, through the reset mask of the output skid buffer
run_mutant dma_rx_tlast rtl/foe_readout.sv "    mask.last = 1'b1;" dma_rx_tlast

echo "xcheck failed on every mutant, as it must"
