# ============================================================================
# config.mk  ORFS synthesis of one core unit alone
# ============================================================================

# The top's configuration is read first, so that every synthesis setting
# (corner, threshold voltages, ABC script, adder map, dont-use list, front
# end) is exactly the top's. Only the design, its sources, constraints and
# libraries are replaced below. UNIT comes from the make command.
include $(abspath $(dir $(DESIGN_CONFIG))/../dmp_top/config.mk)

ifeq ($(strip $(UNIT)),)
$(error UNIT is not set)
endif

export DESIGN_NAME     = $(UNIT)
export DESIGN_NICKNAME = $(UNIT)

# ============================================================================
# Sources and constraints
# ============================================================================

export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/cell_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/common/cell_clock_mux.sv \
                       $(PROJECT_DIR)/rtl/common/cell_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/common/cell_sync2.sv \
                       $(PROJECT_DIR)/rtl/common/ram_64x64.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/core/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/regs/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/core_unit.sdc
export PROJECT_SDC   = $(SDC_FILE)

# The block buffer's banks are the only macros of the core
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_GDS  =

# The corner lists of the top name the partition's views, which a unit does
# not use and which a checkout without a built partition does not have
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The scan swap joins every flop to the top's scan_en port, which no unit
# has. Units are timed before the swap, as the top's synthesis netlist is.
export POST_SYNTH_TCL  =

# Parameters that the unit's parent gives it, as "name value" pairs
export VERILOG_TOP_PARAMS = $(UNIT_PARAMS)
