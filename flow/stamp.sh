#!/bin/sh
# Content stamp of a stage's inputs

# STAMP is rewritten only when the hash of the files and settings changes, so
# make redoes a stage only then, whatever the files' dates.
set -eu

stamp=$1
shift

list=$(mktemp)
trap 'rm -f "$list"' EXIT

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ -d "$1" ]; then
    find "$1" -type f | LC_ALL=C sort | while read -r file; do
      sha256sum "$file" >>"$list"
    done
  elif [ -f "$1" ]; then
    sha256sum "$1" >>"$list"
  elif [ "${STAMP_DRY_RUN:-0}" = 1 ]; then
    # A dry run lists the input's own stage, which runs first in a real one
    echo "stamp: $1 not built yet, $stamp follows it"
    exit 0
  else
    echo "stamp: missing input $1" >&2
    exit 1
  fi
  shift
done
[ $# -gt 0 ] && shift
for setting in "$@"; do
  printf '%s\n' "$setting" >>"$list"
done

hash=$(sha256sum <"$list" | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" >"$stamp"
fi
