#!/bin/bash
set -euo pipefail

case_name=$1
makefile=$(realpath "$2")
folder=$3
root=$PWD

# the steps compare the order of the remade targets, so the case runs serially whatever the calling make was given
unset MAKEFLAGS

rm -rf "$folder"
mkdir -p "$folder"
cd "$folder"

failed=0

run() {
    local step=$1 expected=$2
    shift 2
    if ! make --no-print-directory --trace -I "$root" -f "$makefile" "$@" > make.log 2>&1; then
        cat make.log
        echo "stamps_case: $step: make failed"
        exit 1
    fi
    local remade
    remade=$(sed -n "s/.*: update target '\(.*\)' due to: .*/\1/p" make.log | tr '\n' ' ' | sed 's/ *$//')
    if [ "$remade" != "$expected" ]; then
        echo "stamps_case: $step remade '$remade', expected '$expected'"
        failed=$((failed + 1))
    fi
}

# three stages, one input each
chain() {
    for stage in first second third; do
        echo "$stage" > $stage.in
    done

    run build "first.out second.out third.out" third.out

    touch *.in
    run "touched inputs" "" third.out

    echo "second, changed" > second.in
    run "changed second input" "second.out third.out" third.out

    run "changed setting" "third.out" third.out THIRD_OPTION=on
}

# the hand-off's rules on a small layout, with a stand-in tool that runs each script in the shell
handoff() {
    mkdir -p scripts flow constraints handoff results
    printf '#!/bin/bash\nexec bash "${@: -1}"\n' > tool.sh
    chmod +x tool.sh

    # each script writes only the files that its rule expects
    echo 'for view in "$LEF" "$NETLIST" "$PHYSICAL_NETLIST" "$WRAPPER"; do echo physical > "$view"; done' \
        > scripts/handoff_physical.tcl
    echo 'echo parasitics > "$SPEF"' > scripts/extract.tcl
    echo 'echo constraints > "$SDC"; echo constraints > "$MODEL_SDC"' > scripts/handoff_sdc.tcl
    echo 'echo "handoff_sdc_check: reading $SDC"' > scripts/handoff_sdc_check.tcl
    echo 'echo library > "$LIBERTY"' > scripts/handoff_model.tcl
    printf 'import sys\nopen(sys.argv[3], "w").write("pins\\n")\n' > scripts/pin_table.py
    echo 'print("pins as in release 1.2")' > scripts/pin_reference.py
    for input in flow/parasitics.tcl constraints/tunny_aead.{common,func,shift}.sdc handoff/tunny_aead.1.2.pins.toml; do
        echo "$input" > "$input"
    done
    for view in gds odb def; do
        echo layout > results/6_final.$view
    done

    local views="views/tunny_aead.gds views/tunny_aead.lef work/extracted.spef"
    views="$views views/tunny_aead.SS.spef views/tunny_aead.TT.spef views/tunny_aead.FF.spef"
    views="$views views/tunny_aead.func.sdc views/tunny_aead.shift.sdc"
    views="$views views/tunny_aead.func.SS.lib views/tunny_aead.func.TT.lib views/tunny_aead.func.FF.lib"
    views="$views views/tunny_aead.pins.rst work/pins.check"
    run build "$views" handoff

    touch scripts/* flow/* constraints/* handoff/*
    run "touched inputs" "" handoff

    echo "# changed" >> scripts/handoff_model.tcl
    run "changed model script" "views/tunny_aead.func.SS.lib views/tunny_aead.func.TT.lib views/tunny_aead.func.FF.lib" handoff

    # another layout whose files are older than the views
    cp -r results older
    touch -d 2000-01-01 older/*
    run "older layout" "$views" handoff HANDOFF_RESULTS=older
}

case $case_name in
    chain) chain ;;
    handoff) handoff ;;
    *) echo "stamps_case: no case $case_name"; exit 1 ;;
esac

test $failed -eq 0
