#!/bin/sh
# ============================================================================
# stage_key.sh    Content key of one layout stage
# ============================================================================
#
# Usage: stage_key.sh CONFIG SECTIONS FILE...
# Prints a hash over the named sections of CONFIG (an extended regular
# expression on the ruled section titles) and the contents of each FILE.
# A missing FILE counts as empty, so that its later arrival changes the key.

set -e
config=$1
sections=$2
shift 2

{
  awk -v want="$sections" '
    /^# -+$/ { ruled = 1; next }
    ruled && /^# / { section = substr($0, 3) }
    { ruled = 0 }
    section ~ want { print }
  ' "$config"
  for file in "$@"; do
    printf '== %s\n' "$file"
    cat "$file" 2>/dev/null || true
  done
} | sha256sum | cut -c1-32
