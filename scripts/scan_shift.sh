#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# Write the small netlist whose chain 2 is cut after its second flip-flop
write_cut_case() {
    local file=$1 chain position previous clock
    {
        echo "// Six short scan chains, chain 2 cut"
        echo "module narrows_ame (core_clk, fabric_clk, core_rst_n, fabric_rst_n, scan_mode, scan_en, scan_in, scan_out);"
        echo "  input core_clk, fabric_clk, core_rst_n, fabric_rst_n, scan_mode, scan_en;"
        echo "  input [5:0] scan_in;"
        echo "  output [5:0] scan_out;"
        for chain in 0 1 2 3 4 5; do
            previous="scan_in[$chain]"
            for position in 0 1 2 3; do
                clock=core_clk
                if [ "$chain" = 5 ] && [ "$position" -lt 2 ]; then
                    clock=fabric_clk
                fi
                if [ "$chain" = 5 ] && [ "$position" = 2 ]; then
                    echo "  sky130_fd_sc_hd__dlxtn_1 scan_lockup_5 (.D($previous), .GATE_N(fabric_clk), .Q(lockup_5));"
                    previous=lockup_5
                fi
                if [ "$chain" = 2 ] && [ "$position" = 2 ]; then
                    previous=cut_2
                fi
                echo "  sky130_fd_sc_hd__sdfxtp_1 flop_${chain}_$position (.CLK($clock), .D(q_${chain}_$position), .SCD($previous), .SCE(scan_en), .Q(q_${chain}_$position));"
                previous=q_${chain}_$position
            done
            echo "  assign scan_out[$chain] = $previous;"
        done
        echo "endmodule"
    } > "$file"
}

if [ "${1:-}" = "--write-cut-case" ]; then
    write_cut_case tests/cases/scan_cut.v
    echo "Wrote tests/cases/scan_cut.v"
    exit 0
fi

database=${1:-${SCAN_DB:-${BUILD_DIR:-build/rev_a}/route/routed.odb}}
out=${SCAN_OUT:-${BUILD_DIR:-build/rev_a}/scan}
models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS

# Check tools and inputs
for tool in openroad iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$database" "$models/primitives.v" "$models/sky130_fd_sc_hd.v" tb/scan_shift_tb.sv \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/netlist.v" "$out/scan_shift.vvp"

# Write the netlist and trace the chains
echo "Writing the netlist of $database and tracing its chains"
SCAN_DB=$database SCAN_OUT=$out timeout 600 openroad -no_init -no_splash -exit scripts/scan_shift.tcl \
    > "$out/trace.log" 2>&1 || { tail -20 "$out/trace.log"; fail "openroad stopped, see $out/trace.log"; }
grep -E '^(Chain|Net|[0-9]+ scan)' "$out/trace.log" || true
[ -f "$out/chains.txt" ] || fail "no chain list in $out"

# Read the lengths, the chains' faults, nets that shadow a port and the flip-flop count
lengths=()
faults=()
traced=0
while read -r kind first second third fourth fifth; do
    case $kind in
        chain)
            lengths+=("$second")
            traced=$((traced + second))
            [ "$third" = 1 ] || faults+=("chain $first does not reach scan_out[$first] in the database")
            if [ "$first" = 5 ] && [ "$fourth" -lt 0 ]; then
                faults+=("chain 5 has no lockup latch")
            fi
            [ "$fifth" = 0 ] || faults+=("chain $first has $fifth flip-flops in the wrong clock domain")
            ;;
        flops) flops=$first ;;
        shadow) faults+=("net $first is not on port $first but is driven by $second, so the netlist drives the port twice") ;;
    esac
done < "$out/chains.txt"
[ "${#lengths[@]}" = 6 ] || fail "the chain list has ${#lengths[@]} chains, not six"
[ "$traced" = "${flops:-}" ] || faults+=("the chains hold $traced of ${flops:-?} scan flip-flops")

# Compile with the kit's models; the unit delay on flip-flops and latches keeps clock-tree buffers from racing the data
echo "Compiling $out/netlist.v"
timeout 600 iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tb/scan_shift_tb.sv "$out/netlist.v" "$models/primitives.v" "$models/sky130_fd_sc_hd.v" \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    > "$out/compile.log" 2>&1 || { grep -v 'warning' "$out/compile.log" | head -20; fail "iverilog stopped"; }

# Shift through every chain; the random shift data makes the SRAM inputs collide, which their models report,
# so those messages stay in the log only
echo "Simulating"
set +e
timeout 900 vvp -n "$out/scan_shift.vvp" "+lengths=$(IFS=,; echo "${lengths[*]}")" | tee "$out/sim.log" \
    | grep -v -e 'SRAM .* in one cycle' -e '^ *Time: .*u_macro$'
status=${PIPESTATUS[0]}
set -e
[ "$status" = 0 ] || fail "vvp stopped with status $status"
grep -q '^SIMULATION PASS' "$out/sim.log" && ! grep -q 'FAIL' "$out/sim.log" || faults+=("the simulation failed")

elapsed=$((SECONDS - start))
if [ "${#faults[@]}" -gt 0 ]; then
    printf '%s\n' "${faults[@]}"
    fail "${#faults[@]} faults in $database (${elapsed} s)"
fi
echo "SCAN SHIFT PASS: $database, six chains of $(IFS=' '; echo "${lengths[*]}") flip-flops (${elapsed} s)"
