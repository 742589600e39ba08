#!/bin/sh
# Run-time copy of the ASAP7 platform
set -eu

source_dir="$1"
target_dir="$2"

# Start from an empty copy so that no stale view survives
echo "platform: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$target_dir"

# Leave out the withdrawn 256x128 macro, every view of it, and resolve links
tar -C "$source_dir" -h --exclude='*fakeram_256x128*' -cf - . | tar -C "$target_dir" -xf -

# Unpack Liberty for yosys and abc
gunzip -f "$target_dir"/lib/NLDM/*.lib.gz

echo "platform: $(find "$target_dir" -type f | wc -l) files"
