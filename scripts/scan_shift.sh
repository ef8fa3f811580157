#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : scan shift through every chain of a netlist
# ==============================================================================
# Usage: scripts/scan_shift.sh [--out DIR] [--case FILE] LEVEL NETLIST...
#
# With --case, the sed script FILE is applied to copies of the netlists, and
# the run passes only if the shift completes and rejects at least one chain.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=
case_file=
limit=250
threads=4

usage() {
    echo "usage: $0 [--out DIR] [--case FILE] cwr_packer|cwr NETLIST..." >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --out)  out=$2; shift 2 ;;
        --case) case_file=$2; shift 2 ;;
        -*)     usage ;;
        *)      break ;;
    esac
done
[ $# -ge 2 ] || usage
level=$1
shift
case $level in
    cwr_packer|cwr) ;;
    *) usage ;;
esac
out=${out:-$root/build/scan/$level}

fail() {
    echo "scan_shift: $*" >&2
    echo "scan shift $level FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# A case is applied to copies in the output folder and must change at least
# one of them, so that a stale case never passes for a broken chain.

for netlist in "$@"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
done
if [ -n "$case_file" ] && [ ! -s "$case_file" ]; then
    fail "no case $case_file"
fi

rm -rf "$out"
mkdir -p "$out/netlist" || fail "cannot make $out"
out=$(cd "$out" && pwd)

netlists=()
changed=0
for netlist in "$@"; do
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

# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

tracer=$root/tests/scan_shift/scan_chains.py
python3 "$tracer" trace "$level" "${netlists[@]}" > "$out/netlist_chains.txt" \
    || fail "the netlist could not be traced"

models=$(make -s -f "$root/tools/sim.mk" print-gate-models) || fail "no cell model list"
python3 "$tracer" twins "$out/twins.v" $models -- "${netlists[@]}" > "$out/twins.log" \
    || fail "no threshold twins: $(tail -n 1 "$out/twins.log")"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

{
    echo "$root/rtl/cwr_pkg.sv"
    echo "$root/rtl/model/fakeram_256x64.sv"
    echo "$out/twins.v"
    printf '%s\n' "${netlists[@]}"
    echo "$root/tests/scan_shift/${level}_dut.sv"
    echo "$root/tests/scan_shift/scan_shift_tb.sv"
} > "$out/files.f"

start=$(date +%s)
( cd "$out" && make -s -f "$root/tools/sim.mk" sim-gates SIM_THREADS=$threads \
      FILELIST="$out/files.f" TOP=scan_shift_tb LOG="$out/sim.log" ) > "$out/make.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -ne 0 ]; then
    cat "$out/make.log" >&2
    grep -i -E 'error|fatal' "$out/sim.log" 2> /dev/null | head -n 10 >&2
    fail "simulation failed or timed out (exit $status) after $seconds s, see $out/sim.log"
fi
chains=$(sed -n -E "s/^SCAN_SHIFT DONE $level ([0-9]+) chains .*/\1/p" "$out/sim.log")
[ -n "$chains" ] || fail "the testbench did not finish, see $out/sim.log"
ports=$(grep -c '^NETLIST ' "$out/netlist_chains.txt")
[ "$ports" -eq "$chains" ] || fail "$ports scan outputs in the netlist, $chains in the testbench"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Each measured delay must equal the flops that the netlist holds between
# scan_in and scan_out of the same index, with the parity of their inversions.

awk -v chains="$chains" -v limit="$limit" '
    $1 == "NETLIST" {
        flops[$2] = $3; parity[$2] = $4
        end = $5; for (field = 6; field <= NF; field++) end = end " " $field
        source[$2] = end
    }
    $1 == "SCAN" {
        delay[$2] = $3; inverted[$2] = $4
        note = $5; for (field = 6; field <= NF; field++) note = note " " $field
        notes[$2] = note
    }
    END {
        for (chain = 0; chain < chains; chain++) {
            reason = ""
            length_text = (chain in delay && delay[chain] != "-") ? delay[chain] : "-"
            netlist = flops[chain] " flops " source[chain]
            if (!(chain in flops) || !(chain in delay)) {
                reason = "no result"
            } else if (flops[chain] == 0) {
                reason = "no flops in the netlist, scan_out[" chain "] " source[chain]
            } else if (delay[chain] == "-") {
                reason = notes[chain] " (netlist: " netlist ")"
            } else if (source[chain] != "from scan_in[" chain "]") {
                reason = "netlist: " netlist
            } else if (delay[chain] != flops[chain]) {
                reason = "measured " delay[chain] " flops, netlist " flops[chain]
            } else if (inverted[chain] != parity[chain]) {
                reason = "inverted " inverted[chain] ", netlist parity " parity[chain]
            } else if (delay[chain] + 0 > limit) {
                reason = "over the limit of " limit
            }
            printf "chain %3d  %4s flops  %s%s\n", chain, length_text, reason == "" ? "PASS" : "FAIL  ", reason
            if (reason == "") { passed++; total += delay[chain] } else failed++
        }
        printf "scan shift: %d chains, %d passed, %d failed, %d flops measured\n", chains, passed, failed, total
    }
' "$out/netlist_chains.txt" "$out/sim.log" > "$out/chains.txt"

cat "$out/chains.txt"
failed=$(grep -c -E '^chain .* FAIL' "$out/chains.txt")
echo "simulation $seconds s, log $out/sim.log"

if [ -n "$case_file" ]; then
    if [ "$failed" -gt 0 ]; then
        echo "scan shift case $(basename "$case_file"): PASS, rejected chains: $failed"
        exit 0
    fi
    echo "scan shift case $(basename "$case_file"): FAIL, the check passed the bad netlist"
    exit 1
fi
if [ "$failed" -gt 0 ]; then
    echo "scan shift $level FAIL"
    exit 1
fi
echo "scan shift $level PASS"
