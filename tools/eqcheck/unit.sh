#!/bin/bash
# Release 1.1's module against the unit synthesis of the present one, and that synthesis
# against the present module. Run from the project root.
# Usage: unit.sh RUN_DIR SOURCE_1.1 UNIT[:NAME=VALUE,...] WALL_S LIBERTY...
set -u
run_dir=$1 old_source=$2 spec=$3 wall=$4
shift 4
libraries="$*"
unit=${spec%%:*}
parameters=$( [ "$unit" != "$spec" ] && echo "${spec#*:}" | tr ',' ' ')
root=$PWD
library_options=$(for library in $libraries; do echo "--lib $library"; done)
parameter_options=$(for assignment in $parameters; do echo "-G $assignment"; done)
old_files=$(cd "$old_source" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

rm -rf "$run_dir"
mkdir -p "$run_dir/synth" "$run_dir/1.1/in" "$run_dir/1.2/in"

# Unit synthesis
UNIT=$unit UNIT_PARAMETERS="$parameters" UNIT_DIR=$run_dir/synth RTL_FILES="$RTL_FILES" \
    gatesyn tools/eqcheck/unit_synth.tcl > "$run_dir/synth/synth.log" 2>&1 || { echo "$unit: unit synthesis failed"; exit 1; }

# References
# An x of the reference (a read past the end of an array) would have to match every value,
# so where the findings name one the module is first written as text with its open values
# fixed by the rule of the unit synthesis, one of the values that the x allows.
reference() {
    local side=$1 source=$2 files=$3
    local folder=$run_dir/$side/in
    (cd "$source" && gatesyn ref --top "$unit" $library_options $parameter_options \
        --findings "$folder/ref.found" -o "$folder/ref.v" $files) > "$run_dir/$side/ref.log" 2>&1 || return 1
    grep '^x ' "$folder/ref.found" | sort > "$run_dir/$side/x.txt"
    if [ -s "$run_dir/$side/x.txt" ]; then
        (cd "$source" && UNIT=$unit UNIT_PARAMETERS="$parameters" UNIT_TEXT=$run_dir/$side/fixed.v RTL_FILES="$files" \
            gatesyn "$root/tools/eqcheck/unit_elab.tcl") > "$run_dir/$side/elab.log" 2>&1 || return 1
        gatesyn ref --top "$unit" $library_options --findings "$folder/ref.found" \
            -o "$folder/ref.v" "$run_dir/$side/fixed.v" >> "$run_dir/$side/ref.log" 2>&1 || return 1
        if grep -q '^x ' "$folder/ref.found"; then echo "$unit $side: x left after fixing"; return 1; fi
    fi
    cp "$run_dir/synth/net.v" "$folder/net.v"
}
reference 1.1 "$old_source" "$old_files" || { echo "$unit: reference of release 1.1 failed"; exit 1; }
reference 1.2 "$root" "$RTL_FILES" || { echo "$unit: reference of the present module failed"; exit 1; }
if ! cmp -s "$run_dir/1.1/x.txt" "$run_dir/1.2/x.txt"; then
    echo "$unit: the two versions leave different values open"; exit 1
fi

# Checks
status=0
for side in 1.1 1.2; do
    python3 tools/eqcheck/unit_job.py "$run_dir/$side" "$unit" "$wall" $libraries > "$run_dir/$side/job.log" || { cat "$run_dir/$side/job.log"; exit 1; }
    (cd "$run_dir/$side" && eqcheck --config job.yaml > equiv.log 2>&1)
    result=$?
    python3 tools/eqcheck/summary.py "$run_dir/$side/equiv.json" > "$run_dir/$side/summary.txt" || [ $result -ne 0 ] || result=1
    echo "$unit against $side: $(head -n 1 "$run_dir/$side/summary.txt")"
    [ $result -eq 0 ] || { grep -E '^(open|reason|difference)' "$run_dir/$side/summary.txt" | head -4 | cut -c 1-300; status=$result; }
done
exit $status
