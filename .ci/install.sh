#!/usr/bin/env bash
# Tools for the landing checks

set -euo pipefail

# Debian packages
packages=(make bc python3 git)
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
for tool in gatesyn laypnr poppy eqcheck openroad verilator signoff; do
  command -v "$tool" >/dev/null || { echo "install: $tool is not on PATH"; exit 1; }
done
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "install: no ASAP7 platform"; exit 1; }
echo "install: tools present"
