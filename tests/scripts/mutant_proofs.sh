#!/bin/sh
set -u

out=build/checks/mutants
limit=${TIME_LIMIT:-900}
mkdir -p $out

for tool in yosys ${PYTHON:-python3} timeout; do
  command -v $tool > /dev/null || { echo "FAIL mutant proofs: $tool not found"; exit 1; }
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || { echo "FAIL mutant proofs: no kit under FLOW_HOME"; exit 1; }

# the bad inputs: status seen without the mask, the clamp's AND left free, and a closure that always copies
if [ -n "${BREAK:-}" ]; then
  proofs="status scan_clamp_mutant engine_closure"
else
  proofs="status gatherer scan_clamp scan_clamp_mutant engine_closure"
fi

failed=0
for proof in $proofs; do
  log=$out/$proof.log
  rm -f $log
  start=$(date +%s)
  if [ $proof = engine_closure ]; then
    timeout $limit ${PYTHON:-python3} -B tests/scripts/engine_closure.py ${BREAK:+--break} > $log 2>&1
    status=$?
    settled=$(grep -m1 "^[1-9][0-9]* solves matched" $log)
  else
    PROOF=$proof BREAK=${BREAK:-} timeout $limit yosys -c tests/scripts/mutant_proofs.tcl > $log 2>&1
    status=$?
    settled=$(grep -m1 -e "cells [1-9][0-9]* are proven and 0 are unproven" -e "no model found: SUCCESS" $log)
  fi
  seconds=$(( $(date +%s) - start ))

  if [ $status -eq 0 ] && [ -n "$settled" ]; then
    echo "$proof settled in $seconds s: $(echo $settled)"
  elif [ $status -eq 124 ]; then
    echo "FAIL $proof: no result within $limit s"
    failed=1
  else
    grep -o -e "^FAIL.*" -e "Unproven .*" -e "model found: FAIL.*" -e "ERROR: .*" $log | head -5
    echo "FAIL $proof: not settled, exit $status (see $log)"
    failed=1
  fi
done
exit $failed
