#!/bin/bash
# Fails at once, naming every tool or database file the flow needs and cannot find.
missing=0
# A release also runs the Murphi models.
tools="yosys nextpnr-ecp5 ecppack verilator iverilog vvp python3 make g++"
[ "${1:-}" = release ] && tools="$tools rumur cc"
for tool in $tools; do
    if ! command -v $tool > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
database=${TRELLIS_DB:-/usr/local/share/trellis/database}/ECP5/LFE5U-85F/iodb.json
if [ ! -f $database ]; then
    echo "missing Trellis database file: $database"
    missing=1
fi
if [ $missing -eq 0 ]; then
    yosys -V
    nextpnr-ecp5 --version 2>&1 | head -1
    verilator --version
    iverilog -V 2>&1 | head -1
fi
exit $missing
