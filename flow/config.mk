export PLATFORM = sky130hd
export DESIGN_NAME = rich_pid
export DESIGN_NICKNAME = rich_pid

# sources and constraints
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = DENSE_COLUMNS $(DENSE_COLUMNS)

# run-time copies of the SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_COPY)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(PLATFORM_COPY)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# arithmetic for the slow corner
# The area script maps for delay, and without the stock adder map the
# multipliers come out as faster trees, at the cost of about 10% area.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# hierarchy
# Every module is kept, so that cells carry their unit's name into the
# placement guides and the scan domain trace.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# enable flops
# Their scan twins put two muxes ahead of the latch, which costs about twice
# the setup of a plain scan flop behind a mux2 at the slow corner.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
