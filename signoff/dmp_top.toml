# ============================================================================
# dmp_top.toml  Sign-off configuration of the top level
# ============================================================================

include  = "signoff/dmp_top.limits.toml"
design   = "designs/dmp_top.json"
patience = 4

[files]
synth = "build/dmp_top/results/asap7/dmp_top/base/1_2_yosys.v"
odb   = "build/dmp_top/results/asap7/dmp_top/base/6_final.odb"
gds   = "build/dmp_top/results/asap7/dmp_top/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dmp_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmp_top.sdc"]

# ============================================================================
# Macros and the hardened partition
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "dmp_lane"
lef  = "build/dmp_lane/results/asap7/dmp_lane/base/dmp_lane.lef"
gds  = "build/dmp_lane/results/asap7/dmp_lane/base/6_final.gds"
lib  = { slow = "build/dmp_lane/results/asap7/dmp_lane/base/dmp_lane_slow.lib", typical = "build/dmp_lane/results/asap7/dmp_lane/base/dmp_lane_typical.lib", fast = "build/dmp_lane/results/asap7/dmp_lane/base/dmp_lane_fast.lib" }

# ============================================================================
# Second bench
# ============================================================================

# clock_stop again, with monitors on the partitions' deskew RAM write ports,
# where the words kept after an elastic-buffer overflow are specified. The
# main bench stays at the top's ports.
[[extra_bench]]
top       = "dmp_top_deskew_tb"
files     = ["tb/dmp_top_tb.sv", "tb/dmp_top_deskew_probe.sv", "tb/dmp_top_deskew_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1fs"
plusargs  = ["+test=clock_stop"]

# ============================================================================
# Port drivers, loads and the AHB reset
# ============================================================================

[[timing.port]]
name     = ["hresetn"]
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

# Scan ports: func budgets against the chain's clock, 100 ps for the
# partitions' core chains and 400 ps for the others; shift budgets on
# scan_clk as the specification sets them
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ============================================================================
# Registers that synthesis replaces
# ============================================================================

# The inserted idle is held in a register whose input is the constant idle
# block, so synthesis replaces it and its copies in the write pool with
# constants. Its ones (bits 57 to 60 and 65) have no partner in the netlist.
# The deskew control's stuff lane is recoded from its phase counter.
[[retimed]]
registers = ["u_rate_adapter.u_pool.payload[1179]", "u_rate_adapter.u_pool.payload[1180]", "u_rate_adapter.u_pool.payload[1181]",
             "u_rate_adapter.u_pool.payload[1182]", "u_rate_adapter.u_pool.payload[1187]", "u_rate_adapter.u_pool.payload[1773]",
             "u_rate_adapter.u_pool.payload[1774]", "u_rate_adapter.u_pool.payload[1775]", "u_rate_adapter.u_pool.payload[1776]",
             "u_rate_adapter.u_pool.payload[1781]", "u_rate_adapter.u_pool.payload[2367]", "u_rate_adapter.u_pool.payload[2368]",
             "u_rate_adapter.u_pool.payload[2369]", "u_rate_adapter.u_pool.payload[2370]", "u_rate_adapter.u_pool.payload[2375]",
             "u_rate_adapter.u_pool.payload[2961]", "u_rate_adapter.u_pool.payload[2962]", "u_rate_adapter.u_pool.payload[2963]",
             "u_rate_adapter.u_pool.payload[2964]", "u_rate_adapter.u_pool.payload[2969]",
             "u_rate_adapter.u_pool.payload[3555]", "u_rate_adapter.u_pool.payload[3556]", "u_rate_adapter.u_pool.payload[3557]",
             "u_rate_adapter.u_pool.payload[3558]", "u_rate_adapter.u_pool.payload[3563]"]
reason    = "synthesis turns the stored inserted idle into constants"

# ============================================================================
# Inputs the AHB-Lite slave does not read
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a 32-bit word and only word transfers are accepted, so the byte offset is not decoded, and a sequential transfer is served as a non-sequential one"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.config_req", "u_config_sync.config_ack", "u_config_sync.config_active",
          "u_config_sync.reload_raised", "u_config_sync.snapshot_req", "u_config_sync.snapshot_ack",
          "u_config_sync.loaded_cal_select", "u_config_sync.core_awake"]
modes  = ["func"]
reason = "request and acknowledge levels of the configuration and status handshakes between hclk and core_clk, the loaded calendar select kept through a core reset, and the core's out-of-reset level that withdraws a transfer caught by a core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.lane_enable"]
to     = ["u_config_sync.u_lane_enable_sync.*"]
modes  = ["func"]
reason = "lane enables that mask the lock-loss interrupt, one independent bit per lane"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.*"]
modes  = ["func"]
reason = "asserted asynchronously and released through the top's core reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane_rst_n", "u_registers.lane_enable"]
to     = ["u_lane_*.core_rst_n", "u_lane_*.lane_rst_n", "u_lane_*.cfg_enable"]
modes  = ["func"]
reason = "partition pins whose synchronizers are inside dmp_lane and are checked by the partition's own sign-off"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.applied_*"]
to     = ["u_config_sync.*"]
modes  = ["func"]
reason = "applied configuration, held in hclk while the request is up and loaded in core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.snap_*"]
to     = ["u_registers.*"]
modes  = ["func"]
reason = "status snapshot, held in core_clk until acknowledged and read in hclk only after the synchronized acknowledge"
