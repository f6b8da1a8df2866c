# pbm_port synthesis
export DESIGN_NAME = pbm_port
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Map for the mclk period
# The constraints spread over several files, so the stock period parser finds none.
export ABC_CLOCK_PERIOD_IN_PS = 1000
