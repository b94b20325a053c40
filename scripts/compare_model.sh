#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# compare_model.sh  The hand-off timing models against flat timing
# ------------------------------------------------------------------------------
# Usage: scripts/compare_model.sh VIEWS RESULTS WORK
#
# For each corner (SS, TT, FF, side by side, four threads each) one OpenROAD
# session times the final database flat and one times the corner's late and
# early models in a wrapper (scripts/compare_model.tcl), both under the
# hand-off func SDC. scripts/compare_model.py then compares the port slacks:
# the verdict is that of the models under the SDC's global derates with the
# models' own cell set to 1.0, as the SoC is told to time them, since they
# carry the SDC's derates already. The models alone, and under the global
# derates without the exemption (derated twice), are printed beside it.
# Fails if any session fails or any corner's model reads a port more than
# MODEL_TOLERANCE_PS (default 5) better than flat timing.
set -uo pipefail
views=${1:?views folder}
results=${2:?results folder}
work=${3:?work folder}
tolerance=${MODEL_TOLERANCE_PS:-5}
python=${PYTHON:-python3}
corners="ss tt ff"
rm -rf "$work" && mkdir -p "$work"

run() {
    local log=$1; shift
    env "$@" openroad -no_init -exit -threads 4 scripts/compare_model.tcl > "$work/$log.log" 2>&1 \
        && ! grep -qE '^\[ERROR|^Error' "$work/$log.log" \
        || { tail -20 "$work/$log.log"; echo "FAIL session $log"; return 1; }
}

status=0
common=(COMPARE_VIEWS="$views" COMPARE_RESULTS="$results")
pids=()
for corner in $corners; do
    mkdir -p "$work/$corner"
    run "$corner/flat" "${common[@]}" COMPARE_WORK="$work/$corner" COMPARE_STEP=flat COMPARE_CORNER=$corner &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
[ $status -eq 0 ] || exit 1

for corner in $corners; do
    for derate in none top exempt; do
        run "$corner/model_$derate" "${common[@]}" COMPARE_WORK="$work/$corner" COMPARE_STEP=model \
            COMPARE_CORNER=$corner COMPARE_DERATE=$derate || exit 1
    done
    for derate in none top; do
        echo "== $corner: models, derates at the top: $derate (reading)"
        $python scripts/compare_model.py "$work/$corner/flat_$corner.tsv" "$work/$corner/model_${corner}_$derate.tsv" \
            --tolerance "$tolerance" --label "$corner, derates at the top: $derate (reading only)"
        [ $? -le 1 ] || exit 1
    done
    echo "== $corner: models under the top's derates, their own cell exempt"
    $python scripts/compare_model.py "$work/$corner/flat_$corner.tsv" "$work/$corner/model_${corner}_exempt.tsv" \
        --tolerance "$tolerance" --label "$corner, models with their cell exempt from the top's derates" || status=1
done
if [ $status -eq 0 ]; then echo "PASS model check"; else echo "FAIL model check"; fi
exit $status
