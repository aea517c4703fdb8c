#!/bin/bash
# Catcher for a constraint fault: signoff's constraint checks on the clean reduced start.
set -euo pipefail
out=${FAULT_OUT:-build/faults/sdc}/signoff
signoff run signoff/pktbuf_small.toml --only sdc,constrained,exceptions --out "$out"
