#!/bin/sh
set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUT_DIR [TREE]" >&2
  exit 2
fi

# The tree gives the RTL, the bench and the model, by default the checkout that holds this script
here=$(cd "$(dirname "$0")" && pwd)
tree=$(cd "${2:-$here/../../..}" && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)

exec make --no-print-directory -C "$tree" -f Makefile -f "$here/hold8.mk" hold8 HOLD8_OUT="$out" SIM_THREADS=4
