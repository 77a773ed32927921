# Hub top synthesis, with the lane partition as a black box

export PLATFORM = asap7
export DESIGN_NAME = roi_hub
export DESIGN_NICKNAME = roi_hub

export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/constraints/roi_hub_func.sdc

# Front end. The partition is hardened on its own and placed as a macro.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = roi_lane

# Slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 998

# The stock adder map and Yosys's own ABC pass give slow logic at this
# clock, so both are left out and the flow's ABC pass maps the whole design.
# State machines keep their RTL encoding. Recoded one-hot, the framer's
# unreset block kind decoded its unused code differently from the RTL, and
# sign-off's rtl check could not prove the 105 registers behind it (R13).
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# SRAM macros, plus the RVT views for the clock gate wrapper's cell and the
# SDC's port driver. The Makefile bars RVT cells.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
