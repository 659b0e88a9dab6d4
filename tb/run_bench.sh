#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every test.
# Usage: tb/run_bench.sh [test ...]   (default: all tests; BUILD=0 reuses the last build)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
threads=${THREADS:-4}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(basic widths sequence review sections reset_core reset_cfg reset_rx registers workload ports)
fi

# Kit cells used by the clock wrappers, renamed from the RVT models to the
# _L names that the RTL instantiates. They stay in the build folder.
mkdir -p "$build/cells"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
# Verilator ignores the specify blocks, which drive the models' delayed_* nets,
# so those nets are tied to their pins here.
for model in AO INVBUF SEQ; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$stdcell"/asap7sc7p5t_${model}_RVT_TT_*.v \
    | awk '{ print }
           /^[ \t]*wire[ \t]+delayed_/ {
             line = $0
             sub(/^[ \t]*wire[ \t]+/, "", line)
             sub(/;.*/, "", line)
             count = split(line, names, /[ \t]*,[ \t]*/)
             for (i = 1; i <= count; i++) {
               pin = names[i]
               sub(/^delayed_/, "", pin)
               printf "\tassign %s = %s;\n", names[i], pin
             }
           }' > "$build/cells/${model,,}_l.v"
done

cd "$root"
packages=(rtl/*_pkg.sv)
modules=()
for file in rtl/*.sv; do
  case $file in
    *_pkg.sv) ;;
    *) modules+=("$file") ;;
  esac
done

if [ "${BUILD:-1}" = 1 ]; then
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module fhrx_tb --Mdir "$build/obj" -o fhrx_tb \
  "${packages[@]}" "${modules[@]}" tb/fakeram7_2048x39.sv tb/fhrx_tb_pkg.sv tb/fhrx_tb.sv \
  "$build"/cells/*.v > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
fi

status=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/fhrx_tb" "+test=$test" +period_ns=1 > "$build/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines follow the verdict
  last=$(grep -v '^- \|^FIGURE ' "$build/$test.log" | tail -n 1)
  printf '%-12s %6.2f s  %s\n' "$test" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$build/$test.log"; then
    status=1
  fi
done
printf 'total        %6.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
