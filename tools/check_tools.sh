#!/usr/bin/env bash
# Tools of the build and the checks: what Debian or PyPI packages is installed
# where it is missing, and the machine's own tools must be on the path.
set -euo pipefail

# Debian packages, by the command that each one gives
declare -A packages=([make]=make [python3]=python3 [git]=git [patch]=patch [timeout]=coreutils)
missing=()
for command in "${!packages[@]}"; do
  command -v "$command" > /dev/null || missing+=("${packages[$command]}")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "installing ${missing[*]}"
  sudo=""
  [ "$(id -u)" -eq 0 ] || sudo="sudo"
  $sudo apt-get update -qq
  DEBIAN_FRONTEND=noninteractive $sudo apt-get install -y -qq "${missing[@]}"
fi

# Python modules of the model and the checks
if ! python3 -c "import numpy" 2> /dev/null; then
  echo "installing numpy"
  python3 -m pip install --quiet numpy
fi
python3 -c "import numpy"

# Synthesis, the router, the simulator, the equivalence checker, the sign-off
# and the flow come with the machine and have no package.
for tool in verilator openroad signoff gatesyn poppy eqcheck /usr/local/bin/laypnr; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool (no package installs it)"; exit 1; }
done
test -d "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7" || { echo "missing the ASAP7 platform under FLOW_HOME"; exit 1; }
echo "every tool is present"
