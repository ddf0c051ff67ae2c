#!/usr/bin/env bash
# Equivalence of the routed netlist with the RTL
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the check runs in the real folder of WORK with its inputs in
# WORK/in. The scan outputs are taken off the reference and off a copy of
# the netlist, and scan_en and test_mode are held low by the job.

set -euo pipefail

: "${TOP:?}" "${NETLIST:?}" "${STAGES:?}" "${WORK:?}" "${LIB_SLOW:?}" "${SRAM_LIB:?}" "${RTL_FILES:?}"
here=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "$WORK")

echo "eqcheck: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"
cp "$LIB_SLOW" "$work/in/cells.lib"
cp "$SRAM_LIB" "$work/in/sram.lib"
cp -r "$STAGES" "$work/in/stages"
cp "$here/eqcheck.yaml" "$work/job.yaml"

echo "eqcheck: writing the reference from $(echo $RTL_FILES | wc -w) RTL files"
gatesyn ref --top "$TOP" --lib "$LIB_SLOW" --lib "$SRAM_LIB" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

echo "eqcheck: copying $NETLIST without its scan outputs"
python3 - "$NETLIST" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = text[:header_end]
ports = [port.strip() for port in header[header.index("(") + 1:].split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no scan_out port")
ports.remove("scan_out")
header = header[:header.index("(") + 1] + ",\n    ".join(ports)
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no output declaration of scan_out")
open(sys.argv[2], "w").write(header + body)
PY

echo "eqcheck: proving $(basename "$NETLIST") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "eqcheck: PASS, the netlist equals the RTL" ;;
  1) echo "eqcheck: FAIL, the netlist differs from the RTL (see $work/eqcheck.log)" ;;
  *) echo "eqcheck: FAIL, no proof (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
