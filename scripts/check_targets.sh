#!/bin/bash
# ----------------------------------------------------------------------
# check_targets.sh  Runs the layout target check or its bad layouts
# ----------------------------------------------------------------------

# check_targets.sh run ODB FOLDER     the table of ODB, kept in FOLDER/targets.txt
# check_targets.sh cases SOURCE_ODB   each bad copy of SOURCE_ODB must fail its rows

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=2
time_limit=1800

run() {
    local odb=$1 folder=$2
    mkdir -p "$folder"
    rm -f "$folder/targets.txt"
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_BUILD="$root/$folder" ECS_ROOT="$root" TMPDIR=/tmp \
        TARGETS_ODB="$odb" TARGETS_NETLIST="${TARGETS_NETLIST:-build/flow/1_synth.v}" \
        TARGETS_SPEF="${TARGETS_SPEF:-}" TARGETS_REPORT="$folder/targets.txt" \
        timeout $time_limit openroad -no_init -no_splash -exit -threads $threads scripts/check_targets.tcl \
        > "$folder/check_targets.log" 2>&1
    local status=$?

    if [ -f "$folder/targets.txt" ]; then
        sed -n '1,/targets, [0-9]* failures$/p' "$folder/targets.txt"
    fi
    if [ $status -eq 124 ]; then
        echo "FAIL check_targets ran past $time_limit s"
        return 1
    fi
    if [ $status -ne 0 ] && ! grep -q 'targets, [1-9][0-9]* failures$' "$folder/targets.txt" 2>/dev/null; then
        echo "FAIL check_targets stopped (exit $status), see $folder/check_targets.log"
        grep -E '^(Error|\[ERROR)' "$folder/check_targets.log" | tail -5
        return 1
    fi
    if [ $status -eq 0 ] && ! grep -q 'targets, 0 failures$' "$folder/targets.txt" 2>/dev/null; then
        echo "FAIL check_targets wrote no summary"
        return 1
    fi
    return $status
}

# Rows that each bad copy must fail, separated by semicolons
declare -A expected=(
    [slvt]='^SLVT share of standard cells .* FAIL'
    [utilization]='^utilization at the floorplan .* FAIL'
    [outline]='^outline height to width .* FAIL'
    [keepout_box]='^keep-out box .* FAIL'
    [keepout]='^cells over keep-out and 2 um halo +1 .* FAIL;^signal nets routed over keep-out +1 .* FAIL'
    [clock]='^ring_clk insertion delay, SS .* FAIL;^ring_clk skew at port registers, SS .* FAIL;^macro clock advance, SS .* info .*u_port0\.u_entry_table'
)

cases() {
    local source=$1 missed=0
    if [ ! -f "$source" ]; then
        echo "FAIL no database $source"
        return 1
    fi
    for name in slvt utilization outline keepout_box keepout clock; do
        local folder=build/targets/cases/$name
        mkdir -p "$folder"
        if ! CASE_SOURCE="$source" CASE_OUTPUT="$folder/bad.odb" timeout $time_limit \
            openroad -no_init -no_splash -exit -threads $threads "tests/cases/targets_$name.tcl" > "$folder/make.log" 2>&1; then
            echo "FAIL case $name: the bad copy was not made, see $folder/make.log"
            missed=1
            continue
        fi
        run "$folder/bad.odb" "$folder" > "$folder/table.txt"
        local status=$?
        rm -f "$folder/bad.odb"
        if [ $status -eq 0 ]; then
            echo "FAIL case $name: the check passed"
            missed=1
            continue
        fi
        IFS=';' read -ra rows <<< "${expected[$name]}"
        for row in "${rows[@]}"; do
            if grep -Eq "$row" "$folder/table.txt"; then
                echo "case $name: $(grep -E "$row" "$folder/table.txt" | tr -s ' ')"
            else
                echo "FAIL case $name: no row matches $row"
                missed=1
            fi
        done
    done
    return $missed
}

case ${1:-} in
    run)   run "$2" "$3" ;;
    cases) cases "$2" ;;
    *)     echo "usage: $0 run ODB FOLDER | cases SOURCE_ODB"; exit 2 ;;
esac
