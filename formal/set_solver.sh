#!/usr/bin/env bash
# Put a staged proof configuration on one solver
# PROOF_SOLVER (yices or z3) replaces the lines of the [engines] section with
# one smtbmc engine on that solver, for every task; PROOF_TIMEOUT replaces the
# timeout in seconds. With neither set, the configuration stays as committed.

set -uo pipefail

if [ $# -ne 1 ] || [ ! -s "$1" ]; then
  echo "formal: could not run, $0 needs a staged configuration" >&2
  exit 2
fi
file=$1
solver=${PROOF_SOLVER:-}
timeout=${PROOF_TIMEOUT:-}

if [ -n "$solver" ]; then
  case "$solver" in
    yices|z3) ;;
    *)
      echo "formal: could not run, PROOF_SOLVER is $solver, not yices or z3"
      exit 1
      ;;
  esac
  if ! awk -v solver="$solver" '
    /^\[/ {
      engines = ($0 == "[engines]")
      print
      if (engines) { print "smtbmc " solver; seen = 1 }
      next
    }
    engines && NF { next }
    { print }
    END { exit seen ? 0 : 1 }
  ' "$file" > "$file.solver"; then
    echo "formal: could not run, $file has no [engines] section"
    exit 1
  fi
  mv "$file.solver" "$file"
  echo "formal: every task of $(basename "$file") runs on smtbmc $solver"
fi

if [ -n "$timeout" ]; then
  if ! [[ "$timeout" =~ ^[0-9]+$ ]] || [ "$(grep -Ec '^timeout [0-9]+$' "$file")" -ne 1 ]; then
    echo "formal: could not run, PROOF_TIMEOUT is '$timeout' or $file has not one timeout line"
    exit 1
  fi
  sed -i -E "s/^timeout [0-9]+$/timeout $timeout/" "$file"
  echo "formal: every task of $(basename "$file") times out after $timeout s"
fi
exit 0
