# CLOCK TREE
export CLOCKS_SDC       := constraints/quartz_vsb_clocks.sdc
# Clock wires are estimated on M5, where the tree's trunks are routed, instead of the platform's
# average clock layer.
export CTS_WIRE_LAYER   := M5
export CTS_BUFFERS      := BUFx4 BUFx8 BUFx12
export CTS_ROOT_BUFFER  := BUFx12
export CTS_LEAF_BUFFER  := BUFx8
export CTS_MACRO_BUFFER := BUFx16f
# Clock gates are clustered as macro sinks, by default over up to 168 um, which leaves long slow
# wires under their leaf buffers.
export CTS_GATE_DIAMETER := 50
# Branches are balanced and trees padded in steps of one small buffer at the slow corner.
export CTS_PAD_BUFFER     := BUFx4
export CTS_BRANCH_STEP_PS := 30
export CTS_TOLERANCE_PS   := 15

# TIMING REPAIR
export SETUP_MARGIN_PS  := 0
export HOLD_MARGIN_PS   := 10
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export HOLD_MAX_BUFFER_PCT := 20

# ROUTING
export GRT_ADJUSTMENTS   ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export DRT_MIN_SLACK_PS  := -50
export DRT_END_ITERATION := 64

# FINISH
export FILL_CELLS      := FILLER FILLERxp5
# The fakeram and fakeregfile macros ship no layout.
export GDS_ALLOW_EMPTY := fake.*
