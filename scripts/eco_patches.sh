#!/bin/sh
# usage: eco_patches.sh EDITED_TREE
# Writes eco/rtl.patch, model.patch, tb.patch and cases.patch as the differences between the release 3.1
# sources and an edited copy of the patched sources (make eco-edit). Run from the project root.
set -eu
edited=$1
test -d "$edited/rtl" || { echo "eco_patches: $edited holds no rtl folder" >&2; exit 1; }

write_patch() {
    output=$1
    shift
    : > "$output.new"
    for pattern in "$@"; do
        (cd "$edited" && ls -d $pattern 2>/dev/null) || true
        ls -d $pattern 2>/dev/null || true
    done | sort -u | while read -r file; do
        base=$file
        test -e "$base" || base=/dev/null
        changed=$edited/$file
        test -e "$changed" || changed=/dev/null
        status=0
        diff -u --label "a/$file" --label "b/$file" "$base" "$changed" >> "$output.new" || status=$?
        test $status -le 1 || { echo "eco_patches: diff failed on $file" >&2; exit 1; }
    done
    if test -s "$output.new"; then
        mv "$output.new" "$output"
    else
        rm -f "$output.new" "$output"
    fi
}

write_patch eco/rtl.patch 'rtl/*.v'
write_patch eco/model.patch model/pim_model.py model/test_model.py
write_patch eco/tb.patch 'tb/*.sv' 'tb/models/*.v'
write_patch eco/cases.patch model/gen_cases.py 'tests/cases/*.case' 'tests/cases/taps*/*.case'
