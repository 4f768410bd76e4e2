#!/usr/bin/env bash
# Fail unless every tool that the build and the checks call is on PATH.
set -euo pipefail

status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator yosys openroad sta; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
