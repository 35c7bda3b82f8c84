#!/usr/bin/env bash
# Tools for the landing checks

set -euo pipefail

# Debian packages
packages=(make bc python3 git z3)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
  echo "install: ${missing[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Tools of the machine
bash tools/check_tools.sh
