#!/usr/bin/env bash
# usage: stamp.sh STAMP FILE... [-- NAME=VALUE...]
# Rewrites STAMP only when the hash of the listed contents and values changes,
# so that make sees a new date only after a real change.
set -euo pipefail

stamp=$1
shift

digest=$(
  values=0
  for argument in "$@"; do
    if [ "$argument" = "--" ]; then
      values=1
    elif [ "$values" = 1 ]; then
      printf 'value %s\n' "$argument"
    else
      printf 'file %s %s\n' "$argument" "$(sha256sum < "$argument" | cut -d' ' -f1)"
    fi
  done | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "stamp: $stamp changed"
fi
