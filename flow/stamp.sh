#!/usr/bin/env bash
# ==============================================================================
# stamp.sh : a stamp file that changes only when its inputs' content does
# ==============================================================================
# usage: stamp.sh STAMP "SETTINGS" INPUT FILES...
#
# The stamp holds one digest of the settings and of every input's path and
# content. It is rewritten only when that digest changes, so a make target that
# depends on the stamp is remade when an input's content changes, never for a
# date alone. A missing input fails.
set -euo pipefail

stamp=$1
settings=$2
shift 2

digest=$(
  {
    for file in "$@"; do
      if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file for $stamp" >&2
        exit 1
      fi
      printf '%s ' "$file"
      sha256sum < "$file"
    done
    printf '%s\n' "$settings"
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$stamp"
