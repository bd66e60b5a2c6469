#!/bin/bash
# Flat timing in every mode at both corners

# Run from the project's root. FLAT_TOP, FLAT_PARTITION, FLAT_CONFIG and
# FLAT_THREADS pass on to scripts/flat_timing.tcl; logs go to FLAT_OUT.
set -u
config=${FLAT_CONFIG:-signoff/athwart_bf.toml}
out=${FLAT_OUT:-build/flat_timing}
mkdir -p "$out"

# Take the modes from the sign-off configuration
modes=$(python3 -c 'import sys, tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' "$config") || exit 1

failed=0
for mode in $modes; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    echo "== $mode $corner"
    start=$SECONDS
    MODE=$mode CORNER=$corner sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    if ! grep -E '^(PASS|FAIL) flat timing' "$log"; then
      echo "FAIL flat timing $mode $corner: no result, see $log"
      failed=1
    fi
    if [ $status -ne 0 ]; then
      failed=1
    fi
    echo "     $((SECONDS - start)) s, log $log"
  done
done

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAILED"
  exit 1
fi
echo "FLAT TIMING PASSED"
