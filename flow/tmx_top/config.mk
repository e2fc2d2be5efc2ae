TOP_DESIGN = tmx_top
TOP_BUILD = build/tmx_top$(GRADE_SUFFIX)
TOP_THREADS = 6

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
# One file a group: the kit's later copy of the fast SIMPLE library is left out, as in the stock flow.
top_libs = $(filter-out %_250407.lib.gz,$(foreach vt,$(TOP_VT),$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))
TOP_SLOW_LIBS = $(filter-out %FAKE.lib,$(call top_libs,SS)) $(TOP_SRAM_LIB)
TOP_FAST_LIBS = $(filter-out %FAKE.lib,$(call top_libs,FF)) $(TOP_SRAM_LIB)

# PARTITION VIEWS
# The partition flow writes these once tmx_port is placed.
PORT_VIEWS ?= build/tmx_port$(GRADE_SUFFIX)/views
PORT_LEF = $(PORT_VIEWS)/tmx_port.lef
PORT_SLOW_LIB = $(PORT_VIEWS)/tmx_port_slow.lib
PORT_FAST_LIB = $(PORT_VIEWS)/tmx_port_fast.lib
PORT_SHIFT_LATENCY = $(PORT_VIEWS)/tmx_port_shift_slow.latency

# CONSTRAINTS
TOP_FUNC_SDC = constraints/tmx_top$(GRADE_SUFFIX).func.sdc
TOP_SHIFT_SDC = constraints/tmx_top$(GRADE_SUFFIX).shift.sdc
TOP_CONFIG = signoff/tmx_top$(GRADE_SUFFIX).toml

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

# CLOCK TREE
TOP_SRAM_MASTER = fakeram_256x128
TOP_CTS_ROOT = BUFx12f_ASAP7_75t_R
TOP_CTS_BUFFERS = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
TOP_DELAY_CELL = BUFx4f_ASAP7_75t_R
TOP_CORE_INSERTION = 595        # ps to the registers, slow corner
TOP_HCLK_INSERTION = 350
# Scheduled offsets against balanced latency, in ps, each realized by a buffer of its own
TOP_SRAM_OFFSET = -60
TOP_FREEZE_REGISTER = u_freeze.freeze$$_SDFF_PP1_
TOP_FREEZE_OFFSET = 60
TOP_OFFSET_CELL = BUFx4f_ASAP7_75t_R
TOP_CLOCK_TAP_CELL = BUFx6f_ASAP7_75t_R
# Each buffer in three thresholds, for steps of a few ps between them
TOP_OFFSET_CELLS = $(foreach vt,R L SL,BUFx2_ASAP7_75t_$(vt) BUFx3_ASAP7_75t_$(vt) BUFx4f_ASAP7_75t_$(vt) \
    BUFx6f_ASAP7_75t_$(vt)) HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# REPAIR
TOP_SETUP_MARGIN = 10
TOP_HOLD_MARGIN = 5            # in the ECO, on extracted wires
TOP_SHIFT_INPUT_MARGIN = 40    # scan inputs in shift mode, against the hierarchy's reference
TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
TOP_SHIFT_DELAY_CELL = BUFx4_ASAP7_75t_R

# ROUTING
TOP_LAYER_ADJUSTMENT = 0.25
TOP_FILL_CELLS = DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*
# The ECO retunes an offset more than 5 ps off its target, which leaves 10 ps of the
# 15 ps tolerance to the final passes and extraction.
TOP_OFFSET_TOLERANCE = 5

# GDS
TOP_KLAYOUT_TECH = $(TOP_PLATFORM)/KLayout/asap7.lyt
TOP_CELL_GDS = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_GDS = $(PORT_VIEWS)/tmx_port.gds

# SPEED GRADE
# The grade's own settings follow the released ones and override them.
ifneq ($(GRADE),)
include flow/tmx_top/config_$(GRADE).mk
endif
