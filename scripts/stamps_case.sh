#!/bin/bash
set -euo pipefail

makefile=$(realpath "$1")
folder=$2
root=$PWD

rm -rf "$folder"
mkdir -p "$folder"
cd "$folder"

# one input for each stage
for stage in first second third; do
    echo "$stage" > $stage.in
done

failed=0

run() {
    local step=$1 expected=$2
    shift 2
    : > ran.log
    if ! make --no-print-directory -s -I "$root" -f "$makefile" third.out "$@" > make.log 2>&1; then
        cat make.log
        echo "stamps_case: $step: make failed"
        exit 1
    fi
    local ran
    ran=$(tr '\n' ' ' < ran.log | sed 's/ *$//')
    if [ "$ran" != "$expected" ]; then
        echo "stamps_case: $step ran '$ran', expected '$expected'"
        failed=$((failed + 1))
    fi
}

run build "first second third"

touch *.in
run "touched inputs" ""

echo "second, changed" > second.in
run "changed second input" "second third"

run "changed setting" "third on" THIRD_OPTION=on

test $failed -eq 0
