#!/bin/sh
settings=$1
shift
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
    fi
done

# One hash of the settings and of the content of every input
{
    printf '%s\n' "$settings"
    for input in "$@"; do
        printf '%s ' "$input"
        sha256sum < "$input"
    done
} | sha256sum | cut -d ' ' -f 1
