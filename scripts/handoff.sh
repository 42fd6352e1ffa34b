#!/bin/bash
# Collects one level's hand-off views into a folder and writes its manifest
# usage: scripts/handoff.sh LEVEL OUT GDS LEF NETLIST SPEF SOURCE_DB SDC_DIR LIB...
set -euo pipefail
level=$1 out=$2 gds=$3 lef=$4 netlist=$5 spef=$6 source_db=$7 sdc_dir=$8
shift 8
libs=("$@")

for file in "$gds" "$lef" "$netlist" "$spef" "${libs[@]}"; do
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
cp "$gds" "$out/$level.gds"
cp "$lef" "$out/$level.lef"
cp "$netlist" "$out/$level.v"
cp "$spef" "$out/$level.spef"
for lib in "${libs[@]}"; do cp "$lib" "$out/"; done
cp "${sdcs[@]}" "$out/"

commit=$(git -C "$(dirname "$0")" rev-parse --short HEAD 2>/dev/null || echo unknown)
if ! git -C "$(dirname "$0")" diff --quiet HEAD 2>/dev/null; then
    commit="$commit with uncommitted changes"
fi

# manifest
{
    echo "$level hand-off views, collected by scripts/handoff.sh at commit $commit"
    echo "layout database: $source_db"
    echo "The kit has one set of extraction rules, so the one SPEF serves every corner."
    echo "The constraints of each mode read the common file beside them and the sign-off command's helper"
    echo "for the mean clock arrival, as they do in the project."
    echo
    (cd "$out" && sha256sum $(ls | grep -v '^MANIFEST$'))
} > "$out/MANIFEST"
echo "PASS handoff $level: $(ls "$out" | wc -l) files in $out"
