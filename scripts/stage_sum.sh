#!/bin/sh
# usage as flow/stage.sh: writes the stamp with the sum of its inputs and prints it, and runs nothing, so that make
# STAGE=scripts/stage_sum.sh in a scratch clone gives every stage's sum without building
set -eu
stamp=$1
shift
inputs=""
while [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
sum=$(for file in $inputs; do echo "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "STAMP $(basename $(dirname $(dirname $stamp)))/$(basename $(dirname $stamp))/$(basename $stamp) $sum"
