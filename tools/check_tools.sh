#!/usr/bin/env bash
# Every tool that the build and the checks use must be on the machine.
set -euo pipefail
for tool in make python3 verilator openroad signoff gatesyn poppy eqcheck /usr/local/bin/laypnr; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
python3 -c "import numpy" || { echo "missing Python module: numpy"; exit 1; }
test -d "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7" || { echo "missing the ASAP7 platform under FLOW_HOME"; exit 1; }
