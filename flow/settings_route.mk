# CLOCK TREE
export CLOCKS_SDC       := constraints/quartz_vsb_clocks.sdc
# Clock wires are estimated on M5, where the tree's trunks are routed, instead of the platform's
# average clock layer.
export CTS_WIRE_LAYER   := M5
# Clock buffers come from their own flavour, so that the tree can be made faster than the logic.
export CTS_VT           ?= SLVT
export CTS_GATE_SIZE    := x4
export CTS_SCAN_GATE_SIZE := x6
# Every register sits five buffer stages below its clock mux (root, centre, column, tap or clock
# gate, leaf). The trunks follow the channels of the bank row.
export CTS_CHANNEL_MACRO := fakeram_256x128
export CTS_SPINE_OFFSET  := 3.0
export CTS_TRUNK_BUFFER  := BUFx24
export CTS_COLUMN_BUFFER := BUFx16f
export CTS_TAP_BUFFER    := BUFx12f
export CTS_LEAF_BUFFER   := BUFx8
export CTS_MACRO_BUFFER  := BUFx16f
export CTS_LEAF_SINKS    := 24
export CTS_TAP_LEAVES    := 8
export CTS_GATE_LEAVES   := 4
# Branches are balanced and trees padded in steps of one small buffer at the slow corner.
export CTS_PAD_BUFFER    := BUFx4
export CTS_PAD_STEP_PS   := 22
export CTS_TOLERANCE_PS   := 10

# TIMING REPAIR
# Extraction took about 10 ps of setup from the global-route estimate, so the repair after global
# routing keeps 15 ps. The hold margin stays at 10 ps, because the scan shift paths crowd just above
# it. With 15 ps the repair after global routing had added over 1,900 hold buffers to the 6,400 of
# the tree, past the 10% share, where 10 ps added under 200.
export CTS_SETUP_MARGIN_PS := 0
export CTS_HOLD_MARGIN_PS  := 10
export GRT_SETUP_MARGIN_PS := 15
export GRT_HOLD_MARGIN_PS  := 10
# The ECO on the routed layout repairs on extracted parasitics, but the nets that it adds carry no
# extracted wire until the finishing stage, so setup keeps a margin.
export ECO_SETUP_MARGIN_PS := 15
export ECO_HOLD_MARGIN_PS  := 8
# Loads of a long net over the slew limit are regrouped behind buffers, each group at most this
# wide and tall together.
export ECO_GROUP_SPAN_UM   := 40
export ECO_SPLIT_BUFFER    := BUFx4
# A net still over a limit on the routed wire gets this buffer beside its driver, in a few rounds.
export ECO_DRIVE_BUFFER    := BUFx6f
export ECO_EXTRACT_ROUNDS  := 3
# The threshold swaps on the final wire keep this much setup for the finishing extraction.
export ECO_SWAP_MARGIN_PS  := 10
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export HOLD_MAX_BUFFER_PCT := 20

# ROUTING
# Overall demand is near a fifth of capacity and overflow stays in single cells at the bank and
# line FIFO channel mouths, mostly on the horizontal M4 and M6, so those keep back the least. The
# global router counts the reserved M7 tracks' narrow obstructions only in part, so M7 keeps back
# half.
export GRT_ADJUSTMENTS   := M2 0.15 M3 0.15 M4 0.10 M5 0.15 M6 0.10 M7 0.50
export GRT_ITERATIONS    := 50
export DRT_MIN_SLACK_PS  := -50
export DRT_END_ITERATION := 64

# FINISH
export FILL_CELLS      := FILLER FILLERxp5
# The fakeram and fakeregfile macros ship no layout.
export GDS_ALLOW_EMPTY := fake.*
