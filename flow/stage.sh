#!/bin/sh
set -eu

name=$1
output=$2
hash_dir=$3
shift 3

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ $# -eq 0 ]; then
    echo "usage: flow/stage.sh NAME OUTPUT HASH_DIR INPUT... -- COMMAND..." >&2
    exit 2
fi
shift

for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "stage $name: input $input is missing" >&2
        exit 1
    fi
done

# The key covers file contents, the command and the flow variables, never dates,
# because the checkout is laid anew while build/ survives.
key=$( {
    for input in $inputs; do
        printf '%s ' "$input"
        sha256sum < "$input"
    done
    printf 'command %s\n' "$*"
    for variable in THREADS ASAP7_VT REPAIR_VT; do
        printf '%s=%s\n' "$variable" "$(printenv $variable || true)"
    done
} | sha256sum | cut -d' ' -f1 )

mkdir -p "$hash_dir"
stamp="$hash_dir/$name.sha256"
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "stage $name: up to date"
    exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
    echo "stage $name: $output was not written" >&2
    exit 1
fi
echo "$key" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
