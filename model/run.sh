#!/usr/bin/env bash
# Murphi model runs

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
time_limit=${MODEL_TIME_LIMIT:-300}

# Check the checker
if ! command -v rumur > /dev/null 2>&1; then
    echo "model: rumur not found. Install the Debian package rumur (apt-get install rumur) and run again." >&2
    exit 2
fi
mkdir -p "$build_dir" || exit 2
echo "model: $(rumur --version), verifiers in $build_dir, limit ${time_limit} s each"

failures=0
summary=""

# Run one model. A run with an override must end in the named assertion.
run_model() {
    local name=$1 source=$2 deadlock=$3 override=$4 expect=$5
    local spec=$build_dir/$name.m
    local log=$build_dir/$name.log

    # write the variant
    if [ -n "$override" ]; then
        local constant=${override%%=*} value=${override#*=}
        sed "s/^  $constant: [a-z]*;/  $constant: $value;/" "$model_dir/$source" > "$spec"
        if ! grep -q "^  $constant: $value;" "$spec"; then
            echo "model: $name: constant $constant not found in $source" >&2
            failures=$((failures + 1))
            summary+=$(printf '%-34s %-22s %12s %8s' "$name" "SETUP ERROR" "-" "-")$'\n'
            return
        fi
    else
        cp "$model_dir/$source" "$spec"
    fi

    # generate and compile the verifier
    echo "model: $name: generating and compiling"
    if ! rumur --quiet --deadlock-detection "$deadlock" --output "$build_dir/$name.c" "$spec" > "$log" 2>&1 \
        || ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1; then
        echo "model: $name: build failed, see $log" >&2
        failures=$((failures + 1))
        summary+=$(printf '%-34s %-22s %12s %8s' "$name" "BUILD ERROR" "-" "-")$'\n'
        return
    fi

    # check
    echo "model: $name: checking"
    local start=$SECONDS
    timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$log" | tail -1)
    local result
    if [ "$status" -eq 124 ]; then
        result="TIME-OUT"
    elif [ -z "$expect" ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            result="PASS"
        else
            result="FAIL"
        fi
    elif [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
        result="PASS (counterexample)"
    else
        result="FAIL"
    fi
    case $result in
        PASS*) ;;
        *) failures=$((failures + 1)); echo "model: $name: $result, see $log" >&2 ;;
    esac
    echo "model: $name: $result, ${states:-?} states, ${seconds} s"
    summary+=$(printf '%-34s %-22s %12s %8s' "$name" "$result" "${states:--}" "${seconds} s")$'\n'
}

# Check the protocol, then show that each guard is needed
run_model lease_messages lease_messages.m stuck "" ""
run_model lease_messages_no_bank_hold lease_messages.m stuck BANK_HOLDS_ACK=false \
    "read served after its revoke was acknowledged"
run_model lease_messages_no_top_hold lease_messages.m stuck TOP_HOLDS_ACK=false \
    "read served after its revoke was acknowledged"

# Check the pipeline, then the sweep overlap and each missing hold
run_model bank_pipeline bank_pipeline.m off "" ""
run_model bank_pipeline_no_bank_hold bank_pipeline.m off BANK_HOLDS_ACK=false \
    "read that saw the lease left after the revoke was acknowledged"
run_model bank_pipeline_sweep_overlap bank_pipeline.m off SWEEP_MAY_OVERLAP=true \
    "read that saw the lease left after the revoke was acknowledged"
run_model bank_pipeline_no_top_hold bank_pipeline.m off TOP_HOLDS_ACK=false \
    "read that saw the lease left after the revoke was acknowledged"

# Report
echo
printf '%-34s %-22s %12s %8s\n' "run" "result" "states" "time"
printf '%s' "$summary"
if [ "$failures" -ne 0 ]; then
    echo "model: $failures run(s) failed"
    exit 1
fi
echo "model: all runs passed"
