#!/usr/bin/env bash
# West port line reset race on a netlist

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
export RTL_DIR=${RTL_DIR:-$root/rtl}
export BUILD_DIR=${BUILD_DIR:-$root/build/unit_race}
export SEEDS=${SEEDS:-"1 2 3"}

exec "$root/tools/race_sim.sh"
