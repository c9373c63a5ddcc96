#!/usr/bin/env bash
# Scan shift simulation of a database's netlist in Verilator
# Usage: ODB=final.odb CHAINS=scan_chains.txt WORK=build/targets/scan scripts/targets/scan_sim.sh
# KEY_PREFIX names the target of another stepping (raise_scan_shift).
set -uo pipefail
KEY_PREFIX=${KEY_PREFIX:-}
cd "$(dirname "$0")/../.."

fail() {
    echo "ERROR scan: $1"
    echo "TARGET ${KEY_PREFIX}scan_shift none all MISS $1"
    exit 1
}

: "${ODB:?ODB must name the database}" "${CHAINS:?CHAINS must name the chain list}"
WORK=${WORK:-build/targets/scan}
THREADS=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/verilog
for tool in openroad yosys verilator timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$kit/fakeram_256x128.v" "$kit/fakeram_256x64.v" macros/fakeram7_64x256.v macros/fakeregfile_128x64.v; do
    [ -f "$file" ] || fail "missing macro model $file"
done
case $WORK in
    build/?*) ;;
    *) fail "WORK must be a folder under build/, not '$WORK'" ;;
esac
rm -rf "$WORK"
mkdir -p "$WORK"
start=$(date +%s)

# Netlist without power pins, clock gate models and chain probes
ODB=$ODB CHAINS=$CHAINS WORK=$WORK timeout 600 \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/targets/scan_netlist.tcl > "$WORK/netlist.log" 2>&1 \
    || { grep -h '^ERROR' "$WORK/netlist.log" || tail -5 "$WORK/netlist.log"; fail "netlist step failed, see $WORK/netlist.log"; }
grep '^scan netlist' "$WORK/netlist.log"

# Cell models from the kit's Liberty functions
mapfile -t libraries < "$WORK/libraries.txt"
[ ${#libraries[@]} -gt 0 ] || fail "no Liberty files listed"
script=""
for library in "${libraries[@]}"; do
    script+="read_liberty -ignore_miss_func $library; "
done
timeout 600 yosys -q -l "$WORK/cells.log" -p "$script write_verilog -noattr $WORK/cells.v" > /dev/null 2>&1 \
    || fail "Yosys could not write the cell models, see $WORK/cells.log"

# Build. Open functional inputs, the kit's specify blocks and unused cell models are expected.
timeout 3600 verilator --binary --timing -j "$THREADS" -O1 --top-module scan_tb --Mdir "$WORK/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-PINMISSING \
    --x-initial unique --x-assign unique -I"$WORK" \
    scripts/targets/scan_tb.sv "$WORK/mau.v" "$WORK/cells.v" "$WORK/clock_gates.v" \
    "$kit/fakeram_256x128.v" "$kit/fakeram_256x64.v" macros/fakeram7_64x256.v macros/fakeregfile_128x64.v \
    > "$WORK/build.log" 2>&1 \
    || { grep -m 10 '%Error' "$WORK/build.log"; fail "Verilator build failed, see $WORK/build.log"; }
built=$(date +%s)

# Run from random flop contents
timeout 600 "$WORK/obj/Vscan_tb" +verilator+seed+7 +verilator+rand+reset+2 > "$WORK/sim.log" 2>&1 \
    || { tail -5 "$WORK/sim.log"; fail "simulation stopped, see $WORK/sim.log"; }
done_time=$(date +%s)
grep -v '^- ' "$WORK/sim.log" | grep -v -E '^chain [0-9]+: [0-9]+ flops, .* 0 scan_out errors, 0 flop errors$' | head -40

summary=$(grep '^scan shift ' "$WORK/sim.log") || fail "no summary in $WORK/sim.log"
chains=$(grep -c -E '^chain [0-9]+: [0-9]+ flops,' "$WORK/sim.log")
if [[ $summary =~ ^scan\ shift\ (PASS|FAIL):\ ([0-9]+)\ of\ ([0-9]+)\ chains\ clean,\ ([0-9]+)\ flops ]]; then
    status=${BASH_REMATCH[1]}
    clean=${BASH_REMATCH[2]}
    total=${BASH_REMATCH[3]}
    flops=${BASH_REMATCH[4]}
else
    fail "unparsed summary: $summary"
fi
[ "$chains" -eq "$total" ] || fail "$chains chain lines for $total chains"
timing="build $((built - start)) s, run $((done_time - built)) s"
if [ "$status" = PASS ] && [ "$clean" -eq "$total" ]; then
    echo "TARGET ${KEY_PREFIX}scan_shift $clean/$total all PASS $flops flops shifted at 10 ns with scan_mode and scan_en at 1 ($timing)"
else
    echo "TARGET ${KEY_PREFIX}scan_shift $clean/$total all MISS $((total - clean)) chains shift wrongly, see $WORK/sim.log ($timing)"
    exit 1
fi
