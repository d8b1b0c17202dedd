#!/bin/bash
# Four-state reset simulation of a level's netlist in Icarus (LEVEL, default rjd_bank)
set -u
cd "$(dirname "$0")/.."

level=${LEVEL:-rjd_bank}
work=build/checks/reset_xcheck/$level
passed=0
failed=0

result() {
    printf "%-4s %-15s %s\n" "$1" "$2" "$3"
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    exit $((failed > 0))
}

for tool in iverilog vvp; do
    if ! command -v $tool >/dev/null; then
        result FAIL tools "$tool is not installed"
        finish
    fi
done
if [ -z "${FLOW_HOME:-}" ]; then
    export FLOW_HOME=/opt/orfs/flow
fi
rm -rf "$work"
mkdir -p "$work"

# Netlists: NETLIST or the final one where it exists, else the synthesized one
# At the top the banks are black boxes, so the bank's own netlist is added.
netlists=()
for name in $level $([ "$level" = rjd_top ] && echo rjd_bank); do
    if [ "$name" = "$level" ] && [ -n "${NETLIST:-}" ]; then
        netlist=$NETLIST
    elif [ -f build/$name/final.v ]; then
        netlist=build/$name/final.v
    else
        netlist=build/$name/synth.v
    fi
    if [ ! -f "$netlist" ]; then
        result FAIL netlist "$name: $netlist does not exist"
        finish
    fi
    echo "     netlist         $name: $netlist"
    netlists+=("$netlist")
done

# Cell models
# The kit ships Verilog for its RVT cells only. They are copied here with the
# suffix renamed for each flavour, and the UDPs, which every file of the kit
# repeats, are kept once. The timing sections are left out, since the
# simulation has no delays and they triple its run time, and their delayed
# copies of the inputs become the inputs themselves.
# Every flop and latch output gets 50 ps of clock to output. Without it, the
# zero-delay simulation races between flops whose clocks pass through a clock
# gate and flops whose clocks don't.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell/empty.v")
for source in "${sources[@]}"; do
    if [ ! -f "$source" ]; then
        result FAIL models "$source is missing"
        finish
    fi
done
{
    awk '/^primitive/,/^endprimitive/' "${sources[1]}"
    for flavour in L SL R; do
        for source in "${sources[@]}"; do
            awk '/^primitive/,/^endprimitive/ {next}
                 /^[ \t]*\/\/ Timing/ {timing = 1}
                 /^endmodule/ {timing = 0}
                 !timing {print}' "$source" |
                sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
                    -e 's/delayed_//g' \
                    -e 's/^\([ \t]*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /'
        done
    done
} >$work/cells.v

# Build and run
defines=""
[ "$level" = rjd_top ] && defines=-DTOP_LEVEL
if ! iverilog -g2012 $defines -o $work/reset.vvp -s reset_xcheck_tb scripts/reset_xcheck_tb.sv "${netlists[@]}" \
        $work/cells.v tb/models/fakeram_256x128.v >$work/build.log 2>&1; then
    result FAIL simulation "Icarus build failed, see $work/build.log"
    finish
fi
timeout 900 vvp -n $work/reset.vvp >$work/reset.log 2>&1
controls=$(awk '$1 == "controls" { print $2 }' $work/reset.log)
reported=0
while read -r status name detail; do
    result "$status" "$name" "$detail"
    reported=$((reported + 1))
done < <(grep -E '^(PASS|FAIL) ' $work/reset.log)
if [ -z "$controls" ] || [ $reported -lt $controls ]; then
    result FAIL simulation "$reported of ${controls:-the} control outputs reported, see $work/reset.log"
fi
finish
