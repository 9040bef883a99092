export DESIGN_NAME = mahseer_are
export DESIGN_NICKNAME = mahseer_are
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/tech/asap7

# SOURCES
export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(PROJECT_ROOT)/$(FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# SYNTHESIS
# The slow corner sets the mapping, and LVT comes first so that it gives
# the flops, ties and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
