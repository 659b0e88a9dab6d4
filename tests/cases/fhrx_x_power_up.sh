#!/usr/bin/env bash
# Damaged RTL for the four-state check: the two synchronizers on the register
# clock without their cleared output stages, so that the register side can
# leave power-up with its reset seen as released while cfg_clk_out is stopped
# Usage: fhrx_x_power_up.sh RTL_FOLDER DAMAGED_FOLDER
set -euo pipefail

source=$1
damaged=$2
rm -rf "$damaged"
mkdir -p "$damaged"
cp "$source"/*.sv "$damaged"/

sed -i 's/fhrx_reset_sync #(.CLEAR_OUTPUT(1.b1)) /fhrx_reset_sync /' "$damaged/fhrx_clocks.sv" "$damaged/fhrx_regs.sv"

changed=$(cat "$damaged/fhrx_clocks.sv" "$damaged/fhrx_regs.sv" | grep -c 'CLEAR_OUTPUT' || true)
if [ "$changed" != 0 ]; then
  echo "fhrx_x_power_up.sh: CLEAR_OUTPUT still set in $changed places" >&2
  exit 1
fi
echo "fhrx_clocks.sv, fhrx_regs.sv: register-clock reset synchronizers with plain output stages"
