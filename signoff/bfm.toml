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

# In test mode the tester drives the synchronized reset directly
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so the tester controls reset"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Register handshake levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regs.acknowledge"]
reason = "four-phase handshake levels between clk_reg and clk_core"

# Access fields and read data, held stable while the handshake level is high
[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata", "u_regs.read_hold"]
reason = "held a full cycle before the request level rises and until it falls, and read data held from before the acknowledge until the next access"

# The four-state reset check must fail on a register that keeps no reset
[[fault]]
patch = "tests/faults/xcheck_lost_reset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"
