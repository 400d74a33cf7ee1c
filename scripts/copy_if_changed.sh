#!/bin/sh
# =============================================================================
# copy_if_changed.sh         Copies a file only when its content differs
# =============================================================================

set -e
mkdir -p "$(dirname "$2")"
if ! cmp -s "$1" "$2"; then
    cp "$1" "$2"
fi
