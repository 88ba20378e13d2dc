# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks are routed, instead of the platform's
# average clock layer.
export CTS_WIRE_LAYER   := M5
export CTS_BUFFERS      ?= BUFx4 BUFx8 BUFx12
export CTS_ROOT_BUFFER  ?= BUFx12
export CTS_LEAF_BUFFER  ?= BUFx8
export CTS_PAD_BUFFER   := BUFx4
export CTS_MACRO_BUFFER := BUFx16f
export CTS_CLUSTER_SIZE     ?=
export CTS_CLUSTER_DIAMETER ?=
export CTS_BALANCE_LEVELS   ?= 0
# Clock gates are clustered as macro sinks, by default over up to 168 um, which leaves long slow
# wires under their leaf buffers.
export CTS_GATE_DIAMETER := 50
# Every functional tree is brought to one insertion delay, so that scan_clk, which drives all four
# in shift, keeps the skew of a single tree.
export CTS_TARGET_PS    := 300
export CTS_TOLERANCE_PS := 10
export CTS_BRANCH_STEP_PS := 30

# TIMING REPAIR
export SETUP_MARGIN_PS  := 0
export HOLD_MARGIN_PS   := 20

# ROUTING

# FINISH
