#!/bin/sh
stamp=$1
shift
hash=$( { printf '%s\n' "$STAMP_VARS"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file" || echo missing; done; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"

# The stamp is rewritten only when the hash changes, so a stage reruns on new content, never on a
# new date alone.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp" .hash) inputs changed"
fi
