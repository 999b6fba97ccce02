#!/bin/bash
# ECO route (eco/route.py), then the router's checker around the new wires
# on the spliced block (eco/check.tcl). Faults that the check finds are
# listed for sign-off's routing and drc checks, which judge the block.
set -euo pipefail
build=${BUILD:-build/vit}
openroad=${OPENROAD:-openroad}
out=$build/eco_route
rm -f "$out"/vit.odb "$out"/vit.def "$out"/drc.rpt "$out"/faults.txt "$out"/check.log
mkdir -p "$out"

if ! BUILD=$build ECO_FROM=eco_edit ECO_STAGE=eco_route \
    $openroad -python -no_splash -exit eco/route.py >"$out/router.log" 2>&1; then
  tail -n 20 "$out/router.log"
  exit 1
fi
grep '^route:' "$out/router.log"

# the check exits non-zero on a fault too, and a fault leaves its summary
ECO_CHECK=$out ECO_ROUTED=$out/routed_nets.txt \
  $openroad -no_init -no_splash -threads "${ECO_THREADS:-14}" -exit \
  -log "$out/check.log" eco/check.tcl >/dev/null 2>&1 || true
if ! grep -q '^check: \(PASS\|FAIL\)' "$out/check.log"; then
  tail -n 20 "$out/check.log"
  exit 1
fi
grep '^check:' "$out/check.log"
if [ -s "$out/faults.txt" ]; then
  echo "route: $(wc -l <"$out/faults.txt") faults left for sign-off ($out/faults.txt)"
fi
