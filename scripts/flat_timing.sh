#!/bin/bash
# Flat timing of rjd_top with its eight rjd_bank copies in sta, at each corner given (default SS FF) and in both modes
set -u
cd "$(dirname "$0")/.."

corners=("$@")
if [ ${#corners[@]} -eq 0 ]; then
    corners=(SS FF)
fi
modes=(func shift)
top_netlist=${TOP_NETLIST:-build/rjd_top/final.v}
top_spef=${TOP_SPEF:-build/rjd_top/final.spef}
bank_netlist=${BANK_NETLIST:-build/rjd_bank/final.v}
bank_spef=${BANK_SPEF:-build/rjd_bank/final.spef}
develop=${DEVELOP:-0}
spef_warning_limit=10
work=build/flat
passed=0
failed=0

result() {
    printf "%-4s %-22s %s\n" "$1" "$2" "$3"
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    elif [ "$1" = FAIL ]; then
        failed=$((failed + 1))
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    exit $((failed > 0))
}

# Inputs
if ! command -v sta >/dev/null; then
    result FAIL tools "sta is not installed"
    finish
fi
if [ -z "${FLOW_HOME:-}" ]; then
    export FLOW_HOME=/opt/orfs/flow
fi
for corner in "${corners[@]}"; do
    if [[ ! $corner =~ ^(SS|FF|TT)$ ]]; then
        result FAIL inputs "unknown corner $corner (SS, FF or TT)"
    fi
done
for file in "$top_netlist" "$bank_netlist" "$bank_spef"; do
    if [ ! -f "$file" ]; then
        result FAIL inputs "$file is missing"
    fi
done
if [ ! -f "$top_spef" ]; then
    if [ "$develop" = 1 ]; then
        result NOTE inputs "$top_spef is missing, so the top's nets have no parasitics (DEVELOP=1)"
        top_spef=""
    else
        result FAIL inputs "$top_spef is missing (DEVELOP=1 runs without it)"
    fi
fi
# A module of the bank's name in the top netlist would be a stub.
if [ -f "$top_netlist" ] && grep -q '^ *module  *rjd_bank\b' "$top_netlist"; then
    result FAIL inputs "$top_netlist defines a module rjd_bank of its own"
fi
if [ $failed -gt 0 ]; then
    finish
fi
mkdir -p $work
rm -f $work/summary.txt $work/{SS,FF,TT}_{func,shift}{.txt,.log,_setup.rpt,_hold.rpt,_boundary_in.rpt,_boundary_out.rpt,_electrical.rpt}

# Sessions, at most four at a time
sessions=4
start=$(date +%s)
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
            wait -n
        done
        run=${corner}_$mode
        (
            began=$(date +%s)
            CORNER=$corner MODE=$mode OUTPUT=$work/$run LEVEL=rjd_top THREADS=1 \
                TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef BANK_NETLIST=$bank_netlist BANK_SPEF=$bank_spef \
                sta -no_splash -no_init -exit scripts/flat_timing.tcl >$work/$run.log 2>&1
            status=$?
            echo "session $run exit $status, $(($(date +%s) - began)) s" >>$work/$run.log
        ) &
    done
done
wait
result "" sessions "${#corners[@]} corners x ${#modes[@]} modes in $(($(date +%s) - start)) s"

# Results of each session
figure() {
    awk -v name="$1" '$1 == "figure" && $2 == name { print $3 }' $summary
}

rows=()
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        run=${corner}_$mode
        log=$work/$run.log
        summary=$work/$run.txt
        result "" "$run" "$(tail -n 1 $log | sed 's/^session [^ ]* //')"
        if ! grep -q "^session $run exit 0," $log || ! grep -qx complete $summary 2>/dev/null; then
            result FAIL "$run session" "stopped before its summary: $(grep -m 1 '^Error' $log || tail -n 2 $log | head -n 1)"
            continue
        fi
        errors=$(grep -c '^Error' $log)
        if [ "$errors" -gt 0 ]; then
            result FAIL "$run errors" "$errors error lines in $log, first: $(grep -m 1 '^Error' $log)"
        fi
        spef_warnings=$(grep -cE '^Warning [0-9]+: .*\.spef line [0-9]+' $log)
        if [ "$spef_warnings" -gt $spef_warning_limit ]; then
            result FAIL "$run SPEF" "$spef_warnings warnings while reading parasitics, first: $(grep -m 1 -E '^Warning [0-9]+: .*\.spef line' $log)"
        else
            result PASS "$run SPEF" "$spef_warnings warnings while reading parasitics"
        fi
        other_warnings=$(grep '^Warning' $log | grep -cvE '^Warning [0-9]+: .*\.spef line')
        if [ "$other_warnings" -gt 0 ]; then
            result NOTE "$run warnings" "$other_warnings other warnings, first: $(grep '^Warning' $log | grep -m 1 -vE '\.spef line')"
        fi
        while read -r status name text; do
            result "$status" "$run $name" "$text"
        done < <(grep -E '^(PASS|FAIL|NOTE) ' $summary)
        row=$(printf "%-6s %-6s %9s %11s %9s %11s %9s %9s %6s" $corner $mode \
            "$(figure setup_wns)" "$(figure setup_tns)" "$(figure hold_wns)" "$(figure hold_tns)" \
            "$(figure boundary_setup_wns)" "$(figure boundary_hold_wns)" "$(figure slew_violations)")
        for name in residual_bank{0..7} residual_axi_clk; do
            row+=$(printf " %7s" "$(figure $name)")
        done
        rows+=("$row")
    done
done

# Combined table
{
    echo "Flat timing of rjd_top with eight rjd_bank copies (ps)"
    echo
    echo "top netlist $top_netlist, top SPEF ${top_spef:-none}"
    echo "bank netlist $bank_netlist, bank SPEF $bank_spef"
    if [ -z "$top_spef" ]; then
        echo "Without a top SPEF this is a development run and no sign-off result."
    fi
    echo "Residuals are the mean late clock arrival at each bank's flops (bank0 to bank7 for g_bank[0] to g_bank[7])"
    echo "and at the top's axi_clk flops (its source latency included), less that at the top's own clk flops."
    echo "The limit is 20 ps either way. slew counts the pins, in the top and inside the banks, over their slew limit."
    echo
    header=$(printf "%-6s %-6s %9s %11s %9s %11s %9s %9s %6s" corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
        "bnd setup" "bnd hold" slew)
    for bank in {0..7}; do
        header+=$(printf " %7s" bank$bank)
    done
    header+=$(printf " %7s" axi_clk)
    echo "$header"
    for row in "${rows[@]}"; do
        echo "$row"
    done
    echo
    echo "$passed passed, $failed failed"
} >$work/summary.txt
result "" summary "$work/summary.txt"
finish
