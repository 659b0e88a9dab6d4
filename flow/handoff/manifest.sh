#!/bin/bash
# Manifest of a level's hand-off folder: each file's size and SHA-256, and the commit it was built from
set -euo pipefail

folder=$1
level=$2
commit=$(git rev-parse HEAD)
# make signoff itself rewrites these records before the views are built
records="runs/signoff.csv doc/skew_schedule_endpoints.csv"
changed=$(git status --porcelain --untracked-files=no | cut -c4- | sort)
others=$(echo "$changed" | grep -v -x -F -e ${records// / -e } || true)
if [ -n "$others" ]; then
  tree="dirty (tracked files differ from $commit)"
elif [ -n "$changed" ]; then
  tree="clean but for the records that make signoff rewrites: $(echo $changed)"
else
  tree=clean
fi

{
  echo "Hand-off views of $level"
  echo
  echo "commit    $commit"
  echo "tree      $tree"
  echo
  echo "Timing models"
  printf '%-28s %-8s %s\n' file corner mode
  for corner in slow typical fast; do
    printf '%-28s %-8s %s\n' "${level}_$corner.lib" "$corner" "functional (scan_mode 0), scan_en kept timed, resets unchecked, no input drivers"
  done
  echo
  echo "The kit has one set of extraction rules, so $level.spef, as the sign-off run extracted it, is the only RC corner"
  echo "and serves SS, TT and FF. The timing models are written from it."
  echo "$level.v leaves out fill, taps and decaps; ${level}_physical.v holds every instance and the supply pins."
  if [ "$level" = fhrx ]; then
    echo "The SRAM bank fakeram7_2048x39 is an empty cell in $level.gds, since the kit has no layout for it."
  fi
  echo "The SDC files resolve the port budget script's reference registers at the slow corner."
  echo
  printf '%-32s %12s  %s\n' file bytes sha256
  for file in $(cd "$folder" && ls | grep -v -x -e manifest.txt -e model_check.txt -e handoff.inputs -e 'timing_.*' -e 'case_.*' -e 'flat_.*' -e model_wrapper.v -e '.*\.log' | sort); do
    printf '%-32s %12s  %s\n' "$file" "$(stat -c %s "$folder/$file")" "$(sha256sum "$folder/$file" | cut -d ' ' -f 1)"
  done
} >"$folder/manifest.txt"
