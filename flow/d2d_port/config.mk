# ===========================================================================
# config.mk  d2d_port synthesis settings
# ===========================================================================

export DESIGN_NAME   = d2d_port
export PLATFORM      = asap7
export PROJECT_DIR  ?= $(CURDIR)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
export VERILOG_FILES      ?= $(PROJECT_DIR)/rtl/port/d2d_pkg.sv \
                             $(filter-out %/d2d_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/port/*.sv)) \
                             $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/flow/d2d_port/flow.sdc

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Flops and clock buffers take the first Vt named.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_SCRIPT            = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS              = -noabc
