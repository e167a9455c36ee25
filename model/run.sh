#!/bin/sh
# Build and check the protocol models with rumur
set -e
here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
mkdir -p "$build"
cd "$build"
for model in ${*:-message pipeline}; do
  rumur --threads 3 --deadlock-detection off "$here/$model.m" --output "$model.c"
  cc -O2 -mcx16 -o "$model" "$model.c" -lpthread
  ./"$model" | tee "$model.log"
  grep -q 'No error found' "$model.log"
done
