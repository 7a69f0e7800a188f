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

# STAGE_SUMS=1 in the environment runs no stage and writes and prints its stamp instead, so that make in a scratch
# clone gives the sum of every stage without building
if [ "${STAGE_SUMS:-}" = 1 ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
    echo "STAMP $(echo "$stamp" | sed 's#.*/build/#build/#') $sum"
    exit 0
fi
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "$(basename "$stamp" .sum): inputs unchanged, stage kept"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$sum" > "$stamp"
