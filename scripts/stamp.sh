#!/bin/sh
# usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the files changes, so that make
# follows content and not dates.
set -eu
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
