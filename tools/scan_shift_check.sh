#!/usr/bin/env bash
# =============================================================================
# scan_shift_check.sh        Shift simulation through every scan chain
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/sky130A/libs.ref
results=$root/build/posadas_a/results/sky130hd/posadas/base
reports=$root/build/posadas_a/reports/sky130hd/posadas/base

netlist=${1:-$results/6_final.v}
chain_list=${2:-$results/scan_chains.txt}
chain_report=${3:-$reports/scan_chains.rpt}
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift_check}
time_limit=${SCAN_SHIFT_TIMEOUT:-3600}
threads=${SCAN_SHIFT_THREADS:-3}

fail() {
    echo "scan_shift_check: FAIL ($1)"
    exit 1
}

for input in "$netlist" "$chain_list" "$chain_report"; do
    [[ -s $input ]] || fail "missing input $input"
done
mkdir -p "$work" || fail "no build folder $work"
rm -f "$work/scan_chains.svh" "$work/sim.log"

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

python3 "$root/scripts/scan_chains.py" "$netlist" "$chain_list" "$chain_report" \
    "$work/scan_chains.svh" > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[[ $status -eq 0 ]] || fail "chain list, report and netlist disagree, log $work/chains.log"

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------

# The kit's memory models print every access unless VERBOSE is 0
for sram in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
        "$kit/sky130_sram_macros/verilog/$sram.v" > "$work/$sram.v"
done

{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "+incdir+$work"
    echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
    echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    echo "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    echo "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    realpath "$netlist"
    echo "$root/tb/scan_shift_tb.sv"
} > "$work/files.f"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

start=$(date +%s)
status=0
(
    cd "$work"
    timeout "$time_limit" poppy sim -f files.f --top scan_shift_tb --timescale 1ns/1ps \
        -nospecify --seed 1 --threads "$threads" --build-threads "$threads" --cache "$work/poppy"
) > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# A run that ends early, times out or has no closing line fails as well
grep -E "ERROR|[Ee]rror:|FATAL" "$work/sim.log" | grep -v "scan_shift_check:" | head -20
grep "scan_shift_check:" "$work/sim.log"
[[ $status -eq 124 ]] && fail "time-out after $time_limit s, log $work/sim.log"
if [[ $status -ne 0 ]] || ! grep -q "^scan_shift_check: pass" "$work/sim.log"; then
    fail "exit $status after $seconds s, log $work/sim.log"
fi
echo "scan_shift_check: PASS ($(basename "$netlist"), $seconds s)"
