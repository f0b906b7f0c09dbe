#!/bin/sh
# Build and check the protocol models
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MURPHI_WORK:-$here/../build/murphi}
mkdir -p "$work"

status=0

check() {
    name=$1
    shift
    rumur "$@" --output "$work/$name.c" "$here/$name.m" || return 1
    cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 1
    start=$(date +%s)
    timeout 300 "$work/$name" > "$work/$name.log" 2>&1
    result=$?
    end=$(date +%s)
    tail -n 3 "$work/$name.log" | sed "s/^/$name: /"
    echo "$name: $((end - start)) s"
    if [ $result -eq 124 ]; then
        echo "$name: over five minutes"
        return 1
    fi
    grep -q "No error found" "$work/$name.log" && [ $result -eq 0 ]
}

# Stuck, not stuttering: the finished state idles on purpose
check krg_protocol --deadlock-detection stuck || status=1
check krg_window || status=1
check krg_dispatch --deadlock-detection stuck || status=1

exit $status
