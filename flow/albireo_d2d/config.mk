# ===========================================================================
# config.mk  albireo_d2d synthesis settings
# ===========================================================================

export DESIGN_NAME   = albireo_d2d
export PLATFORM      = asap7
export PROJECT_DIR  ?= $(CURDIR)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The partitions are hardened apart and stand here as black boxes.
export VERILOG_FILES      ?= $(PROJECT_DIR)/rtl/port/d2d_pkg.sv \
                             $(filter-out %/d2d_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/port/*.sv)) \
                             $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
                             $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_BLACKBOXES    = d2d_port
export SDC_FILE            = $(PROJECT_DIR)/flow/albireo_d2d/flow.sdc

# The partition's memory wrappers are read with its RTL, so the macros'
# views are named here too.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_SCRIPT            = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL      = 0
export SYNTH_ARGS              = -noabc
