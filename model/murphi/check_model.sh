#!/bin/sh
# ====================================================================
#  check_model.sh      Build and run one Murphi model check
# ====================================================================

set -u

model=$1
switch=${2:-}
expect=${3:-}

: "${MODEL_DIR:=model/murphi}"
: "${MODEL_BUILD:=build/model}"
: "${RUMUR:=rumur}"
: "${MODEL_CC:=cc}"
: "${MODEL_CFLAGS:=-std=gnu11 -O2 -mcx16}"
: "${MODEL_THREADS:=2}"
: "${MODEL_LIMIT:=300}"

name=$model${switch:+.$switch}
work=$MODEL_BUILD/$name

fail() {
    echo "FAIL  $name: $*"
    exit 1
}

# ====================================================================
#  Model source
# ====================================================================

command -v "$RUMUR" > /dev/null 2>&1 || fail "$RUMUR not found (Debian package rumur)"
command -v "$MODEL_CC" > /dev/null 2>&1 || fail "$MODEL_CC not found"
[ -f "$MODEL_DIR/$model.m" ] || fail "no $MODEL_DIR/$model.m"
mkdir -p "$MODEL_BUILD" || fail "cannot make $MODEL_BUILD"

if [ -n "$switch" ]; then
    [ -n "$expect" ] || fail "no expected property for $switch"
    sed "s/^\(  $switch *\): false;/\1: true;/" "$MODEL_DIR/$model.m" > "$work.m"
    [ "$(grep -c "^  $switch *: true;" "$work.m")" -eq 1 ] ||
        fail "switch $switch not found in $model.m"
    threads=1
else
    cp "$MODEL_DIR/$model.m" "$work.m" || fail "cannot copy $model.m"
    threads=$MODEL_THREADS
fi

# ====================================================================
#  Verifier
# ====================================================================

"$RUMUR" --quiet --threads "$threads" --output "$work.c" "$work.m" ||
    fail "rumur rejected the model"
$MODEL_CC $MODEL_CFLAGS -o "$work" "$work.c" -lpthread ||
    fail "verifier did not compile"

start=$(date +%s)
timeout "$MODEL_LIMIT" "$work" > "$work.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ "$status" -ne 124 ] || fail "still running after $MODEL_LIMIT s, cut the model down"
grep -q '^Status:' "$work.log" || fail "no status in $work.log (exit $status)"
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work.log" | tail -1 |
           sed 's/^[[:space:]]*//')
[ -n "$explored" ] || fail "no state count in $work.log"

# ====================================================================
#  Verdict
# ====================================================================

# The status line is the first line after "Status:" that is not blank.
verdict=$(sed -n '/^Status:/,$p' "$work.log" | sed '1d' | grep -v '^[[:space:]]*$' | head -1 |
          sed 's/^[[:space:]]*//')

if [ -z "$switch" ]; then
    [ "$status" -eq 0 ] || fail "exit $status, see $work.log"
    [ "$verdict" = "No error found." ] || fail "'$verdict', see $work.log"
    echo "PASS  $name: $explored ($seconds s wall)"
else
    [ "$status" -ne 0 ] || fail "mistake not caught, exit 0"
    [ "$verdict" != "No error found." ] || fail "mistake not caught"
    grep -F -q "$expect" "$work.log" ||
        fail "failed on another property than '$expect', see $work.log"
    echo "PASS  $name: caught by '$expect' after $explored"
fi
