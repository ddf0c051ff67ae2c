#!/usr/bin/env bash
# Presence of the tools that the flow runs

set -u
missing=0
for tool in signoff verilator yosys openroad klayout gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool found"
  else
    echo "tools: $tool is not installed"
    missing=1
  fi
done
exit $missing
