#!/bin/sh
# Empty DEF
# deliberate test bug: the DEF is cut to nothing, as a failed write would
# leave it. The file is changed in place, in the copy that the fault is
# planted in.
set -eu

if [ $# -ne 1 ]; then
    echo "empty_def: usage: empty_def.sh DESIGN.def"
    exit 2
fi

# Refuse a linked build folder
# A copy made for the fault has build files of its own; a link or an
# absolute path could reach the real build.
case $1 in
    /*) echo "empty_def: $1 is absolute, not planting"; exit 2 ;;
esac
if [ "$(realpath "$1")" != "$(realpath -s "$1")" ]; then
    echo "empty_def: $1 is reached through a link, not planting"
    exit 2
fi

: > "$1"
echo "empty_def: $1 emptied"
