#!/usr/bin/env bash
# ==============================================================================
# cases.sh : bad inputs that each check must reject
# ==============================================================================
# Usage: scripts/cases.sh [NAME ...]
#
# Each tests/cases/NAME.patch starts with three header lines:
#   Check:   script under scripts/ that must fail on the patched RTL
#   Options: further options of that script
#   Expect:  extended regular expression that its output must match
# A case passes only if the patch applies, the check exits non-zero and the
# expected failure is named, so a build error never counts as a pass.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/cases

if [ $# -eq 0 ]; then
    set -- $(cd "$root/tests/cases" && ls *.patch | sed 's/\.patch$//')
fi
if [ $# -eq 0 ]; then
    echo "cases: no case in tests/cases" >&2
    exit 1
fi

header() {
    sed -n -E "s/^$2: *(.*)$/\1/p" "$1" | head -n 1
}

passed=0
failed=0
for name in "$@"; do
    patch_file=$root/tests/cases/$name.patch
    work=$out/$name
    check=$(header "$patch_file" Check)
    options=$(header "$patch_file" Options)
    expect=$(header "$patch_file" Expect)

    if [ -z "$check" ] || [ -z "$expect" ] || [ ! -x "$root/scripts/$check.sh" ]; then
        echo "case $name: FAIL, header incomplete or no script '$check'"
        failed=$((failed + 1))
        continue
    fi

    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$root/rtl" "$work/rtl"
    if ! patch -s -p1 -d "$work" --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1; then
        echo "case $name: FAIL, patch does not apply to rtl/ (see $work/patch.log)"
        failed=$((failed + 1))
        continue
    fi

    eval "\"$root/scripts/$check.sh\" --rtl \"$work/rtl\" --out \"$work/run\" $options" > "$work/check.log" 2>&1
    status=$?

    if [ "$status" -ne 0 ] && grep -q -E "$expect" "$work/check.log"; then
        echo "case $name: PASS, $check rejected it: $(grep -m 1 -E "$expect" "$work/check.log")"
        passed=$((passed + 1))
    else
        echo "case $name: FAIL, $check exited $status without '$expect' (see $work/check.log)"
        failed=$((failed + 1))
    fi
done

echo "cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
