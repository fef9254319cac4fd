# Dalhousie-BFM sign-off configuration
include = "signoff/bfm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Store and report buffer macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The SRAM clock gate checker is bound into the store and the report buffer. The design's
# own bench may not bind into the design, so the checker runs with a second build of the
# same bench and its twelve runs, with the slot reuse bench and with the late invalidation
# bench.
[[extra_bench]]
top = "bfm_tb"
files = ["tb/bfm_tb.sv", "tb/bfm_gate_check.sv"]
plusargs = ["+test=workload", "+test=mixed", "+test=same_station", "+test=fill_truncate", "+test=malformed", "+test=precoder", "+test=sequencer", "+test=registers", "+test=reset_core", "+test=reset_reg", "+test=lifetime", "+test=random"]

[[extra_bench]]
top = "bfm_reuse_tb"
files = ["tb/bfm_reuse_tb.sv", "tb/bfm_gate_check.sv"]
plusargs = ["+case=slot_reuse"]

[[extra_bench]]
top = "bfm_invalidate_tb"
files = ["tb/bfm_invalidate_tb.sv", "tb/bfm_gate_check.sv"]
plusargs = ["+case=wait_start", "+case=header_pause", "+case=round_start"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drivers and loads of the SoC around the block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports in functional mode, timed like the precoder port since scan_en holds them off
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Scan shift: the tester drives and samples every pin on its own clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Reset pins enter through their two-flop synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domain"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Register handshake levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["cross_req_reg", "cross_ack_reg"]
reason = "four-phase handshake levels between clk_reg and clk_core"

# Access fields held around the request, read data sampled after the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["cross_write_reg", "cross_addr[*]_reg", "cross_wdata[*]_reg", "cross_rdata[*]_reg"]
reason = "access fields held a full cycle before the request level rises and until it falls; read data loaded with the acknowledge and sampled only after the synchronized acknowledge, at least a register clock cycle later"

# Reserved descriptor fields are zero in every header and station word
[[allow]]
what = "constant_output"
names = ["mac_desc_data[22]", "mac_desc_data[23]", "mac_desc_data[35]", "mac_desc_data[36]", "mac_desc_data[37]", "mac_desc_data[38]", "mac_desc_data[39]", "mac_desc_data[40]", "mac_desc_data[41]", "mac_desc_data[42]", "mac_desc_data[43]", "mac_desc_data[44]", "mac_desc_data[45]", "mac_desc_data[46]", "mac_desc_data[47]", "mac_desc_data[48]", "mac_desc_data[49]", "mac_desc_data[50]", "mac_desc_data[51]", "mac_desc_data[52]", "mac_desc_data[53]", "mac_desc_data[54]", "mac_desc_data[55]", "mac_desc_data[56]", "mac_desc_data[57]", "mac_desc_data[58]", "mac_desc_data[59]", "mac_desc_data[60]", "mac_desc_data[61]", "mac_desc_data[62]", "mac_desc_data[63]"]
reason = "bits 23:22 and 63:35 are reserved and zero in both descriptor word formats of the Interface, section Descriptors"

# The four-state reset check must fail on a register that keeps no reset
[[fault]]
patch = "tests/faults/xcheck_lost_reset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"

# The outline held from RTL freeze: the die that 53% starting utilization gives at 3:2 for the
# frozen RTL's measured cell and macro area (runs/rtl-freeze.rst)
[[goal]]
figure = "die_area_um2"
max = 29810.1
