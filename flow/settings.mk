# DESIGN
export DESIGN        ?= quartz_vsb
export DESIGN_JSON   ?= design.json
export FLOW_SDC      ?= constraints/quartz_vsb_flow.sdc
export RESULTS       ?= build/$(DESIGN)
# The routed layout after the ECO, which every view and the sign-off read
export FINAL         := 7_final
export THREADS       ?= 8
export CHECK_THREADS ?= 4

# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR      := $(PLATFORM_DIR)/lef
export TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
export MACROS       := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

# The first flavour gives the flops, ties and taps. SLVT is left out of every stage, which keeps
# its share at zero against the 25% allowed.
export VT_LIST      ?= LVT RVT
export SETUP_CORNER := SS
export HOLD_CORNER  := FF
export CORNERS      := $(SETUP_CORNER) $(HOLD_CORNER)

# SYNTHESIS
# ABC sees neither wires nor flops, so its target is the 1000 ps core period less clock to output
# (65), setup (30), uncertainty (30), the 5% derate (45) and about 130 ps of placed wire.
export SYNTH_DELAY_TARGET_PS := 700
export ABC_DRIVER      := BUFx2
export ABC_LOAD_FF     := 3.9
export SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DHL* DLL*

# FLOORPLAN
# The core of 252.72 x 168.48 um (4,680 sites by 624 rows) was sized at RTL freeze for 52% starting
# utilization at an aspect ratio of 1.5, and is now fixed.
export CORE_UTILIZATION := 52
export CORE_WIDTH       := 252.72
export CORE_HEIGHT      := 168.48
# The margin is a whole number of rows and M4 tracks, so that macros on the core's edge keep
# their pins on track.
export CORE_MARGIN      := 2.16
export BANK_CHANNEL     := 8.0
export FIFO_CHANNEL     := 8.0
export WEST_STRIP       := 16.0
export EAST_STRIP       := 15.0
export MACRO_HALO_X     := 1.0
export MACRO_HALO_Y     := 1.08
export MOUTH_DEPTH      := 4.0
export TAP_DISTANCE     := 25
export PIN_LAYER_HOR    := M4
export PIN_LAYER_VER    := M5

# POWER GRID
export M5_STRAP_PITCH   := 5.4
export M6_STRAP_PITCH   := 5.4
# The M7 supply pins repeat every 168 M7 tracks, a multiple of six, so that VDD and VSS half a
# pitch apart both fall between reserved tracks.
export M7_PIN_PITCH     := 10.752

# ROUTING LAYERS
export MIN_ROUTING_LAYER     := M2
export MIN_CLK_ROUTING_LAYER := M4
# Clock wires stay below M7, where every free track lies beside one of the fabric bus's reserved
# tracks, whose switching the block's own timing never sees. Placement has ideal clocks and keeps
# the signal range for them.
export MAX_CLK_ROUTING_LAYER := M6
export MAX_ROUTING_LAYER     := M7

# SCAN
export SCAN_FLOP      := DFFHQNx1
export SCAN_TWIN      := SDFHx1
export SCAN_ENABLE    := scan_en
export SCAN_CLOCK     := scan_clk
export SCAN_IN_PORT   := scan_in
export SCAN_OUT_PORT  := scan_out
export SCAN_CHAINS    := 16
export SCAN_COLUMN_MACRO := fakeram_256x128
export SCAN_BALANCE_PCT  := 10
# The restitch after the tree walks leaves by distance, and a step to a leaf of another tap or
# clock gate counts this much more, so that a tap's leaves follow each other.
export SCAN_PARENT_PENALTY_UM := 20
export SCAN_TWO_OPT_PASSES    := 20

# SPARE CELLS
# Region name, clock of its spare flops, register name patterns and number of groups. About 1% of
# the standard-cell area in all.
export SPARE_REGIONS := north fab_clk u_axi_mgr.* 4 south core_clk u_cfg_sync.*,u_frame_mgr.*,u_rate_tracker.* 4 east emu_clk u_pixel_out.*,u_cmd.* 3 west vid_clk u_ingest.* 3 banks core_clk u_xbar.* 5

# PLACEMENT
# The SDC carries the 5% derates and the 10% on the macros.
export PLACE_DENSITY       := 0.62
export PLACE_SETUP_MARGIN_PS := 10
# Slew and capacitance are repaired 20% inside the Liberty limits at placement, after the tree and
# on global-route parasitics. Nets that met the limits on estimates left 12 pins up to 342 ps
# against 320 at SS once extracted (signoff-3).
export REPAIR_SLEW_MARGIN_PCT := 20
export REPAIR_CAP_MARGIN_PCT  := 20
export PLACE_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*
