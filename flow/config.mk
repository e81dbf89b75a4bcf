# Flow settings of vdb_top, by stage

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
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 2
export CORE_MIN_WIDTH = 2600
export CORE_MARGIN = 20
export MACRO_SPACING = 10
export MACRO_PIN_CHANNEL = 100
export MACRO_PIN_HALO = 20
export MACRO_BUS_BLOCKAGE = 30
export MACRO_BUS_DENSITY = 50
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# Scan
export SCAN_CHAINS_A = 4
export SCAN_CHAINS_B = 3
export SCAN_CHAINS_PIXEL = 1
export SCAN_BALANCE_PCT = 5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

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
