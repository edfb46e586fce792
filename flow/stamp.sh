#!/bin/sh
# ----------------------------------------------------------------------
# stamp.sh
# Content hash of a stage's inputs
# ----------------------------------------------------------------------

# Usage: stamp.sh STAMP FILE...
# STAMP is rewritten only when the hash of the files' contents, or the
# thread count, has changed, so make sees a new date on it only then.

set -e
stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
new=$(mktemp)
{
  for file in "$@"; do
    printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done
  printf 'THREADS=%s\n' "$THREADS"
} > "$new"

if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
