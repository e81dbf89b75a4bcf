# Flow settings of vdb_top, by stage

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

export DESIGN_NAME = vdb_top
export BLOCK = vdb
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The platform's technology LEF, which sign-off reads too
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
export LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
export SDC_FILE = constraints/vdb_func.sdc
export PLACE_SITE = CoreSite
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Floorplan
export MACRO_MASTER = RM_IHPSG13_2P_512x16_c2_bm_bist
# The outline is frozen at the 52% starting utilization of the netlist of
# release 1.1 (die 2,690.40 x 1,357.02 um), so the taps and feed points stay
# put. The core is whole sites wide and whole rows tall, inside a ring margin
# of 42 sites and 6 rows.
export CORE_UTILIZATION = 52
export CORE_WIDTH = 2650.08
export CORE_HEIGHT = 1311.66
export CORE_MARGIN_X = 20.16
export CORE_MARGIN_Y = 22.68
export MACRO_SPACING = 10
export MACRO_PIN_CHANNEL = 100
export MACRO_PIN_HALO = 20
export MACRO_BUS_BLOCKAGE = 30
export MACRO_BUS_DENSITY = 50
# Signal pins at the places of release 1.3, written from its DEF by
# scripts/pin_positions.py
export PIN_POSITIONS = flow/pin_positions.tcl

# Scan
export SCAN_CHAINS_A = 4
export SCAN_CHAINS_B = 3
export SCAN_CHAINS_PIXEL = 1
export SCAN_BALANCE_PCT = 5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# Spare cells for metal-only fixes: a cluster template of 20 cells, with
# tie cells of at most 8 loads (the kit's fanout limit), packed into 4 rows
export SPARE_CLUSTERS = 24
export SPARE_CELLS = sg13g2_inv_1 4 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 2 \
                     sg13g2_o21ai_1 2 sg13g2_a22oi_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 \
                     sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 2
export SPARE_TIE_FANOUT = 8
export SPARE_ROWS = 4

# Power grid
export PDN_RING_WIDTH = 5.0
export PDN_RING_SPACING = 2.0
export PDN_RING_OFFSET = 4.5
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 75.6
export PDN_STRAP_OFFSET = 13.6
export PDN_MACRO_STRAP_WIDTH = 3.0
export PDN_MACRO_STRAP_PITCH = 30.0
export PDN_TAP_WIDTH = 10.0

# Clock tree and later stages: each mode at the slow and fast corners, with
# the SRAM's views at both
export TIMING_CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
export MODES = func mbist shift capture

# Clock tree: IHP's fanout limit of 8 binds the leaves too
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15

# Repair after the tree. Setup is repaired up to 1.5 ns of estimated slack,
# because with no margin the line lock and format detector paths stay as
# placement leaves them, about 0.45 ns short of release 1.1's slack at
# sign-off. Every hold check keeps 80 ps in hand, since with 30 ps the ADC
# input registers read only 88 ps at sign-off, below the 119 ps of release
# 1.3. The SRAM inputs, which need up to 1 ns of hold at the slow corner,
# keep 100 ps.
export SETUP_SLACK_MARGIN = 1.5
export HOLD_SLACK_MARGIN = 0.08
export MACRO_HOLD_MARGIN = 0.1

# Routing. Global route capacity is cut most on Metal2, where the cells'
# pins and the SRAM buses crowd, so detailed routing finds room fast.
export GRT_ADJUSTMENT_METAL2 = 0.65
export GRT_ADJUSTMENT_METAL3 = 0.5
export GRT_ADJUSTMENT_UPPER = 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
