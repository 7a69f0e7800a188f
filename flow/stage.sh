#!/bin/sh
# usage: stage.sh STAMP INPUT... -- COMMAND...
set -eu
stamp=$1
shift
inputs=""
while [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift

sum=$(for file in $inputs; do echo "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "$(basename "$stamp" .sum): inputs unchanged, stage kept"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$sum" > "$stamp"
