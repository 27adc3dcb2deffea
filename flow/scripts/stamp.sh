#!/bin/bash
# -----------------------------------------------------------------------------
# stamp.sh
# Content hash of one stage's inputs
# -----------------------------------------------------------------------------
# usage: stamp.sh STAMP SETTINGS FILE...
# STAMP is rewritten only when the hash changes, so make reruns a stage when
# the content of its inputs changes, never because of their dates.

set -euo pipefail

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"

for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

{
  printf '%s\n' "$settings"
  sha256sum "$@"
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
