#!/bin/sh
set -u

database=$1
folder=$2
threads=${CHECK_THREADS:-4}

fail() {
    echo "FAIL $1"
    echo "SCAN CHECK FAIL"
    exit 1
}

rm -rf "$folder/netlist.v" "$folder/chains.txt" "$folder/shift.log"
mkdir -p "$folder"

# NETLIST AND CHAINS
SCAN_DIR=$folder CHECK_DB=$database timeout 3600 openroad -no_init -no_splash -exit -threads "$threads" \
    scripts/scan_netlist.tcl > "$folder/netlist.log" 2>&1
netlist_status=$?
grep -E '^(FAIL|chain |scan flops)' "$folder/netlist.log"
[ -f "$folder/netlist.v" ] && [ -f "$folder/chains.txt" ] || fail "no netlist or chain table, see $folder/netlist.log"

# CELL MODELS
SCAN_DIR=$folder yosys -q -l "$folder/cells.log" -c scripts/scan_cells.tcl > /dev/null 2>&1 \
    || fail "cell models, see $folder/cells.log"

# SIMULATION
timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD --build-jobs "$threads" -CFLAGS -O1 \
    --top-module scan_shift_tb -o scan_shift_tb --Mdir "$folder/obj" \
    "$folder/cells.v" tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v "$folder/netlist.v" \
    scripts/scan_shift_tb.sv > "$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; fail "Verilator build, see $folder/build.log"; }

timeout 600 "$folder/obj/scan_shift_tb" +chains="$folder/chains.txt" > "$folder/shift.log" 2>&1
shift_status=$?
grep -E '^ *[0-9]|^chain|cycles shifted|^SCAN SHIFT|^FAIL' "$folder/shift.log"

if [ "$netlist_status" -eq 0 ] && [ "$shift_status" -eq 0 ] && grep -qx 'SCAN SHIFT PASS' "$folder/shift.log"; then
    echo "SCAN CHECK PASS"
    exit 0
fi
echo "SCAN CHECK FAIL"
exit 1
