# ORFS settings for synthesis, read with DESIGN_CONFIG from the top Makefile

export DESIGN_NAME = fulmar_mudl
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/fulmar_mudl.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Timing-driven mapping at the slow corner
export CORNER = WC

# LVT comes first, so the flops and the clock tree are LVT and keep the
# insertion delay short. SLVT is offered last, for the gates that ABC needs
# on critical paths; its share of cells is checked after synthesis.
export ASAP7_USE_VT = LVT RVT SLVT

# Adders from gates rather than the stock FA/HA map, which is slow at this
# clock, and no ABC pass inside the coarse synthesis.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 16384

# SRAM macros are black boxes with their own views
MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*
