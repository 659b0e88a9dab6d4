#!/usr/bin/env bash
# Damaged RTL for the random-start check: the reset of the flow stage's
# bad-frame increment (count_frame_bad in port_flow) replaced by an empty
# statement, so that the value it powers up with is held through reset and
# counted into FRAMES_BAD once reset is released
# Usage: fhrx_lost_counter_reset.sh RTL_FOLDER DAMAGED_FOLDER
set -euo pipefail

source=$1
damaged=$2
rm -rf "$damaged"
mkdir -p "$damaged"
cp "$source"/*.sv "$damaged"/

sed -i '/if (!rst_n) begin/,/end else begin/ { s/^\( *\)count_frame_bad <= 1.b0;$/\1;/ }' "$damaged/port_flow.sv"

changed=$(diff "$source/port_flow.sv" "$damaged/port_flow.sv" | grep -c '^<' || true)
if [ "$changed" != 1 ] || grep -q 'count_frame_bad <= 1.b0;' "$damaged/port_flow.sv"; then
  echo "fhrx_lost_counter_reset.sh: expected the reset of count_frame_bad emptied on one line of port_flow.sv" >&2
  exit 1
fi
echo "port_flow.sv: reset of count_frame_bad replaced by an empty statement"
