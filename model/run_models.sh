#!/bin/sh
# Murphi model checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
limit=300
threads=4
failed=0

# Install rumur
if ! command -v rumur >/dev/null 2>&1; then
    echo "model: installing rumur"
    apt-get update -q || exit 1
    apt-get install -y -q rumur || exit 1
fi
mkdir -p "$build" || exit 1

# Generate, compile and run one model. Prints the verifier's status line and
# returns 0 on a clean pass, 1 on a reported error, 2 on anything else.
check() {
    name=$1
    source=$2
    echo "model: $name: generating verifier"
    if ! rumur --threads $threads --deadlock-detection stuck --pack-state off \
            --colour off --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1; then
        cat "$build/$name.rumur.log"
        return 2
    fi

    echo "model: $name: compiling"
    if ! cc -O2 -mcx16 -std=c11 -o "$build/$name" "$build/$name.c" -lpthread \
            >"$build/$name.cc.log" 2>&1; then
        cat "$build/$name.cc.log"
        return 2
    fi

    echo "model: $name: checking (limit $limit s)"
    timeout $limit "$build/$name" >"$build/$name.log" 2>&1
    status=$?
    grep -E 'states, .* rules fired' "$build/$name.log" | sed "s/^[[:space:]]*/model: $name: /"
    if [ $status -eq 124 ]; then
        echo "model: $name: timed out after $limit s"
        return 2
    fi
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        return 0
    fi
    if [ $status -eq 1 ] && grep -q 'error(s) found' "$build/$name.log"; then
        grep -E 'Assertion failed|invariant .* failed|liveness property|^[[:space:]]*deadlock' \
            "$build/$name.log" | head -n 1 | sed "s/^[[:space:]]*/model: $name: /"
        return 1
    fi
    echo "model: $name: verifier ended with status $status"
    return 2
}

# Write a copy of a model with its constants changed
variant() {
    sed "$2" "$root/model/murphi/$1.m" >"$build/$3.m"
}

# Run the models as written
for model in version_commands lane_pipeline; do
    check $model "$root/model/murphi/$model.m"
    status=$?
    if [ $status -eq 0 ]; then
        echo "model: $model: PASS"
    else
        echo "model: $model: FAIL (see $build/$model.log)"
        failed=1
    fi
done

# Run the broken variants on request (--variants), each of which must fail
if [ "${1:-}" = "--variants" ]; then
    for number in 1 2 3 4 5 6; do
        variant version_commands "s/^  BROKEN: 0;/  BROKEN: $number;/" version_commands_broken$number
    done
    for number in 1 2 3 4; do
        variant lane_pipeline "s/^  BROKEN: 0;/  BROKEN: $number;/" lane_pipeline_broken$number
    done
    variant lane_pipeline "s/^  FREE_FREEZE: false;/  FREE_FREEZE: true;/" lane_pipeline_free_freeze

    for source in "$build"/version_commands_broken*.m "$build"/lane_pipeline_broken*.m \
                  "$build"/lane_pipeline_free_freeze.m; do
        name=$(basename "$source" .m)
        check "$name" "$source"
        status=$?
        if [ $status -eq 1 ]; then
            echo "model: $name: fails as expected"
        else
            echo "model: $name: FAIL (variant did not report an error)"
            failed=1
        fi
    done
fi

if [ $failed -ne 0 ]; then
    echo "model: FAIL"
    exit 1
fi
echo "model: PASS"
