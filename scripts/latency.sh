#!/usr/bin/env bash
# ==============================================================================
# latency.sh : beat latency and depth check of cwr
# ==============================================================================
# Usage: scripts/latency.sh [--rtl DIR] [--out DIR] [--depths "16 24 32"]
#        scripts/latency.sh --netlist TOP.v PARTITION.v [--rtl DIR] [--out DIR] [--case FILE]
#
# With --netlist, the final netlists run at the committed depth. With --case,
# the sed script FILE is applied to copies of the netlists, and the run passes
# only if it completes and the latency is over the limit.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=
depths="16 24 32"
depths_given=0
limit=13
top_netlist=
partition_netlist=
case_file=

usage() {
    echo "usage: $0 [--rtl DIR] [--out DIR] [--depths LIST]" >&2
    echo "       $0 --netlist TOP.v PARTITION.v [--rtl DIR] [--out DIR] [--case FILE]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)     rtl=$(cd "$2" && pwd) || exit 2; shift 2 ;;
        --out)     out=$2; shift 2 ;;
        --depths)  depths=$2; depths_given=1; shift 2 ;;
        --netlist) [ $# -ge 3 ] || usage; top_netlist=$2; partition_netlist=$3; shift 3 ;;
        --case)    case_file=$2; shift 2 ;;
        *)         usage ;;
    esac
done
if [ -n "$top_netlist" ]; then
    [ "$depths_given" -eq 0 ] || usage
    out=${out:-$root/build/latency_netlist/final}
else
    [ -z "$case_file" ] || usage
    out=${out:-$root/build/checks/latency}
fi
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 2

package=$rtl/cwr_pkg.sv
committed=$(sed -n -E 's/^ *localparam int INGRESS_DEPTH *= *([0-9]+);.*/\1/p' "$package")
if [ -z "$committed" ] || [ "$(printf '%s\n' "$committed" | wc -l)" -ne 1 ]; then
    echo "latency: no single INGRESS_DEPTH in $package" >&2
    exit 1
fi
echo "FIGURE committed_ingress_depth $committed"

figure() {
    sed -n -E "s/^FIGURE $2 ([0-9.]+)$/\1/p" "$1" | tail -n 1
}

# ------------------------------------------------------------------------------
# Netlist mode
# ------------------------------------------------------------------------------
# The netlists run from X with the testbench's own reset. Their probes are the
# top's ports and the pins of the buffer SRAMs, so the names checked below must
# be those that the probes name.

if [ -n "$top_netlist" ]; then
    fail() {
        echo "latency: $*" >&2
        echo "latency netlist check FAIL"
        exit 1
    }

    for netlist in "$top_netlist" "$partition_netlist"; do
        [ -s "$netlist" ] || fail "no netlist $netlist"
    done
    if [ -n "$case_file" ] && [ ! -s "$case_file" ]; then
        fail "no case $case_file"
    fi

    rm -rf "$out"
    mkdir -p "$out/netlist" || fail "cannot make $out"

    # A case must change a netlist, so that a stale case never passes
    netlists=()
    changed=0
    for netlist in "$top_netlist" "$partition_netlist"; do
        if [ -n "$case_file" ]; then
            copy=$out/netlist/$(basename "$netlist")
            sed -f "$case_file" "$netlist" > "$copy" || fail "case $case_file does not apply to $netlist"
            cmp -s "$netlist" "$copy" || changed=1
            netlists+=("$copy")
        else
            netlists+=("$(realpath "$netlist")")
        fi
    done
    if [ -n "$case_file" ] && [ "$changed" -eq 0 ]; then
        fail "case $case_file changes none of the netlists"
    fi
    top=${netlists[0]}
    partition=${netlists[1]}

    # Levels and probed instances
    grep -q -E '^module cwr ' "$top" || fail "no module cwr in $top"
    grep -q -E '^module cwr_packer ' "$partition" || fail "no module cwr_packer in $partition"
    copies=$(grep -o -E '^ *cwr_packer u_packer[0-9]+ ' "$top" | awk '{ print $2 }' | sort | tr '\n' ' ')
    [ "$copies" = "u_packer0 u_packer1 u_packer2 u_packer3 u_packer4 u_packer5 " ] \
        || fail "partition copies in $top are '$copies', the probes need u_packer0 to u_packer5"
    rams=$(grep -o -E '^ *fakeram_256x64 \\u_buf\.g_group\[[0-9]+\]\.u_buffer_ram\.u_ram ' "$partition" \
        | sed -E 's/.*\[([0-9]+)\].*/\1/' | sort -n | tr '\n' ' ')
    [ "$rams" = "0 1 2 3 " ] \
        || fail "buffer SRAMs of groups '$rams' in $partition, the probes need \\u_buf.g_group[0..3].u_buffer_ram.u_ram"

    # The netlist keeps the FIFO's entry registers under their RTL names
    netlist_depth=$(grep -o -E '\\u_ingress\.g_entry\[[0-9]+\]\.entry\[' "$partition" | sort -u | wc -l)
    echo "FIGURE netlist_ingress_depth $netlist_depth"
    [ "$netlist_depth" -eq "$committed" ] \
        || fail "the partition netlist holds $netlist_depth FIFO entries, the package $committed"

    models=$(make -s -f "$root/tools/sim.mk" print-gate-models) || fail "no cell model list"
    python3 "$root/tests/scan_shift/scan_chains.py" twins "$out/twins.v" $models -- "${netlists[@]}" \
        > "$out/twins.log" || fail "no threshold twins: $(tail -n 1 "$out/twins.log")"

    {
        echo "$package"
        echo "$rtl/model/fakeram_256x64.sv"
        echo "$out/twins.v"
        printf '%s\n' "${netlists[@]}"
        echo "$root/tests/latency/netlist_probes.sv"
        echo "$root/tests/latency/latency_tb.sv"
    } > "$out/files.f"

    log=$out/sim.log
    start=$(date +%s)
    ( cd "$out" && make -s -f "$root/tools/sim.mk" sim-gates SIM_THREADS=4 \
          FILELIST="$out/files.f" TOP=latency_tb LOG="$log" \
          SIM_ARGS="+ingress_depth=$netlist_depth" ) > "$out/make.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    latency=$(figure "$log" latency_max_cycles)
    measured=$(figure "$log" latency_beats)
    rate=$(figure "$log" "depth${committed}_beats_per_cycle")
    if [ -z "$latency" ] || [ -z "$measured" ]; then
        cat "$out/make.log" >&2
        grep -E '^(ERROR|FATAL)' "$log" 2> /dev/null | head -n 5 >&2
        fail "the run ended after $seconds s (exit $status) before the latency figures, see $log"
    fi
    [ "$measured" -gt 0 ] || fail "no beat measured, see $log"

    sed -n -E "s/^(isolated|back-to-back|sustained): /netlist depth $committed \1: /p" "$log"
    echo "FIGURE netlist_depth${committed}_latency_max_cycles $latency"
    [ -z "$rate" ] || echo "FIGURE netlist_depth${committed}_beats_per_cycle $rate"
    echo "FIGURE netlist_latency_max_cycles $latency"
    echo "simulation $seconds s, log $log"

    if [ -n "$case_file" ]; then
        if [ "$latency" -gt "$limit" ]; then
            echo "latency netlist case $(basename "$case_file"): PASS, rejected at $latency cycles"
            exit 0
        fi
        echo "latency netlist case $(basename "$case_file"): FAIL, $latency cycles passed the limit of $limit"
        exit 1
    fi

    failed=0
    if [ "$status" -ne 0 ]; then
        echo "latency: netlist: simulation failed (exit $status), see $log" >&2
        grep -E '^(ERROR|FATAL)' "$log" | head -n 5 >&2
        failed=1
    fi
    if [ -z "$rate" ]; then
        echo "latency: netlist: no sustained rate in $log" >&2
        failed=1
    fi
    if [ "$latency" -gt "$limit" ]; then
        echo "latency: netlist: $latency cycles, limit $limit" >&2
        failed=1
    fi
    if [ "$failed" -ne 0 ]; then
        echo "latency netlist check FAIL"
        exit 1
    fi
    echo "latency netlist check PASS: at most $latency cycles, $rate beats per cycle at depth $committed"
    exit 0
fi

# ------------------------------------------------------------------------------
# Sources per depth
# ------------------------------------------------------------------------------
# The committed depth runs on the package as it stands. Every other depth runs
# on a copy with INGRESS_DEPTH changed, so rtl/ is never touched.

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
        echo "$root/tests/latency/rtl_probes.sv"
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
