# Molonglo-FPC in ASAP7, read by OpenROAD-flow-scripts for synthesis and for the kit's file lists
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME = molonglo
export DESIGN_NICKNAME = molonglo
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/molonglo_func.sdc

# Slang reads the RTL's functions and packed arrays that the built-in reader refuses
export SYNTH_HDL_FRONTEND = slang

# Synthesis at the slow corner. LVT comes first, so flops and clock buffers are
# LVT. RVT is left out because ABC takes it for most gates at equal area, and
# those gates are slow at 850 MHz.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# The stock adder map and synth's own ABC pass give slow adders on this kit,
# so adders go to ABC's delay script like the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat synthesis. Register names come from the RTL (Yosys renames -wire), so the
# timing scripts and the scan order can find lane registers by their paths.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = .

# macros of the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The kit ships no layout for either macro, so the GDS merge takes both as empty cells
export GDS_ALLOW_EMPTY = fakeram.* fakeregfile.*

# corners for repair, with the macros' single view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export NUM_CORES = 8
