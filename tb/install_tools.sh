#!/usr/bin/env bash
# ==============================================================================
# install_tools.sh
# Installs the missing tools of a check from Debian
# ==============================================================================

# Usage: install_tools.sh LABEL LOG COMMAND:PACKAGE...
# PACKAGE is the Debian package that gives COMMAND, or - where none gives the
# command that the check needs. Every missing command is named before the
# script fails.
set -u

label=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
: > "$log"

updated=0
missing=()
for pair in "$@"; do
  command=${pair%%:*}
  package=${pair#*:}
  if command -v "$command" > /dev/null; then
    continue
  fi

  if [ "$package" = "-" ]; then
    missing+=("$command (no Debian package)")
    continue
  fi
  if ! command -v apt-get > /dev/null; then
    missing+=("$command (no apt-get to install $package)")
    continue
  fi

  # The package lists of a fresh machine may be empty
  if [ "$updated" -eq 0 ]; then
    apt-get update >> "$log" 2>&1
    updated=1
  fi
  echo "$label: installing $package for $command"
  DEBIAN_FRONTEND=noninteractive apt-get install -y "$package" >> "$log" 2>&1
  if ! command -v "$command" > /dev/null; then
    missing+=("$command (apt-get install $package failed, see $log)")
  fi
done

if [ "${#missing[@]}" -gt 0 ]; then
  list=$(printf ', %s' "${missing[@]}")
  echo "$label FAIL: missing ${list:2}"
  exit 1
fi
