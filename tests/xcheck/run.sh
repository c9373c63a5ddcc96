#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus. Usage: tests/xcheck/run.sh [--rtl DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=rtl
if [ "${1:-}" = "--rtl" ] && [ -n "${2:-}" ]; then
    rtl_dir=${2%/}
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--rtl DIR]" >&2
    exit 2
fi
work=${XCHECK_BUILD:-build/xcheck}
kit=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "xcheck: $tool is not installed" >&2; exit 1; }
done

# RTL files from design.json, taken from the chosen folder
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    assert name.startswith("rtl/"), name
    print(sys.argv[1] + name[3:])
' "$rtl_dir")
[ ${#sources[@]} -gt 0 ] || { echo "xcheck: no RTL files read from design.json" >&2; exit 1; }
for file in "${sources[@]}" macros/fakeram7_64x256.v macros/fakeregfile_128x64.v \
        "$kit/fakeram_256x128.v" "$kit/fakeram_256x64.v"; do
    [ -f "$file" ] || { echo "xcheck: missing $file" >&2; exit 1; }
done

# Icarus can't parse the edge path in the kit models' specify blocks, so we read
# run-time copies without them.
mkdir -p "$work"
for name in fakeram_256x128 fakeram_256x64; do
    sed '/^ *specify/,/^ *endspecify/d' "$kit/$name.v" > "$work/$name.v"
    if grep -q "specify" "$work/$name.v" || ! grep -q "endmodule" "$work/$name.v"; then
        echo "XCHECK FAIL: could not strip the specify block of $kit/$name.v"
        exit 1
    fi
done
models=(macros/fakeram7_64x256.v macros/fakeregfile_128x64.v "$work/fakeram_256x128.v" "$work/fakeram_256x64.v")

echo "xcheck: RTL from $rtl_dir/, macros from macros/ and $kit"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s mau_xcheck_tb \
        tests/xcheck/mau_xcheck_tb.sv tests/xcheck/icg_model.v "${models[@]}" "${sources[@]}" \
        > "$work/build.log" 2>&1; then
    cat "$work/build.log"
    echo "XCHECK FAIL: the build failed"
    exit 1
fi

# one run for each release order
failed=0
for order in core_first ring_first; do
    log=$work/$order.log
    plusargs=()
    [ "$order" = ring_first ] && plusargs=(+ring_first)
    set +e
    timeout 60 vvp -n "$work/xcheck.vvp" "${plusargs[@]}" > "$log" 2>&1
    code=$?
    set -e
    warnings=$(grep -c "^warning: ce_in=1" "$log" || true)
    grep -v "^warning: ce_in=1\|\$finish called" "$log" | sed "s/^/  $order: /" || true
    if [ "$warnings" -gt 0 ]; then
        echo "  $order: $warnings kit memory warnings of an unknown address or write enable (see $log)"
    fi
    if [ $code -ne 0 ] || ! grep -qx "XCHECK PASS" "$log" || grep -q "XCHECK FAIL" "$log"; then
        echo "xcheck: $order failed (exit code $code)"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "XCHECK FAIL"
    exit 1
fi
echo "XCHECK PASS"
