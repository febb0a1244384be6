# ---------------------------------------------------------------------------
# render_engine_1100.toml  Sign-off configuration of the 1.1 GHz grade
# ---------------------------------------------------------------------------

include = "signoff/render_engine_1100.limits.toml"
design  = "design_1100.json"

[files]
synth = "build/1100/flow/1_synth.v"
odb   = "build/1100/flow/6_final.odb"
gds   = "build/1100/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ---------------------------------------------------------------------------
# Scan ports keep half a period of their chain's clock in both modes.
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "shift"]
output_pct = [0, 50]

# The stream and register ports keep their functional budgets in shift.
[[timing.port]]
name      = "voxel_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "acc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's own fakeregfile model has the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# In shift, test_mode bypasses the reset synchronizers, so the tester drives
# both resets straight into the synchronous reset logic.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds the resets steady while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-stage reset synchronizers in each domain, each followed by two retiming flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_port/request_level$*"]
reason = "four-phase request level from reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_reg_n$*"]
reason = "the front end's core reset level from reg_clk to clk, which holds off accesses after a core reset until the front end has been through it"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_config_port/acknowledge_level$*"]
gated_by = ["reg_reset_n$*", "core_reset_reg_n$*"]
reason   = "acknowledge level from clk to reg_clk, cleared by either domain's reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file/irq$*"]
reason = "registered interrupt level from clk to reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_config_port/held_*"]
reason = "write flag, address and data are held by the handshake and captured on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file/read_data*"]
reason = "read data is held, through a core reset too, and captured on reg_clk after the synchronized acknowledge of a read"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["voxel_tdata[15]", "voxel_tdata[14]", "voxel_tdata[13]", "voxel_tdata[12]",
          "voxel_tdata[31]", "voxel_tdata[30]", "voxel_tdata[29]", "voxel_tdata[28]",
          "voxel_tdata[47]", "voxel_tdata[46]", "voxel_tdata[45]", "voxel_tdata[44]",
          "voxel_tdata[63]", "voxel_tdata[62]", "voxel_tdata[61]", "voxel_tdata[60]"]
reason = "voxels are 12 bits in 16-bit containers, and bits 15 to 12 of each container are ignored"

[[allow]]
what   = "unread_input"
names  = ["acc_in_tdata[63]", "acc_in_tdata[62]", "acc_in_tdata[61]", "acc_in_tdata[60]", "acc_in_tdata[59]",
          "acc_in_tdata[58]", "acc_in_tdata[57]", "acc_in_tdata[56]", "acc_in_tdata[55]", "acc_in_tdata[54]",
          "acc_in_tdata[53]", "acc_in_tdata[52]", "acc_in_tdata[51]", "acc_in_tdata[50]", "acc_in_tdata[49]",
          "acc_in_tdata[127]", "acc_in_tdata[126]", "acc_in_tdata[125]", "acc_in_tdata[124]", "acc_in_tdata[123]",
          "acc_in_tdata[122]", "acc_in_tdata[121]", "acc_in_tdata[120]", "acc_in_tdata[119]", "acc_in_tdata[118]",
          "acc_in_tdata[117]", "acc_in_tdata[116]", "acc_in_tdata[115]", "acc_in_tdata[114]", "acc_in_tdata[113]"]
reason = "bits 63 to 49 of each ray word are ignored on input"

[[allow]]
what   = "constant_output"
names  = ["acc_out_tdata[63]", "acc_out_tdata[62]", "acc_out_tdata[61]", "acc_out_tdata[60]", "acc_out_tdata[59]",
          "acc_out_tdata[58]", "acc_out_tdata[57]", "acc_out_tdata[56]", "acc_out_tdata[55]", "acc_out_tdata[54]",
          "acc_out_tdata[53]", "acc_out_tdata[52]", "acc_out_tdata[51]", "acc_out_tdata[50]", "acc_out_tdata[49]",
          "acc_out_tdata[127]", "acc_out_tdata[126]", "acc_out_tdata[125]", "acc_out_tdata[124]", "acc_out_tdata[123]",
          "acc_out_tdata[122]", "acc_out_tdata[121]", "acc_out_tdata[120]", "acc_out_tdata[119]", "acc_out_tdata[118]",
          "acc_out_tdata[117]", "acc_out_tdata[116]", "acc_out_tdata[115]", "acc_out_tdata[114]", "acc_out_tdata[113]"]
reason = "bits 63 to 49 of each ray word are zero on output"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# A chip that times the block flat reads its inner hold up to 6 ps worse than
# the block alone, so the block keeps 6 ps in every mode at every corner.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# Each gates one port by the first retiming flop, so that it falls one edge
# early, after edge 1 of the reset.
[[fault]]
patch = "tests/cases/faults/early_gate_voxel_tready.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/early_gate_acc_in_tready.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/early_gate_acc_out_tvalid.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/early_gate_cfg_ack.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The GDS, netlist and SPEF are committed as checksums only, and the GDS and
# SPEF carry the time they were written, so their checksums are not compared.
[[rebuilt]]
committed = "handoff/1100/render_engine.lef"
built     = "build/1100/flow/views/render_engine.lef"

[[rebuilt]]
committed = "handoff/1100/render_engine_*.lib"
built     = "build/1100/flow/views/render_engine_*.lib"

[[rebuilt]]
committed = "handoff/1100/render_engine_*.sdc"
built     = "build/1100/flow/views/render_engine_*.sdc"

[[rebuilt]]
committed = "handoff/1100/render_engine_clones.tsv"
built     = "build/1100/flow/views/render_engine_clones.tsv"

[[rebuilt]]
committed = "handoff/1100/render_engine.chains"
built     = "build/1100/flow/views/render_engine.chains"
