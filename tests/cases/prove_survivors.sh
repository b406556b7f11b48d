#!/usr/bin/env bash
# ==============================================================================
# prove_survivors.sh
# Runs the survivor proofs and their failing controls
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")"

WORK=${PROOF_WORK:-../../build/survivor_proofs}
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# The controls must fail (expect fail), so sby exits 0 only when every task
# gives its expected result.
sby -f -j 2 --prefix "$WORK/survivor" survivor_proofs.sby
