# Layout settings and stages

export DESIGN_NAME = mlat_chip
export NUM_CORES ?= 6
export RESULTS_DIR ?= build/layout
export REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOG_DIR ?= $(RESULTS_DIR)/logs

# Kit. The views are the ones that sign-off reads: the platform's technology,
# cell, pad and bond pad LEFs, and the kit's own LEF for the 2P SRAM, which the
# platform lacks.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEFS = $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/sg13g2_io.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef \
  $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Design and constraints, one SDC whose mode MLAT_MODE selects
export NETLIST ?= build/synth/mlat_chip.v
export SDC_FILE ?= constraints/mlat_chip.sdc
TIMING_MODES ?= func bist

# Floorplan
# The core is square and sized for the utilization target: standard cells
# plus macros over the core less the keep-out. CELL_AREA is the standard-cell
# area in mm2 of the routed layout at RTL freeze, without fill or decap. With
# 1.640 and 1.502 mm2 the core is
# sqrt((1.640 + 1.502) / 0.53 + 0.3^2) = 2.454 mm. The die is the core plus
# pad, bond pad, seal offset and ring space on each side, or the 2.80 mm
# that the north pad row needs if that is larger.
export CELL_AREA = 1.640
export MACRO_AREA = 1.502
export UTILIZATION_TARGET = 53
export KEEPOUT_SIZE = 300
export CORE_SIDE ?= $(shell awk 'BEGIN { side = 1000 * sqrt(($(CELL_AREA) + $(MACRO_AREA)) / ($(UTILIZATION_TARGET) / 100.0) + ($(KEEPOUT_SIZE) / 1000.0) ^ 2); print int(side) + 1 }')
export CORE_RING_SPACE = 17
export IO_BONDPAD_NAME = bondpad_70x70
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export CORNER_BAND = 220
export MACRO_PLACE_HALO = 20
export CHANNEL_MAX_WIDTH = 150
export CHANNEL_DENSITY = 40

# Power grid, derived in the specification's power section. The ring takes
# TopMetal1 on the west and east sides and TopMetal2 on the south and north.
# TopMetal2 shapes stay below 5 um, past which the kit asks 5 um of spacing
# along runs over 50 um. Straps are given as width, pitch and offset in um.
export PDN_RING_WIDTH ?= 4.8
export PDN_RING_SPACING ?= 2.0
export PDN_RING_OFFSET ?= 2.0
export PDN_TM1_STRAPS ?= 10.0 75.6 13.6
export PDN_TM2_STRAPS ?= 4.8 37.8 13.6
# Rail-to-TopMetal1 stacks keep the five via columns of a 2.2 um strap, so
# the wider straps block no more Metal2 to Metal5 tracks (0 spans the strap)
export PDN_STACK_COLUMNS ?= 5
# VSS feeds on TopMetal1 or TopMetal2 beside their Metal5 straps
export PDN_VSS_TOP_FEED ?= 1

# Routing
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENTS = Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export CHANNEL_LAYER_ADJUSTMENTS = Metal2 0.8 Metal3 0.7 Metal4 0.4

# Scan
export SCAN_CHAINS = 8
export SCAN_BAND_HEIGHT = 100
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_TIE_HIGH_CELL = sg13g2_tiehi

# Placement
export PLACE_DENSITY ?= 0.7
export SETUP_MARGIN = 0.05
export OCV_DERATE = 0.05

# Spare cells, a group within reach of every flop
export SPARE_REACH = 200
# Legalization spread a group's cells up to 14 um from its centre, so groups are
# laid out for the reach less this allowance, and every cell of the group
# stays in reach
export SPARE_SPREAD = 25
export SPARE_PITCH = 250
export SPARE_CELLS = sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_mux2_2 sg13g2_dfrbpq_1
export SPARE_TIE_CELL = sg13g2_tielo
# Modules that the queue-overflow change touches. Each gets a group of its
# own at its flops, and the check takes the group nearest each first.
export SPARE_RESERVE = u_core.u_reg_file u_core.u_record_queue

# Clock tree. The kit's fanout limit of 8 binds the clock cells too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
# A skew limit above 0 lets the tree and the later repairs spend skew on
# purpose up to it. At 0.35 ns the flops ended 0.52 ns apart at the slow
# corner, so the tree is kept balanced instead.
export CTS_MAX_SKEW = 0
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export HOLD_MARGIN = 0.1

# Modes timed and repaired from the clock tree on, the main one first
export REPAIR_MODES = func bist shift capture

# SRAM clock advance over the flops that drive the SRAM inputs, in ns at the
# slow and fast corners, and the buffer that drives each SRAM's clock pins
export SRAM_CLOCK_ADVANCE = 0.8 0.4
export SRAM_CLOCK_BUFFER = sg13g2_buf_8

# Forwarded record port. The data must lag rec_clk at the pads by the hold
# uncertainty and a reserve for routing, at each corner.
export REC_CLOCK_BUFFER = sg13g2_buf_8
export REC_DELAY_CELL = sg13g2_dlygate4sd3_1
export REC_LAG_MARGIN = 0.15

# Routing repairs, decap before detailed routing and fill after it
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 20
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES = $(PLATFORM)/rcx_patterns.rules

# Stages
include tools/layout.mk

# Final GDS: the kit's cell layouts over the routed DEF, the kit's seal ring
# at the die edge, and metal fill in rows of the kit's fill shapes. The GDS
# script draws the fill itself, because the kit's fill script had not ended
# its Metal1 step after 12 minutes on this die. Activ and GatPoly get no fill.
KLAYOUT_KIT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT)
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
export GDS_TECH = $(PLATFORM)/sg13g2.lyt
export GDS_MAP = $(PLATFORM)/sg13g2.map
export GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds \
  $(PLATFORM)/gds/bondpad_70x70.gds $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
# Fill starts 45 um in from the die edge, past the seal ring's metal, which
# ends 36.4 um in. Metal2 reached only 34.5% of the die, against the 35% that
# the density rules ask, with fill kept 80 um in.
export GDS_FILL_INSET = 45

.PHONY: gds
gds: $(RESULTS_DIR)/6_final.gds
final: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.png
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/gds.py flow/flow.mk
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(RESULTS_DIR)/6_final.def); \
	$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$die -rd height=$$die -rd output=$(RESULTS_DIR)/6_seal.gds
	GDS_DEF=$(RESULTS_DIR)/6_final.def GDS_SEAL=$(RESULTS_DIR)/6_seal.gds GDS_FILE=$@ klayout -zz -r flow/gds.py

# Picture of a stage, drawn from its DEF
IMAGE_STAGE ?= 3_place
.PRECIOUS: $(foreach stage,3_place 4_cts 5_route 6_final,$(RESULTS_DIR)/$(stage).def)
export IMAGE_RESOLUTION ?= 4
.PHONY: layout-image layout-check layout-check-routed
layout-image: $(RESULTS_DIR)/$(IMAGE_STAGE).png
$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ openroad -threads $(NUM_CORES) -no_splash -exit flow/image.tcl

# Placed design against the floorplan and scan targets
layout-check: $(RESULTS_DIR)/3_place.def
	python3 flow/check_layout.py --def $< --config flow/flow.mk --lef $(TECH_LEF) $(CELL_LEFS)

# Routed layout against the same targets, with spare reach and decap coverage
layout-check-routed: $(RESULTS_DIR)/6_final.def
	python3 flow/check_layout.py --routed --spare-reserve $(SPARE_RESERVE) --def $< --config flow/flow.mk --lef $(TECH_LEF) $(CELL_LEFS) \
	  | tee $(REPORTS_DIR)/6_final_layout_check.txt
