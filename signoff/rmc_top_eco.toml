# rmc_top_eco sign-off: the output-bus revision on the base's routed top
include = ["signoff/rmc_top.limits.toml", "signoff/rmc_top.bumps.toml"]
design = "design.json"

[vars]
bank_views = "build/rmc_bank/views"
bank_layout = "build/rmc_bank/results/asap7/rmc_bank/base"
base_layout = "build/rmc_top/results/asap7/rmc_top/base"
eco_layout = "build/rmc_top_eco/results/asap7/rmc_top/base"

[files]
synth = "$base_layout/1_2_yosys.v"
odb = "$eco_layout/6_final.odb"
gds = "$eco_layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmc_top_eco.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rmc_top_eco.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the revision starts from the base's routed top: same netlist function,
# ports, outline and clock tree
[frozen]
start = "$base_layout/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the output bus moves to the north edge by pin moves, driver sizing and rerouting only"

# the downstream block takes 550 ps of the cycle on the north edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

# cells added or moved, against the base's routed cells
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0

# hardened partition
[[macro]]
name = "rmc_bank"
lef = "$bank_views/rmc_bank.lef"
gds = "$bank_layout/6_final.gds"
lib = { slow = "$bank_views/rmc_bank_slow.lib", typical = "$bank_views/rmc_bank_typical.lib", fast = "$bank_views/rmc_bank_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement"

# scan ports outside shift: only scan_en reaches logic, held at 0
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# clock-domain crossings of the register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ctrl.ack", "u_cfg_ctrl.busy", "u_ring_node.request"]
reason = "the four-phase request and acknowledge and the busy level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_sync_ring_reset.stage"]
reason = "ring_rst_n enters the ring_clk domain through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_ctrl.u_sync_reset.stage", "u_ring_node.u_sync_clk_reset.stage"]
reason = "rst_n enters the clk domain through its synchronizer on the ungated clock, and the ring side sees it through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.held_addr", "u_ring_node.request_data"]
to = ["u_cfg_ctrl.cfg_write", "u_cfg_ctrl.cfg_addr", "u_cfg_ctrl.cfg_bank", "u_cfg_ctrl.cfg_bcast",
      "u_cfg_ctrl.cfg_valid", "u_cfg_ctrl.state", "u_cfg_ctrl.cfg_wdata"]
reason = "the held access is steady while the request is high, and the clk side takes it only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ctrl.result_rdata", "u_cfg_ctrl.result_error"]
to = ["u_ring_node.request_data", "u_ring_node.held_error"]
reason = "the result is steady while the acknowledge is high, and the ring side takes it only once the synchronized acknowledge has risen"

[[crossing]]
scheme = "static"
from = ["u_bank_*.cfg_out_rdata"]
to = ["u_cfg_ctrl.result_rdata"]
reason = "bits 24 to 31 of a partition's reply are constant 0, because no partition register is wider than 24 bits, so the partition's timing view has no arc for them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "in func a scan input reaches only the SI pin of its chain's first flip-flop, which scan_en = 0 deselects, so its setup is not timed there; its hold is"
