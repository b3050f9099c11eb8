#!/usr/bin/env bash
# ==============================================================================
# apply.sh
# Patches applied to a copy, every hunk in place
# ==============================================================================

# Usage: apply.sh DIR PATCH...
# Each patch is applied with -p1 inside DIR. A hunk that needs fuzz or lands at
# an offset fails like a rejected one, because the copy is then not the file
# that the patch was made from.
set -u

dir=$1
shift

for patch in "$@"; do
  if ! out=$(patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d "$dir" \
             < "$patch" 2>&1) || grep -q -E "offset|fuzz" <<< "$out"; then
    echo "$out"
    echo "$patch does not apply cleanly to $dir"
    exit 1
  fi
done
