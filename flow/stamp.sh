#!/bin/sh
# usage: stamp.sh OUT FILE...
# rewrites OUT only when the content hash of the files changes, so make
# rebuilds on content and not on the dates of a fresh checkout
set -e
out=$1
shift
mkdir -p "$(dirname "$out")"
sum=$( (for f in "$@"; do printf '%s\n' "$f"; cat "$f"; done) | sha256sum | cut -d' ' -f1)
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$sum" ]; then
  printf '%s\n' "$sum" > "$out"
fi
