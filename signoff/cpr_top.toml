# cpr_top: sign-off configuration of the top level, as implemented.
# The specification's limits come from the locked file below.

include = "signoff/cpr_top.limits.toml"
design = "design.json"

# axi_clk and core_clk come from one source, edges aligned, 1:2: their
# crossings are single-cycle timed paths.
related_clocks = [["axi_clk", "core_clk"]]

[vars]
# The partition's placed views; the flow's stand-in (build/top/standin) may
# be named by -D while the partition's flow has written none.
subc_views = "build/subc/views"

# The routed database and its GDS: the flow stops at placement so far, so a
# whole run finds neither yet.
[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.sdc"]

# Ports beyond the specification's functional budgets: the project's own.
# In scan shift the functional ports keep their functional budgets; the
# lanes', which the tester drives, count from the mean clock arrival there.
[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["shift"]
input_ns = [0.08, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["out0_*", "out1_*", "out2_*", "out3_*"]
modes = ["shift"]
output_ns = [0.0, 0.4]
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports: 40% of the chain clock's period outside, each way, in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, reset and the static test controls: the drivers of the other inputs
[[timing.port]]
name = ["core_clk", "axi_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "rst_n", "scan_en", "test_mode"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# The delay lines' SRAM: the kit's LEF, the project's model, and a run-time
# copy of the kit's typical Liberty without power groups, which the flow
# writes (flow/scripts/top/0_sram_lib.tcl), so that each instance counts at
# the specification's 1.5 mW alone.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/top/views/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The hardened partition, four copies; its GDS joins once the partition is routed.
[[macro]]
name = "cpr_subc"
lef = "$subc_views/cpr_subc.lef"
lib = { slow = "$subc_views/cpr_subc_SS.lib", typical = "$subc_views/cpr_subc_TT.lib", fast = "$subc_views/cpr_subc_FF.lib" }

# Reset: asserted asynchronously, released through the two-flop synchronizer
# of each top domain (u_core_reset_sync, u_axi_reset_sync); the partitions
# synchronize their own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through a two-flop synchronizer in each domain"

# In scan shift test_mode routes rst_n straight to the flops' resets, held
# static by the tester.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift: test_mode bypasses the reset synchronizers; rst_n is held static"

# Scan: the flow swaps the top's flops for scan twins and stitches chains 20
# to 22; the partitions' chains 0 to 19 come stitched inside them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan inserted by the flow: top chains 20 and 21 on core_clk, 22 on axi_clk"
