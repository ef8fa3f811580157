#!/usr/bin/env bash
# ==============================================================================
# reset_x.sh : four-state check of control outputs after reset
# ==============================================================================
# Usage: scripts/reset_x.sh [--rtl DIR] [--out DIR]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/checks/reset_x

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
    echo "$root/tests/reset_x/reset_x_tb.sv"
} > "$out/files.f"

( cd "$out" && make -s -f "$root/tools/sim.mk" sim-four-state \
      FILELIST="$out/files.f" TOP=reset_x_tb LOG="$out/sim.log" )
status=$?

errors=$(sed -n -E 's/^FIGURE reset_x_errors ([0-9]+)$/\1/p' "$out/sim.log" | tail -n 1)
if [ -n "$errors" ]; then
    echo "FIGURE reset_x_errors $errors"
fi
if [ "$status" -ne 0 ] || [ "$errors" != "0" ] || ! grep -q '^RESET_X PASS$' "$out/sim.log"; then
    grep -E '^reset_x: unknown ' "$out/sim.log" >&2
    grep -E '^(ERROR|FATAL)' "$out/sim.log" | grep -v -E ' is [01xz]+ at cycle ' | sort | uniq -c | head -n 10 >&2
    echo "reset_x check FAIL (exit $status), see $out/sim.log"
    exit 1
fi
grep -E '^reset_x:' "$out/sim.log"
echo "reset_x check PASS"
