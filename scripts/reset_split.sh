#!/usr/bin/env bash
# ==============================================================================
# reset_split.sh : register port split by a core reset at an edge
# ==============================================================================
# Usage: scripts/reset_split.sh [--rtl DIR] [--out DIR]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/checks/reset_split

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$(cd "$2" && pwd) || exit 2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *)     echo "usage: $0 [--rtl DIR] [--out DIR]" >&2; exit 2 ;;
    esac
done

rm -rf "$out"
mkdir -p "$out"
{
    echo "$rtl/cwr_pkg.sv"
    find "$rtl" -maxdepth 1 -name '*.sv' ! -name cwr_pkg.sv | sort
    find "$rtl/model" -maxdepth 1 -name '*.sv' | sort
    echo "$root/tests/reset_split/reset_split_tb.sv"
} > "$out/files.f"

( cd "$out" && make -s -f "$root/tools/sim.mk" sim-four-state \
      FILELIST="$out/files.f" TOP=reset_split_tb LOG="$out/sim.log" )
status=$?

errors=$(sed -n -E 's/^FIGURE reset_split_errors ([0-9]+)$/\1/p' "$out/sim.log" | tail -n 1)
if [ -n "$errors" ]; then
    echo "FIGURE reset_split_errors $errors"
fi
if [ "$status" -ne 0 ] || [ "$errors" != "0" ] || ! grep -q '^RESET_SPLIT PASS$' "$out/sim.log"; then
    grep -E '^(ERROR|FATAL).*reset_split: ' "$out/sim.log" | head -n 10 >&2
    grep -E '^reset_split:' "$out/sim.log" >&2
    echo "reset_split check FAIL (exit $status), see $out/sim.log"
    exit 1
fi
grep -E '^reset_split:' "$out/sim.log"
echo "reset_split check PASS"
