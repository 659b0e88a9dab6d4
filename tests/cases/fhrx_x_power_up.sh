#!/usr/bin/env bash
# Damaged RTL for the four-state check: the register side's reset
# synchronizer without its cleared output stages, so that the register side
# can leave power-up with its reset seen as released while cfg_clk_out is
# stopped
# Usage: fhrx_x_power_up.sh RTL_FOLDER DAMAGED_FOLDER
set -euo pipefail

source=$1
damaged=$2
rm -rf "$damaged"
mkdir -p "$damaged"
cp "$source"/*.sv "$damaged"/

sed -i 's/fhrx_reset_sync #(.CLEAR_OUTPUT(1.b1)) /fhrx_reset_sync /' "$damaged/fhrx_clocks.sv"

removed=$(diff "$source/fhrx_clocks.sv" "$damaged/fhrx_clocks.sv" | grep -c '^<' || true)
if [ "$removed" != 1 ] || grep -q 'CLEAR_OUTPUT' "$damaged/fhrx_clocks.sv"; then
  echo "fhrx_x_power_up.sh: expected CLEAR_OUTPUT taken off one line of fhrx_clocks.sv" >&2
  exit 1
fi
echo "fhrx_clocks.sv: register side's reset synchronizer with plain output stages"
