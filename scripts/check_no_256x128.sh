#!/bin/sh
# Withdrawn macro check
set -u

name=fakeram_256x128
status=0

# Take files and folders, every one of which must exist
if [ $# -eq 0 ]; then
    echo "FAIL: no path given"
    exit 1
fi

for path in "$@"; do
    if [ ! -e "$path" ]; then
        echo "FAIL: $path is missing"
        status=1
        continue
    fi

    # Search file names
    found=$(find "$path" -name "*$name*" | head -5)
    if [ -n "$found" ]; then
        echo "FAIL: $path holds files named after $name:"
        echo "$found"
        status=1
    fi

    # Search plain and binary content
    found=$(grep -r -a -l -e "$name" "$path" | head -5)
    if [ -n "$found" ]; then
        echo "FAIL: $name is named in:"
        echo "$found"
        status=1
    fi

    # Search compressed Liberty
    for packed in $(find "$path" -name '*.gz'); do
        if zcat "$packed" | grep -q -e "$name"; then
            echo "FAIL: $name is named in $packed"
            status=1
        fi
    done

    echo "checked $path"
done

if [ $status -eq 0 ]; then
    echo "PASS: no $name"
fi
exit $status
