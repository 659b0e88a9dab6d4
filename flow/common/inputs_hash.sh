#!/usr/bin/env bash
# Write the content hashes of a stage's input files, and its settings given
# as NAME=VALUE, to OUT. OUT is touched only when that list changes, so make
# reruns a stage on content alone and never on file dates.
set -euo pipefail

out=$1
shift
mkdir -p "$(dirname "$out")"
list=$(mktemp)
trap 'rm -f "$list"' EXIT

for item in "$@"; do
  if [[ $item == *=* ]]; then
    printf 'setting %s\n' "$item" >>"$list"
  elif [[ -f $item ]]; then
    sha256sum "$item" >>"$list"
  else
    echo "inputs_hash: missing input $item" >&2
    exit 1
  fi
done

if ! cmp -s "$list" "$out"; then
  cp "$list" "$out"
fi
