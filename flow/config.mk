# Synthesis settings

export DESIGN_NAME = ife_top
export DESIGN_NICKNAME = ife
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
export SDC_FILE = $(FLOW_PROJECT)/constraints/ife_func.sdc
export VERILOG_TOP_PARAMS = LEVELS $(FLOW_LEVELS)
export SYNTH_HDL_FRONTEND = slang

# SRAM views
# The SRAM Liberty is read from the kit itself. The platform's copy gives the outputs' max_capacitance as a
# string in farads, which the resizer reads as zero.
export SRAM_NAME = RM_IHPSG13_1P_2048x64_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CELL_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export SLOW_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export TYP_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export FAST_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export CORNERS = slow fast

# Map for the slow corner, where setup binds
export LIB_FILES = $(SLOW_LIB_FILES)

# Flat netlist, mapped for delay
# The area script of ABC maps for delay (map -B, upsizing) and met timing here where the speed script did not.
# Yosys's own early ABC pass is skipped, so the cells are mapped once, against the slow Liberty.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11764

# Pack registers that sit at each macro's pins are kept apart
export SYNTH_CANONICALIZE_TCL = $(FLOW_PROJECT)/flow/synth_keep.tcl
