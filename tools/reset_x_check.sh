#!/usr/bin/env bash
# =============================================================================
# reset_x_check.sh           Four-state check of control outputs after reset
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/sky130A/libs.ref

# An optional folder stands in for rtl/, such as a patched copy of the design
rtl_dir=$(realpath "${1:-$root/rtl}")
work=${RESET_X_WORK:-$root/build/reset_x_check}
mkdir -p "$work"

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------

# Every file of the RTL folder, the package first. The kit's cell models need
# FUNCTIONAL, and its memory models take the default time unit.
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
    echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    echo "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    echo "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    echo "$rtl_dir/posadas_pkg.sv"
    find "$rtl_dir" -maxdepth 1 -name "*.sv" ! -name posadas_pkg.sv | sort
    echo "$root/tb/reset_x_tb.sv"
} > "$work/files.f"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

status=0
(
    cd "$work"
    poppy sim -f files.f --top reset_x_tb --timescale 1ns/1ps --seed 1 --threads 2
) > "$work/sim.log" 2>&1 || status=$?

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# A run that ends early or without its closing line fails as well
grep -E "ERROR|[Ee]rror:|FATAL|reset_x_check:" "$work/sim.log" | head -20 || true
if [[ $status -ne 0 ]] || ! grep -q "^reset_x_check: pass" "$work/sim.log"; then
    echo "reset_x_check: FAIL (exit $status, log $work/sim.log)"
    exit 1
fi
echo "reset_x_check: PASS"
