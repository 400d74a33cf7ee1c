#!/bin/sh
# =============================================================================
# run.sh                     Equivalence of a layout netlist and the RTL
# =============================================================================

# Arguments: netlist, work folder, synthesis stage folder. Only exit 0 is a
# pass; 2 means no answer, which can hide a real difference.

set -e
netlist=$1
work=$(realpath -m "$2")
stages=$3

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
rm -rf "$work/in"
mkdir -p "$work/in"

libs=""
for lib in $POSADAS_LIBS; do
    libs="$libs --lib $lib"
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top posadas --threads "$NUM_CORES" $libs --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" $POSADAS_RTL

tclsh scripts/drop_output.tcl "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
fi

lib_list=""
for lib in $POSADAS_LIBS; do
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

sed -e "s|@LIBS@|$lib_list|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$NUM_CORES|" \
    tools/eqcheck/posadas.yml > "$work/job.yml"

cd "$work"
eqcheck --config job.yml
