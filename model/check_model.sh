#!/bin/sh
# Check one Murphi model with rumur

set -u
if [ $# -lt 3 ]; then
    echo "usage: $0 MODEL RUN pass|FAILURE [CONSTANT=VALUE ...]"
    exit 2
fi
model=$1
run=$2
expect=$3
shift 3
build=${BUILD:-../build/model}
limit=${TIME_LIMIT:-300}
rumur=${RUMUR:-rumur}
cc=${CC:-cc}

# Find the tools
if ! command -v "$rumur" > /dev/null 2>&1; then
    echo "$run: FAIL, $rumur not found (Debian package rumur)"
    exit 1
fi
if ! command -v timeout > /dev/null 2>&1; then
    echo "$run: FAIL, timeout not found"
    exit 1
fi
mkdir -p "$build" || exit 1

# Set the constants of this run
cp "$model" "$build/$run.m" || exit 1
for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $name: .*;\$/  $name: $value;/" "$build/$run.m"
    if ! grep -q "^  $name: $value;\$" "$build/$run.m"; then
        echo "$run: FAIL, no constant $name in $model"
        exit 1
    fi
done

# Generate and build the verifier
echo "$run: building the verifier${*:+ with $*}"
if ! "$rumur" --pack-state off --set-capacity 1073741824 "$build/$run.m" --output "$build/$run.c" \
        > "$build/$run.gen" 2>&1; then
    cat "$build/$run.gen"
    echo "$run: FAIL, rumur rejected the model"
    exit 1
fi
if ! "$cc" -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread; then
    echo "$run: FAIL, the verifier did not compile"
    exit 1
fi

# Run it against the time limit
echo "$run: checking, at most ${limit} s"
status=0
timeout "$limit" "$build/$run" > "$build/$run.log" 2>&1 || status=$?
summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' "$build/$run.log" | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$//')
if [ "$status" -eq 124 ]; then
    echo "$run: FAIL, undecided after ${limit} s"
    exit 1
fi

# Judge the result
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$run.log"; then
        echo "$run: pass, $summary"
        exit 0
    fi
    grep -A 2 -E 'error trace for|violated' "$build/$run.log" | head -n 4
    echo "$run: FAIL (exit $status), trace in $build/$run.log"
    exit 1
fi
if [ "$status" -eq 1 ] && grep -A 2 'error trace for' "$build/$run.log" | grep -q "$expect"; then
    echo "$run: failed as expected with \"$expect\", $summary, trace in $build/$run.log"
    exit 0
fi
echo "$run: FAIL (exit $status), expected the failure \"$expect\""
exit 1
