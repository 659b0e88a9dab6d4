#!/usr/bin/env bash
# Damaged RTL for the four-state check: the reset of the register slave's
# write response valid (bvalid_q in fhrx_regs) removed, so s_axil_bvalid
# stays unknown until the first write
# Usage: fhrx_x_reset.sh RTL_FOLDER DAMAGED_FOLDER
set -euo pipefail

source=$1
damaged=$2
rm -rf "$damaged"
mkdir -p "$damaged"
cp "$source"/*.sv "$damaged"/

sed -i '/if (!cfg_rst_n) begin/,/end else begin/ { /^ *bvalid_q <= 1.b0;$/d }' "$damaged/fhrx_regs.sv"

removed=$(diff "$source/fhrx_regs.sv" "$damaged/fhrx_regs.sv" | grep -c '^<' || true)
if [ "$removed" != 1 ]; then
  echo "fhrx_x_reset.sh: expected one line removed from fhrx_regs.sv, found $removed" >&2
  exit 1
fi
echo "fhrx_regs.sv: reset of bvalid_q removed"
