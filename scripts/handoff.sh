#!/bin/bash
# Collects one level's hand-off views into a folder and writes its manifest
# usage: scripts/handoff.sh LEVEL OUT GDS LEF NETLIST SPEF_DIR SOURCE_DB SDC_DIR LIB...
# SPEF_DIR holds the sign-off's extraction of the level at each corner (SS.spef, TT.spef, FF.spef),
# SDC_DIR the constraints of each mode that scripts/handoff_sdc.tcl wrote.
set -euo pipefail
level=$1 out=$2 gds=$3 lef=$4 netlist=$5 spef_dir=$6 source_db=$7 sdc_dir=$8
shift 8
libs=("$@")
corners=(SS TT FF)

spefs=()
for corner in "${corners[@]}"; do spefs+=("$spef_dir/$corner.spef"); done
for file in "$gds" "$lef" "$netlist" "${spefs[@]}" "${libs[@]}"; do
    if [ ! -s "$file" ]; then
        echo "FAIL handoff $level: $file is missing or empty"
        exit 1
    fi
done
sdcs=("$sdc_dir/$level".*.sdc)
if [ ! -s "${sdcs[0]}" ]; then
    echo "FAIL handoff $level: no constraints for $level in $sdc_dir"
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"
declare -A source
copy() {
    cp "$1" "$out/$2"
    source[$2]=$1
}
copy "$gds" "$level.gds"
copy "$lef" "$level.lef"
copy "$netlist" "$level.v"
for corner in "${corners[@]}"; do copy "$spef_dir/$corner.spef" "${level}_$corner.spef"; done
for lib in "${libs[@]}"; do copy "$lib" "$(basename "$lib")"; done
for sdc in "${sdcs[@]}"; do copy "$sdc" "$(basename "$sdc")"; done

commit=$(git -C "$(dirname "$0")" rev-parse --short HEAD 2>/dev/null || echo unknown)
if ! git -C "$(dirname "$0")" diff --quiet HEAD 2>/dev/null; then
    commit="$commit with uncommitted changes"
fi

# manifest: each file, its checksum and where it was made
{
    echo "$level hand-off views, collected by scripts/handoff.sh at commit $commit"
    echo "layout database: $source_db"
    echo "The SPEF files are the sign-off's extraction of the final layout at each corner; the kit has one"
    echo "set of extraction rules, so they hold the same wires."
    echo "The constraints of each mode stand alone. The clocks are propagated, and the port budgets count from"
    echo "the clock pin of the register nearest the mean clock arrival at every corner, named in the file."
    echo
    for name in $(ls "$out" | sort); do
        [ "$name" = MANIFEST ] && continue
        printf '%s  %s  from %s\n' "$(sha256sum "$out/$name" | cut -d' ' -f1)" "$name" "${source[$name]}"
    done
} > "$out/MANIFEST"
echo "PASS handoff $level: $(ls "$out" | wc -l) files in $out"
