#!/bin/bash
# Each hand-off constraint file, read alone with the hand-off netlist and SPEF, against the sign-off's
# reading of the project's constraints on the final database
# env: LEVEL, HANDOFF (the level's hand-off folder), DEF and LEFS (final layout), SDC_DIR (the project's constraints), LIBS_SS,
# LIBS_FF, STA, OPENROAD, INPUTS (port patterns of the keys), FUNC_OUTPUTS and SHIFT_OUTPUTS (of the
# results and the chains' ends, since results are not timed in shift)
set -uo pipefail
tolerance=3.0
work=$HANDOFF/../checks/$LEVEL
rm -rf "$work"
mkdir -p "$work"

for name in LEVEL HANDOFF DEF LEFS SDC_DIR LIBS_SS LIBS_FF STA OPENROAD INPUTS FUNC_OUTPUTS SHIFT_OUTPUTS; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL handoff_sdc_check $LEVEL: $name is not set"
        exit 1
    fi
done

script=$(dirname "$0")/handoff_sdc_check.tcl
pids=()
for mode in func shift; do
    outputs=${mode^^}_OUTPUTS
    for corner in SS FF; do
        libs=LIBS_$corner
        common=(LEVEL="$LEVEL" CORNER=$corner LIBS="${!libs}" INPUTS="$INPUTS" OUTPUTS="${!outputs}")
        env -i PATH="$PATH" HOME="$work" "${common[@]}" SESSION=handoff NETLIST="$HANDOFF/$LEVEL.v" \
            SPEF="$HANDOFF/${LEVEL}_$corner.spef" SDC="$HANDOFF/$LEVEL.$mode.sdc" \
            "$STA" -no_init -no_splash -exit "$script" > "$work/handoff_${mode}_$corner.log" 2>&1 &
        pids+=($!)
        env -i PATH="$PATH" HOME="$work" "${common[@]}" SESSION=signoff DEF="$DEF" LEFS="$LEFS" \
            SPEF="$HANDOFF/${LEVEL}_$corner.spef" SDC="$SDC_DIR/$LEVEL.$mode.sdc" \
            "$OPENROAD" -no_init -exit "$script" > "$work/signoff_${mode}_$corner.log" 2>&1 &
        pids+=($!)
    done
done
for pid in "${pids[@]}"; do wait "$pid"; done

failures=0
for mode in func shift; do
    for corner in SS FF; do
        for key in input output; do
            read -r handoff handoff_pin < <(awk -v key=$key '$1 == "MEASURE" && $2 == key { print $3, $4 }' "$work/handoff_${mode}_$corner.log")
            read -r signoff signoff_pin < <(awk -v key=$key '$1 == "MEASURE" && $2 == key { print $3, $4 }' "$work/signoff_${mode}_$corner.log")
            if [ -z "${handoff:-}" ] || [ -z "${signoff:-}" ]; then
                echo "FAIL handoff_sdc_check $LEVEL $mode $corner $key: no slack (see $work)"
                grep -h -m2 -E '^(FAIL|Error)' "$work/handoff_${mode}_$corner.log" "$work/signoff_${mode}_$corner.log"
                failures=$((failures + 1))
                continue
            fi
            verdict=$(awk -v a="$handoff" -v b="$signoff" -v t=$tolerance 'BEGIN { d = a - b; if (d < 0) d = -d; print (d <= t) ? "agree" : "differ" }')
            echo "handoff_sdc_check $LEVEL $mode $corner $key: hand-off $handoff ps at $handoff_pin, sign-off $signoff ps at $signoff_pin, $verdict"
            [ "$verdict" = agree ] || failures=$((failures + 1))
            unset handoff signoff
        done
    done
done
if [ $failures -gt 0 ]; then
    echo "FAIL handoff_sdc_check $LEVEL: $failures of 8 slacks differ by more than $tolerance ps or are missing"
    exit 1
fi
echo "PASS handoff_sdc_check $LEVEL: 8 slacks within $tolerance ps of the sign-off's"
