#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of a stage's source files
# ============================================================================
# The stamp changes only when the names or contents of its files change, so
# a fresh checkout with older or newer dates reruns no stage.
set -euo pipefail

digest_of() {
  { printf '%s\n' "$@"; cat "$@"; } | sha256sum | cut -d' ' -f1
}

# With --read, a stage's recipe stamps again, as it starts, what it reads,
# since make -j runs every stamp rule when it starts and a file can change
# before the stage runs. The stage then reruns whenever its files differ
# from what it read.
if [[ ${1:-} == --read ]]; then
  shift
  for stamp in "$@"; do
    mapfile -t files < "$stamp.files"
    digest=$(digest_of "${files[@]}")
    if [[ $(cat "$stamp") != "$digest" ]]; then
      echo "$digest" > "$stamp"
      echo "stamp.sh: $(basename "$stamp") differs from make's start, stamped as read"
    fi
  done
  exit 0
fi

stamp=${1:?usage: stamp.sh STAMP FILE... | stamp.sh --read STAMP...}
shift

digest=$(digest_of "$@")

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$@" | cmp -s - "$stamp.files" || printf '%s\n' "$@" > "$stamp.files"
if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  exit 0
fi
echo "$digest" > "$stamp"
