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
