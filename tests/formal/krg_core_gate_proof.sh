#!/usr/bin/env bash
# Proves that the reset term of the core's state clock gate changes no output of the core
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/formal/core_gate
mkdir -p "$work"
sed -e 's/^module krg_core (/module krg_core_gate_mutant (/' \
    -e 's/(start | advance | ~rst_n)/(start | advance)/' rtl/krg_core.sv > "$work/krg_core_gate_mutant.sv"
if [ "$(diff rtl/krg_core.sv "$work/krg_core_gate_mutant.sv" | grep -c '^>')" != 2 ]; then
  echo "core gate proof: FAIL: the gate's enable in rtl/krg_core.sv has changed, the copy was not made"
  exit 1
fi

sby -f -d "$work/proof" tests/formal/krg_core_gate.sby > "$work/proof.log" 2>&1 || true
tail -3 "$work/proof.log"
if grep -q '^PASS' "$work/proof/status"; then
  echo "core gate proof: PASS"
else
  echo "core gate proof: FAIL"
  exit 1
fi
