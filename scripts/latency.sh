#!/usr/bin/env bash
# ==============================================================================
# latency.sh : beat latency and depth check of cwr
# ==============================================================================
# Usage: scripts/latency.sh [--rtl DIR] [--out DIR] [--depths "16 24 32"]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/checks/latency
depths="16 24 32"
limit=13

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)    rtl=$(cd "$2" && pwd) || exit 2; shift 2 ;;
        --out)    out=$2; shift 2 ;;
        --depths) depths=$2; shift 2 ;;
        *)        echo "usage: $0 [--rtl DIR] [--out DIR] [--depths LIST]" >&2; exit 2 ;;
    esac
done

# ------------------------------------------------------------------------------
# Sources per depth
# ------------------------------------------------------------------------------
# The committed depth runs on the package as it stands. Every other depth runs
# on a copy with INGRESS_DEPTH changed, so rtl/ is never touched.

package=$rtl/cwr_pkg.sv
committed=$(sed -n -E 's/^ *localparam int INGRESS_DEPTH *= *([0-9]+);.*/\1/p' "$package")
if [ -z "$committed" ] || [ "$(printf '%s\n' "$committed" | wc -l)" -ne 1 ]; then
    echo "latency: no single INGRESS_DEPTH in $package" >&2
    exit 1
fi
echo "FIGURE committed_ingress_depth $committed"

rm -rf "$out"
mkdir -p "$out"

for depth in $depths; do
    run=$out/depth$depth
    mkdir -p "$run"

    if [ "$depth" = "$committed" ]; then
        cp "$package" "$run/cwr_pkg.sv"
    else
        sed -E "s/^( *localparam int INGRESS_DEPTH *= *)[0-9]+;/\1$depth;/" "$package" > "$run/cwr_pkg.sv"
    fi
    if ! grep -q -E "^ *localparam int INGRESS_DEPTH *= *$depth;" "$run/cwr_pkg.sv"; then
        echo "latency: depth $depth not set in the package copy" >&2
        exit 1
    fi

    {
        echo "$run/cwr_pkg.sv"
        find "$rtl" -maxdepth 1 -name '*.sv' ! -name cwr_pkg.sv | sort
        find "$rtl/model" -maxdepth 1 -name '*.sv' | sort
        echo "$root/tests/latency/latency_tb.sv"
    } > "$run/files.f"
done

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

declare -A status
declare -A jobs
for depth in $depths; do
    run=$out/depth$depth
    ( cd "$run" && make -s -f "$root/tools/sim.mk" sim \
          FILELIST="$run/files.f" TOP=latency_tb LOG="$run/sim.log" ) &
    jobs[$depth]=$!
done
for depth in $depths; do
    wait "${jobs[$depth]}"
    status[$depth]=$?
done

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

figure() {
    sed -n -E "s/^FIGURE $2 ([0-9.]+)$/\1/p" "$1" | tail -n 1
}

failed=0
worst=
reference_beats=
reference_cycles=
reference_rate=
for depth in $depths; do
    log=$out/depth$depth/sim.log
    latency=$(figure "$log" latency_max_cycles)
    measured=$(figure "$log" latency_beats)
    seen_depth=$(figure "$log" ingress_depth)
    rate=$(figure "$log" "depth${depth}_beats_per_cycle")
    beats=$(figure "$log" "depth${depth}_window_beats")
    cycles=$(figure "$log" "depth${depth}_window_cycles")

    if [ "${status[$depth]}" -ne 0 ]; then
        echo "latency: depth $depth: simulation failed (exit ${status[$depth]}), see $log" >&2
        grep -E '^(ERROR|FATAL)' "$log" | head -n 5 >&2
        failed=1
    fi
    if [ -z "$latency" ] || [ -z "$measured" ] || [ -z "$rate" ] || [ -z "$beats" ] || [ -z "$cycles" ]; then
        echo "latency: depth $depth: figures missing from $log" >&2
        failed=1
        continue
    fi
    if [ "$seen_depth" != "$depth" ]; then
        echo "latency: depth $depth: the design ran at depth '$seen_depth'" >&2
        failed=1
    fi
    if [ "$measured" -eq 0 ]; then
        echo "latency: depth $depth: no beat measured" >&2
        failed=1
    fi
    if [ "$latency" -gt "$limit" ]; then
        echo "latency: depth $depth: $latency cycles, limit $limit" >&2
        failed=1
    fi

    sed -n -E "s/^(isolated|back-to-back|sustained): /depth $depth \1: /p" "$log"
    echo "FIGURE depth${depth}_latency_max_cycles $latency"
    echo "FIGURE depth${depth}_beats_per_cycle $rate"
    if [ -z "$worst" ] || [ "$latency" -gt "$worst" ]; then worst=$latency; fi

    if [ -z "$reference_beats" ]; then
        reference_beats=$beats
        reference_cycles=$cycles
        reference_rate=$rate
    elif [ "$beats" != "$reference_beats" ] || [ "$cycles" != "$reference_cycles" ]; then
        echo "latency: depth $depth: $beats beats in $cycles cycles ($rate), against $reference_beats in $reference_cycles ($reference_rate)" >&2
        failed=1
    fi
done

if [ -n "$worst" ]; then
    echo "FIGURE latency_max_cycles $worst"
fi
if [ "$failed" -ne 0 ]; then
    echo "latency check FAIL"
    exit 1
fi
echo "latency check PASS: at most $worst cycles, $reference_rate beats per cycle at depths $depths"
