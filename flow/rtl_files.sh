#!/bin/bash
# List the synthesizable sources, package first
set -euo pipefail
cd "$(dirname "$0")/.."
echo rtl/common/olt_pkg.sv
find rtl -name '*.sv' ! -name olt_pkg.sv | LC_ALL=C sort
