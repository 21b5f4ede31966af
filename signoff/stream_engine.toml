# Stream engine sign-off configuration
include = "signoff/stream_engine.limits.toml"
design = "design.json"

# A flat block of about 161,700 cells after routing (143,215 synthesized), with eight macros
patience = 4

# The flow's build folder; -D build=FOLDER judges another one
[vars]
build = "build/stream_engine"

[files]
synth = "$build/orfs/results/asap7/stream_engine/base/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.v"]

[power]
workload = "test=workload"

# Ports that the locked limits leave out
[[timing.port]]
name = "divider_sync"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk_*_phase"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_port_n", "rst_reg_n"]
modes = ["func"]
gated_by = ["clocks.port_reset_request", "clocks.reg_reset_request"]
reason = "each reset pin is sampled as data by a two-flop synchronizer on its own clock; the port and register synchronizers also take the core reset (and the port abort) into their second stage from clk_core flops that change only away from the divided clocks' edges, a timed synchronous path"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_port_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode holds every synchronizer output inactive in shift mode"

# Fixed fields of the AXI requests: 16-byte beats on the 128-bit bus (size 4, address bits 3:0
# zero), incrementing bursts of at most 16 beats (length bits 7:4 zero), IDs 0 to 7, and the
# same cache and protection attributes on every request
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
         "m_axi_arid[3]", "m_axi_awid[3]",
         "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst",
         "m_axi_arcache", "m_axi_awcache", "m_axi_arprot", "m_axi_awprot"]
reason = "fixed AXI request fields: every beat is 16 bytes on the 128-bit bus, every burst is INCR of at most 16 beats from a 16-byte aligned address, the engine uses IDs 0 to 7, and every request has the same cache and protection attributes"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# State registers with unused codes: reset loads a named state and every
# transition names one, so no input reaches the recovery arm of the case
[[coverage.exclude]]
module = "context_resolver"
text = ["default: begin"]
reason = "recovery arm of the fill state case; fill holds only its 14 named codes of 16"

[[coverage.exclude]]
module = "ring_walker"
text = ["default: begin"]
reason = "recovery arm of the walk state case; walk holds only its 12 named codes of 16"

[[coverage.exclude]]
module = "in_transfer"
text = ["default: begin"]
reason = "recovery arm of the main state case; main holds only its 25 named codes of 32"

[[coverage.exclude]]
module = "out_transfer"
text = ["default: begin"]
reason = "recovery arm of the main state case; main holds only its 15 named codes of 16"

[[coverage.exclude]]
module = "register_port"
text = ["default: begin"]
reason = "recovery arm of the access state case; access holds only its 5 named codes of 8"
