# ============================================================================
# dmp_lane.toml  Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/dmp_lane.limits.toml"
design  = "designs/dmp_lane.json"
patience = 3

[files]
synth = "build/dmp_lane/results/asap7/dmp_lane/base/1_2_yosys.v"
odb   = "build/dmp_lane/results/asap7/dmp_lane/base/6_final.odb"
gds   = "build/dmp_lane/results/asap7/dmp_lane/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dmp_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmp_lane.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ============================================================================
# Partition port budgets
# ============================================================================

# Derived in the specification (section on partition port budgets) from the
# top's lane budget and the arm-bus timing into the top input register.
[[timing.port]]
name     = ["lane_rxdata*"]
modes    = ["func"]
input_ns = [-0.06, 0.5]
against  = "pin"

[[timing.port]]
name     = ["dsk_rd_en", "dsk_realign"]
modes    = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name      = ["dsk_*", "sts_*"]
modes     = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 3

# Scan ports: func budgets against the chain's clock; shift budgets on
# scan_clk as the specification sets them
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.4]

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
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n", "core_rst_n"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain that uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_enable"]
to     = ["u_enable_sync.stage1"]
reason = "lane enable from the top's register domain, quasi-static"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.read_gray", "u_elastic_buffer.write_gray"]
reason = "Gray pointers of the elastic buffer, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_marker_lock.locked"]
reason = "lock status into core_clk, a level that changes only on lock and loss of lock"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_buffer.g_entry[*].entry_q"]
to     = ["u_elastic_buffer.read_entry"]
reason = "elastic-buffer words, read only once the synchronized write pointer has passed them"

# ============================================================================
# Layout
# ============================================================================

[routing]
top_supply_layer = "M5"
