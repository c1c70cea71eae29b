#!/bin/sh
# Usage: STAMP_VARS='...' stamp.sh STAMP FILE...
# Rewrites STAMP only when the hash of the files' contents and of STAMP_VARS changes, so a stage
# reruns on a change of content, never of date alone.
stamp=$1
shift
hash=$( { printf '%s\n' "$STAMP_VARS"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file" || echo missing; done; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp" .hash) inputs changed"
fi
