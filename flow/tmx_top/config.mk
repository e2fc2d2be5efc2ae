TOP_DESIGN = tmx_top
TOP_BUILD = build/tmx_top
TOP_THREADS = 4

# PLATFORM
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR = $(TOP_PLATFORM)/lib/NLDM
TOP_VT = LVT RVT SLVT
TOP_TECH_LEF = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS = $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_SRAM_LEF = $(TOP_PLATFORM)/lef/fakeram_256x128.lef
TOP_SRAM_LIB = $(TOP_LIB_DIR)/fakeram_256x128.lib

# LIBRARIES BY CORNER
top_libs = $(foreach vt,$(TOP_VT),$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))
TOP_SLOW_LIBS = $(filter-out %FAKE.lib,$(call top_libs,SS)) $(TOP_SRAM_LIB)
TOP_FAST_LIBS = $(filter-out %FAKE.lib,$(call top_libs,FF)) $(TOP_SRAM_LIB)

# PARTITION VIEWS
# The partition flow writes these once tmx_port is placed.
PORT_VIEWS ?= build/tmx_port/views
PORT_LEF = $(PORT_VIEWS)/tmx_port.lef
PORT_SLOW_LIB = $(PORT_VIEWS)/tmx_port_slow.lib
PORT_FAST_LIB = $(PORT_VIEWS)/tmx_port_fast.lib

# CONSTRAINTS
TOP_FUNC_SDC = constraints/tmx_top.func.sdc
TOP_SHIFT_SDC = constraints/tmx_top.shift.sdc

# FLOORPLAN
TOP_SITE = asap7sc7p5t
TOP_TAP_CELL = TAPCELL_ASAP7_75t_R
TOP_MIN_LAYER = M2
TOP_MAX_LAYER = M7
TOP_PIN_LAYERS = M5 M7

# PLACEMENT
# The top's own logic covers about 1% of the free area, so the target density
# keeps each group of cells tight beside the pins it serves.
TOP_PLACE_DENSITY = 0.60
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
