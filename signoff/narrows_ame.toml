# Narrows-AME revision A sign-off

include = "signoff/narrows_ame.limits.toml"
name = "narrows_ame$suffix"
design = "design.json"

# Give each tool three times its usual time, because the block is flat: about 59,000 cells from
# synthesis and about 97,000 instances routed, with taps, trees, repair buffers and fill
patience = 3

# Layout under sign-off: the ECO's database, or the routed one before the ECO (-D layout=route/routed)
[vars]
layout = "eco/eco"
# Name suffix: CI runs the configuration with -D suffix=-ci and without a layout, so that the pending
# row for the die goals, which only a layout can measure, applies to CI's run alone
suffix = ""

# The layout's database and its GDS
[files]
synth = "build/synth/narrows_ame.v"
odb = "build/rev_a/$layout.odb"
gds = "build/rev_a/gds/narrows_ame.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with run-time LEF copies that give every input an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no kit cell meets; they are held to the SDC's max transition"

# Scan ports in functional mode, where scan_en holds the chains off
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the lockup latch are inserted after the floorplan and stitched by placement"

# The lockup latch that the scan stitching adds
[[allow]]
what = "latch"
names = ["scan_lockup_5"]
reason = "lockup latch where scan chain 5 passes from the fabric domain into the core domain"

# An AHB-Lite input that the slave need not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE; the slave answers each pair alike, so it reads htrans[1] alone"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.acknowledge"]
reason = "request and acknowledge of the register bridge's four-phase handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fetch.fetch_rsp_ready"]
reason = "core-ready flag into its two-stage synchronizer in the fabric domain; synthesis merges the flag (u_registers.core_ready) with the equal register u_core.u_fetch.fetch_rsp_ready"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each raw reset asserts asynchronously and is released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.request_address", "u_register_bridge.request_write", "u_register_bridge.request_write_data"]
reason = "request fields, held from before the request rises until the acknowledge returns, and latched by the core when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.response_data", "u_register_bridge.response_error"]
reason = "response, held while the acknowledge is high, and loaded into the AHB slave's registers when the synchronized acknowledge rises"
