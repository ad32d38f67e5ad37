#!/bin/bash
# Content stamps of the build inputs
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: scripts/content_stamps.sh STAMP_DIR FILE..."
  exit 1
fi
stamp_dir=$1
shift

# Rewrite a stamp only where its file's checksum changed
# A new stamp takes the date of its file, so that a build folder from before
# the stamps is judged by dates once.
while read -r sum path; do
  stamp=$stamp_dir/$path.sha256
  if [ ! -f "$stamp" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
    touch -r "$path" "$stamp"
  elif [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
    echo "stamps: $path changed;"
  fi
done < <(sha256sum -- "$@")
