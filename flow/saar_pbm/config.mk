# saar_pbm synthesis
export DESIGN_NAME = saar_pbm
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = pbm_port

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Map for the mclk period
# The constraints spread over several files, so the stock period parser finds none.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAM views
export SRAM_NAMES = fakeram_256x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
