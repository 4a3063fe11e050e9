#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of a stage's source files
# ============================================================================
# The stamp changes only when the names or contents of its files change, so
# a fresh checkout with older or newer dates reruns no stage.
set -euo pipefail

stamp=${1:?usage: stamp.sh STAMP FILE...}
shift

digest=$( { printf '%s\n' "$@"; cat "$@"; } | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
