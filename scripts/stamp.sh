#!/bin/sh
set -e
stamp=$1
shift

# names and contents of the files, then the settings after --
hash=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    printf '%s ' "$1"
    sha256sum < "$1"
    shift
  done
  [ "$1" = "--" ] && shift
  printf '%s\n' "$@"
)
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  printf '%s\n' "$hash" > "$stamp"
fi
