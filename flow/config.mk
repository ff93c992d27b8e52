export DESIGN_NAME = laholm_tess
export DESIGN_NICKNAME = laholm_tess
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/laholm_tess_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/fakeregfile_128x64.lib \
                         $(VIEWS_DIR)/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Synthesis maps at the slow corner with LVT only. SLVT is left to timing repair.
export CORNER = WC
export ASAP7_USE_VT = LVT

# The stock full-adder map and the early ABC pass in 'synth' both gave slower
# arithmetic on ASAP7 at this size, so the adders go to ABC's speed script.
# State machines keep the RTL's encoding (-nofsm). Recoded ones, such as the
# AHB slave's notice state, made the netlist's registers differ from the RTL's.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# Register arrays are mapped to flip-flops before 'synth' so that they keep
# their RTL names (see the hook).
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_arrays.tcl
