# taormina_icp sign-off configuration
include = ["signoff/taormina_icp.limits.toml", "signoff/taormina_icp.bumps.toml"]
design = "designs/taormina_icp.json"

# The partition's views: routed by default, placed in CI
[vars]
port_views = "build/icp_port/final_views"

[files]
synth = "build/taormina_icp/synth/taormina_icp.v"
def = "build/taormina_icp/eco/final.def"
gds = "build/taormina_icp/eco/final.gds"

# Port budgets beyond the specification's functional ones
# Shift keeps the functional budgets at its 10 ns period. Scan pins stand over their partitions and take
# 200 ps; clocks and resets have the same driver as the data.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "phy*_rx_data"
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "phy*_tx_data"
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[mode]]
name = "func"
sdc = ["constraints/taormina_icp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/taormina_icp.shift.sdc"]

# The port partition, hardened once and placed eight times
[[macro]]
name = "icp_port"
lef = "$port_views/icp_port.lef"
gds = "build/icp_port/eco/final.gds"
lib = { slow = "$port_views/icp_port_slow.lib", typical = "$port_views/icp_port_typ.lib", fast = "$port_views/icp_port_fast.lib" }

# Kit memories, with models of their own because the kit's are stubs or have other ports
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched by location after global placement"

# Resets
# The partitions synchronize their own resets, which their own sign-off checks, so the top
# sees only their pins.
[[crossing]]
scheme = "other"
from = ["lrst_n", "phy*_rx_rst_n"]
to = ["u_port*.lrst_n", "u_port*.rx_rst_n"]
reason = "each partition releases its resets through two-stage synchronizers of its own"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "frst_n", "u_ahb.u_lclk_reset.rst_n_out", "u_egress.u_write_reset.rst_n_out", "u_ingress.u_write_reset.rst_n_out", "u_egress.u_read_reset.rst_n_out", "u_ingress.u_read_reset.rst_n_out"]
reason = "each reset is asserted at once and released through a two-stage synchronizer in every domain that uses it, and a crossing's reset reaches its other side the same way; a fabric FIFO's write side is also held in reset until its read side's synchronizer releases"

# Fabric FIFOs and AHB-Lite handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray", "u_ingress.read_back", "u_egress.write_gray", "u_egress.read_gray", "u_egress.read_back", "u_ahb.request_toggle", "u_ahb.acknowledge_toggle", "u_regs.irq"]
reason = "cyclic Gray pointers and reset handshakes of the fabric FIFOs, the AHB-Lite request and acknowledge toggles and the interrupt level cross through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain.fabric_stop", "u_fabric_in.halted"]
reason = "the drain's stop request to the fabric input and the fabric input's halted status are levels held until the other side answers, and each crosses through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.tag_store", "u_ahb.request_data", "u_ahb.request_write", "u_ahb.request_address", "u_ahb.response_error", "u_ahb.response_data"]
reason = "FIFO tags are read under the synchronized write pointer, and the AHB-Lite request and response words hold still until their toggle has crossed"

# Coverage exclusions
[[coverage.exclude]]
module = "icp_drain"
text = ["if (!csr_busy) begin"]
reason = "csr_busy is always 0 here: the register bus serves one AHB-Lite transfer at a time, so the COMMAND write that starts GATING completes with no port access outstanding, and the next one is refused"

# AHB-Lite
[[allow]]
what = "unread_input"
names = ["ahb_htrans"]
reason = "a transfer is taken when HTRANS[1] is set (NONSEQ or SEQ); HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and this subordinate answers IDLE and BUSY alike with a zero-wait OKAY"
