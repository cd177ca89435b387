#!/bin/sh
set -u

# Arguments: BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]. EXPECT is "pass" or the text of the
# error that the run must find.
build=$1 name=$2 model=$3 expect=$4
shift 4
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_SECONDS:-300}

mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: [^;]*;" "$source" || { echo "$name: FAIL (no constant $constant)"; exit 1; }
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
done

# BUILD
if ! rumur --threads "$threads" --pack-state off "$source" -o "$build/$name.c" > "$build/$name.rumur.log" 2>&1 \
   || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL (build, see $build/$name.rumur.log and $build/$name.cc.log)"
    exit 1
fi

# RUN
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '^	[0-9]* states' "$build/$name.log" | tail -1 | tr -dc 0-9)
found=$(sed -n -e '/error trace for the error/{n;n;p;}' -e '/liveness property .* violated/p' "$build/$name.log" \
        | head -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL (time-out after ${limit} s)"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: pass ($states states, $seconds s)"
        exit 0
    fi
    echo "$name: FAIL ($found; $states states, $seconds s; trace in $build/$name.log)"
    exit 1
fi
case "$found" in
    *"$expect"*) echo "$name: pass, found the expected error ($found; $seconds s)"; exit 0 ;;
esac
echo "$name: FAIL (expected '$expect', got '${found:-no error}', status $status)"
exit 1
