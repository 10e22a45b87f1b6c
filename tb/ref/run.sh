#!/bin/bash
# Build and run the reference model unit tests
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/tb/ref
mkdir -p "$out"

echo "ref: compiling unit tests"
g++ -std=c++17 -O2 -Wall -Wextra -Werror -o "$out/test_ref" \
  tb/ref/test_ref.cpp tb/ref/ref_model.cpp tb/ref/ref_dpi.cpp

echo "ref: running unit tests"
"$out/test_ref"
