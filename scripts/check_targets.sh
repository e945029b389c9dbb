#!/bin/bash
# ----------------------------------------------------------------------
# check_targets.sh  Runs the layout target check or its bad layouts
# ----------------------------------------------------------------------

# check_targets.sh run ODB FOLDER     the table of ODB, kept in FOLDER/targets.txt
# check_targets.sh cases SOURCE_ODB   each bad copy of SOURCE_ODB must fail its rows
# check_targets.sh renamed ODB REPORT bad copies of the ECO mapping's report must fail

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
        TARGETS_SPEF="${TARGETS_SPEF:-}" TARGETS_RENAMED="${TARGETS_RENAMED:-}" TARGETS_REPORT="$folder/targets.txt" \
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
    [keepout]='^cells over keep-out and 2 um halo +1 .* FAIL;^signal nets routed over keep-out and 2 um halo +1 .* FAIL'
    [keepout_halo]='^signal nets routed over keep-out and 2 um halo +1 .* FAIL'
    [clock]='^ring_clk insertion delay, SS .* FAIL;^ring_clk skew at port registers, SS .* FAIL;^macro clock advance, SS .* info .*u_port0\.u_entry_table'
)

cases() {
    local source=$1 missed=0
    if [ ! -f "$source" ]; then
        echo "FAIL no database $source"
        return 1
    fi
    for name in slvt utilization outline keepout_box keepout keepout_halo clock; do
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

# Bad copies of the ECO mapping's report against the ECO's layout and patched
# netlist: a renamed register whose frozen name is not in the layout must fail the
# utilization row, and a count that disagrees with the list must stop the check
renamed_cases() {
    local odb=$1 report=$2 missed=0
    local folder=build/targets/cases/renamed
    mkdir -p "$folder"
    if ! grep -Eq '^registers renamed by synthesis +[1-9][0-9]*$' "$report"; then
        echo "FAIL case renamed: $report names no renamed register to spoil"
        return 1
    fi
    # the first listed pair gets a frozen name that no instance has
    awk 'f && /^  [^ ]+ [^ ]+$/ && !done { $0 = "  " $1 " no_such_register"; done = 1 }
         /^registers renamed by synthesis, patched and frozen name$/ { f = 1 } { print }' \
        "$report" > "$folder/name.txt"
    # the count one higher than the list
    awk '/^registers renamed by synthesis +[0-9]+$/ { $0 = sprintf("%-36s %d", "registers renamed by synthesis", $NF + 1) } { print }' \
        "$report" > "$folder/count.txt"
    if cmp -s "$report" "$folder/name.txt" || cmp -s "$report" "$folder/count.txt"; then
        echo "FAIL case renamed: a bad copy equals the report"
        return 1
    fi
    TARGETS_RENAMED="$folder/name.txt" run "$odb" "$folder/name" > "$folder/name_table.txt"
    if grep -Eq '^utilization at the floorplan +not measured .* FAIL .*not in the layout' "$folder/name_table.txt"; then
        echo "case renamed name: $(grep -E '^utilization at the floorplan' "$folder/name_table.txt" | tr -s ' ')"
    else
        echo "FAIL case renamed name: the utilization row did not fail on the missing register"
        missed=1
    fi
    if TARGETS_RENAMED="$folder/count.txt" run "$odb" "$folder/count" > "$folder/count_table.txt"; then
        echo "FAIL case renamed count: the check passed"
        missed=1
    elif grep -q "lists more renamed registers\|not a pair of register names" "$folder/count/check_targets.log"; then
        echo "case renamed count: $(grep -o "Error: .*" "$folder/count/check_targets.log" | head -1)"
    else
        echo "FAIL case renamed count: the check failed for another reason, see $folder/count/check_targets.log"
        missed=1
    fi
    return $missed
}

case ${1:-} in
    run)     run "$2" "$3" ;;
    cases)   cases "$2" ;;
    renamed) renamed_cases "$2" "$3" ;;
    *)       echo "usage: $0 run ODB FOLDER | cases SOURCE_ODB | renamed ODB ECO_MAP_REPORT"; exit 2 ;;
esac
