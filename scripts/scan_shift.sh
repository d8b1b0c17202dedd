#!/bin/bash
# Scan shift simulation through every chain of a level's scan-inserted netlist (LEVEL, default rjd_bank)
set -u
cd "$(dirname "$0")/.."

level=${LEVEL:-rjd_bank}
threads=${THREADS:-4}
work=build/checks/scan_shift/$level
passed=0
failed=0

result() {
    printf "%-4s %-13s %s\n" "$1" "$2" "$3"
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

for tool in openroad yosys verilator; do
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

# Netlist and chains of one level
# The final netlist is taken where it exists, with its database. Otherwise the
# netlist is written from ODB, or from the latest database of the flow.
prepare() {
    local name=$1
    local block_chains=${2:-}
    local database="" netlist="" written=""
    if [ "$name" = "$level" ] && [ -n "${ODB:-}" ]; then
        database=$ODB
        netlist=$work/$name.v
        written=$netlist
    elif [ -f build/$name/final.v ]; then
        netlist=build/$name/final.v
        database=build/$name/final.odb
    else
        local stage
        for stage in route grt cts place; do
            if [ -z "$database" ] && [ -f build/$name/$stage.odb ]; then
                database=build/$name/$stage.odb
            fi
        done
        netlist=$work/$name.v
        written=$netlist
    fi
    if [ -z "$database" ]; then
        result FAIL netlist "$name: no final netlist and no placed database under build/$name"
        return 1
    elif [ ! -f "$database" ]; then
        result FAIL netlist "$name: $database does not exist"
        return 1
    fi
    if ! DATABASE=$database NETLIST=$written CHAINS=$work/$name.chains BLOCK_CHAINS=$block_chains LEVEL=$name \
            THREADS=$threads openroad -no_init -no_splash -exit -threads "$threads" scripts/scan_shift.tcl \
            >$work/$name.trace.log 2>&1 || [ ! -s $work/$name.chains ]; then
        result FAIL netlist "$name: chain trace on $database failed, see $work/$name.trace.log"
        return 1
    fi
    echo "     netlist       $name: $netlist$([ -n "$written" ] && echo ", written from $database")"
    netlists+=("$netlist")
}

# Chain lengths of the flow's report, from its length column
report_lengths() {
    local report=build/$1/reports/scan_chains.txt
    [ -f "$report" ] || return 0
    awk 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "length") column = i }
         NR > 1 && column && $1 ~ /^[0-9]+$/ && $column ~ /^[0-9]+$/ { print $1, $column }' "$report"
}

netlists=()
if [ "$level" = rjd_top ]; then
    prepare rjd_bank || finish
    prepare rjd_top $work/rjd_bank.chains || finish
    defines=+define+TOP_LEVEL
    bank_report=$(report_lengths rjd_bank)
    if [ -z "$bank_report" ]; then
        result FAIL report "no chain lengths in build/rjd_bank/reports/scan_chains.txt"
        finish
    fi
else
    prepare $level || finish
    defines=
fi
top_report=$(report_lengths $level)
if [ -z "$top_report" ]; then
    result FAIL report "no chain lengths in build/$level/reports/scan_chains.txt"
    finish
fi
chains=$(grep -c . $work/$level.chains)

# Expected delay of each chain: the report's flops of this level and of every bank chain passed
plusargs=()
for ((chain = 0; chain < chains; chain++)); do
    line=$(awk -v chain=$chain '$1 == chain' $work/$level.chains)
    length=$(awk -v chain=$chain '$1 == chain { print $2 }' <<<"$top_report")
    if [[ $line == "$chain error"* ]]; then
        problem=${line#* error }
    elif [ -z "$length" ]; then
        problem="not in build/$level/reports/scan_chains.txt"
    else
        problem=""
        read -r _ flops inverted _ passed_chains <<<"$line"
        for index in $passed_chains; do
            bank_length=$(awk -v chain=$index '$1 == chain { print $2 }' <<<"$bank_report")
            if [ -z "$bank_length" ]; then
                problem="bank chain $index is not in build/rjd_bank/reports/scan_chains.txt"
                break
            fi
            length=$((length + bank_length))
        done
    fi
    if [ -n "$problem" ]; then
        result FAIL "chain $chain" "$problem"
        plusargs+=(+skip$chain=1 +length$chain=0 +flops$chain=0 +inverted$chain=0)
    else
        plusargs+=(+length$chain=$length +flops$chain=$flops +inverted$chain=$inverted)
    fi
done

# Cell models from the kit's Liberty
# The kit's Verilog models are built on UDPs, which Verilator does not read.
# Liberty gives every cell but the clock gate, whose model is written here
# for each one that the netlists use.
libraries=""
for flavour in L SL R; do
    for group in SIMPLE INVBUF AO OA SEQ; do
        library=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib* 2>/dev/null | head -n 1)
        if [ -z "$library" ]; then
            result FAIL models "no TT Liberty for ${group} ${flavour}VT in the kit"
            finish
        fi
        libraries+="read_liberty -ignore_miss_func $library; "
    done
done
if ! yosys -q -p "$libraries write_verilog -noattr $work/cells.v" >$work/cells.log 2>&1; then
    result FAIL models "yosys could not read the kit's Liberty, see $work/cells.log"
    finish
fi
for gate in $(grep -ho '^ *ICGx[0-9A-Za-z]*_ASAP7_75t_S\?L\b' "${netlists[@]}" | sort -u); do
    cat >>$work/cells.v <<EOF
module $gate (output GCLK, input ENA, input SE, input CLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
done

# Build and shift
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb -Mdir $work/obj +define+CHAINS=$chains $defines \
        scripts/scan_shift_tb.sv "${netlists[@]}" $work/cells.v tb/models/fakeram_256x128.v \
        >$work/build.log 2>&1; then
    result FAIL simulation "Verilator build failed, see $work/build.log"
    finish
fi
timeout 600 $work/obj/Vscan_shift_tb "${plusargs[@]}" >$work/shift.log 2>&1
reported=0
while read -r line; do
    echo "$line"
    if [[ $line == PASS* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    reported=$((reported + 1))
done < <(grep -E '^(PASS|FAIL) ' $work/shift.log)
skipped=$(grep -o '+skip[0-9]*=1' <<<"${plusargs[*]}" | wc -l)
if [ $((reported + skipped)) -lt $chains ]; then
    result FAIL simulation "$reported of $((chains - skipped)) chains reported, see $work/shift.log"
fi
finish
