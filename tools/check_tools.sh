#!/usr/bin/env bash
# Tools the build needs

set -euo pipefail
for tool in gatesyn laypnr poppy eqcheck openroad verilator klayout signoff; do
  command -v "$tool" >/dev/null || { echo "tools: $tool is not on PATH"; exit 1; }
done
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "tools: no ASAP7 platform"; exit 1; }
for tool in sby yosys yosys-smtbmc yices-smt2 z3; do
  command -v "$tool" >/dev/null || { echo "tools: $tool is not on PATH"; exit 1; }
done
echo "tools: solvers $(yices-smt2 --version | head -n 1), $(z3 --version)"
echo "tools: all present"
