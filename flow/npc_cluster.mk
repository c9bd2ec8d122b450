# SOURCES
# The engine is not synthesized here. Its instances resolve to the hardened
# block's Liberty view, so the top sees it as a macro.
VERILOG_FILES := rtl/common/npc_clock_gate.v rtl/common/npc_sync.v rtl/common/npc_reset_sync.v \
    $(sort $(wildcard rtl/top/*.v))
MACROS :=
SDC_FUNC := constraints/npc_cluster_func.sdc
SDC_SHIFT := constraints/npc_cluster_shift.sdc

# ENGINE VIEWS
ENGINE_VIEWS := $(BUILD)/npc_engine
EXTRA_LEFS := $(ENGINE_VIEWS)/npc_engine.lef
EXTRA_LIBS_SS := $(ENGINE_VIEWS)/npc_engine_ss.lib
EXTRA_LIBS_FF := $(ENGINE_VIEWS)/npc_engine_ff.lib
EXTRA_LIBS_TT := $(ENGINE_VIEWS)/npc_engine_tt.lib
EXTRA_GDS := $(ENGINE_VIEWS)/11_final.gds
SYNTH_INPUTS += $(EXTRA_LIBS_SS)

synth: | $(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_GDS)

$(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_GDS):
	$(MAKE) --no-print-directory DESIGN=npc_engine abstract

# SYNTHESIS
SYNTH_PARAMETERS :=
RESET_INPUTS := rst_n presetn
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
# Flops are LVT DFFHQN, as in the engine.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
    DFF*_R DFF*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL ICG*_R ICG*_SL

# FLOORPLAN
# The outline follows from the engine's size: end regions, four columns and
# three channels across, margins, two rows and the spine up, grown to 2.5:1.
FLOORPLAN_TCL := flow/floorplan_cluster.tcl
FLOORPLAN_INPUTS := $(EXTRA_LEFS)
CORE_ASPECT_RATIO := 2.5
END_REGION := 24
CHANNEL_WIDTH := 10
CHANNEL_LIMIT := 12
EDGE_MARGIN := 8
# Below the 49.68 um that the 2.5:1 ratio leaves, so the width sets the die.
SPINE_HEIGHT := 49.68
MACRO_HALO := 1.0
# Outline of release 1.1, exactly 2.5:1. The end regions, four engines and
# three channels ask for 593.16 um, which rounds up to the ratio's next step.
# The script still derives one from the engine's size and stops if the two
# differ by more than a row.
DIE_WIDTH := 594.00
DIE_HEIGHT := 237.60
CORE_WIDTH := 593.136
CORE_HEIGHT := 236.52
SOUTH_ENGINES := 0 1 2 3
NORTH_ENGINES := 4 5 6 7
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
TAPCELL_DISTANCE := 25
# Rows in the north and south margins reach this far either side of the middle.
MARGIN_ROW_REACH := 70

# POWER GRID
# M7 straps at the engine's own M6 pitch, M8 and M9 at an eighth of the bump
# pitch.
PDN_TCL := flow/pdn_cluster.tcl
PDN_M7_PITCH := 5.4
PDN_M7_WIDTH := 0.544
PDN_MESH_WIDTH := 1.6
BUMP_PITCH := 50
BUMP_PAD := 16

# PLACEMENT
# Before the clock tree every register of the top takes the engines' mean
# register arrival. The engine views carry their own tree's delay, so their
# clock pins come out earlier by that much.
PLACE_DENSITY := 0.45
CLOCK_LATENCY_PS := 500
# Each port's buffer is held from detailed placement on: the clock tree
# step's setup repair took out those of refill_rsp_valid and rst_n once
# the engine views of 1.2 came in (run M3).
HOLD_PORT_BUFFERS := 1
SPARE_FRACTION := 0.005
PORT_BUFFER_CELL := BUFx3_ASAP7_75t_L

# SCAN
# Chains 0 to 6 take the core flops by place and chain 7 the APB flops.
SCAN_CHAINS := 8
SCAN_CLOCK_CHAINS := pclk:7
SCAN_EXCLUDE_MODULES := npc_sync npc_reset_sync
# The enable tree spans the whole die, so its nets are kept to 16 loads
# each, which holds the slew at the buffer inputs under the library's limit.
SCAN_ENABLE_BUFFER := BUFx6f_ASAP7_75t_L
SCAN_ENABLE_FANOUT := 16
# Design repair sees the tree's slew, which case analysis hides.
REPAIR_SCAN_ENABLE := 1
# Leaves of the tree in a chain from the latest clock arrival to the earliest.
SCAN_LEAF_ORDER := arrival

# CLOCK TREE
# clk runs as a trunk from its pin to a root buffer at the middle of the
# engines' clock pins, in the middle of the spine, and the tree is built
# from there. The builder takes each engine's own tree delay from its view,
# so the engine pins are clocked earlier than the top's registers by about
# that much. LVT buffers from x4 up.
CLOCK_TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW_PS := 25
CTS_MAX_SLEW_PS := 45
CLOCK_WIRE_LAYER := M5
CLOCK_HUNG_MACROS :=

# TIMING REPAIR
# Slew and capacitance are repaired with 12% in hand, which the kit update's
# capacitance takes. The router's edge buffering against crosstalk stays on
# only for the lookup and refill return broadcasts and the unload buses,
# whose repeaters the update's ECO swaps for setup.
REPAIR_LIMIT_MARGIN_PCT := 12
EDGE_BUFFERING := 0
EDGE_BUFFERED_PINS := lookup_rsp_* refill_rsp_* unload_*
# Setup is repaired with 30 ps in hand. At 45 ps the margin trial at global
# routing read -9.6 ps with the update's capacitance and swaps (U3), and at
# 30 ps -5.4 ps (run P7): the ECO recovers either, so the 15 ps more bought
# nothing for the update, and 30 ps cost 353 fewer setup cells.
SETUP_MARGIN_PS := 30
HOLD_MARGIN_PS := 5
# Hold repair takes the kit's delay cells, which the xp pattern above bars,
# in place of strings of plain buffers. HB1xp67 stays barred, since the kit
# update bans it.
HOLD_CELLS := HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The flat check read the inputs' hold 13.3 ps short of the top's own
# timing at FF (run C8), so their hold is repaired against a budget 15 ps
# earlier.
INPUT_HOLD_SHIFT_PS := 15
INPUT_HOLD_PORTS := header_in_valid header_in_data* header_in_desc* header_in_last header_out_ready \
    lookup_req_ready lookup_rsp_* refill_req_ready refill_rsp_*

# KIT-UPDATE ECO
# The ECO repairs hold on its own timing, which read the shift hop from
# u_lookup.g_context[6].stored[152] to response_data[76] at +4.5 ps where
# sign-off read +0.7 ps (run L4): 3.8 ps of offset. The top's ECO hold margin
# is the ECO's own 3 ps plus that offset, rounded up.
ECO_HOLD_MARGIN_PS := 7

# ROUTING AND FILL
ROUTING_ADJUSTMENT :=
FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
    $(cell)_ASAP7_75t_$(vt)))

FLOW_SETTINGS := VERILOG_FILES MACROS EXTRA_LEFS EXTRA_LIBS_SS SYNTH_PARAMETERS RESET_INPUTS CLOCK_GATE_CELL DONT_USE_CELLS \
    CORE_ASPECT_RATIO DIE_WIDTH DIE_HEIGHT CORE_WIDTH CORE_HEIGHT END_REGION CHANNEL_WIDTH CHANNEL_LIMIT EDGE_MARGIN SPINE_HEIGHT MACRO_HALO \
    SOUTH_ENGINES NORTH_ENGINES PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    TAPCELL_DISTANCE MARGIN_ROW_REACH PDN_M7_PITCH PDN_M7_WIDTH PDN_MESH_WIDTH BUMP_PITCH BUMP_PAD \
    PLACE_DENSITY CLOCK_LATENCY_PS HOLD_PORT_BUFFERS SPARE_FRACTION PORT_BUFFER_CELL SCAN_CHAINS SCAN_CLOCK_CHAINS \
    SCAN_EXCLUDE_MODULES SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT REPAIR_SCAN_ENABLE CLOCK_TRUNK_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW_PS CTS_MAX_SLEW_PS \
    CLOCK_WIRE_LAYER CLOCK_HUNG_MACROS SCAN_LEAF_ORDER REPAIR_LIMIT_MARGIN_PCT EDGE_BUFFERING EDGE_BUFFERED_PINS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS INPUT_HOLD_SHIFT_PS INPUT_HOLD_PORTS ROUTING_ADJUSTMENT FILL_CELLS EXTRA_GDS
export $(FLOW_SETTINGS)

# REPORTS
LAYOUT_PICTURE_RESOLUTION := 0.5
.PHONY: report
report: detail-place
	$(PNR_CMD) flow/report_cluster.tcl

# SIGN-OFF FEED POINTS
# Sign-off feeds the grid at the bump feed points that the grid stage
# finds. They are kept beside the configuration, which includes them, and
# this target writes them anew. A sign-off run stops if they differ from
# the grid's.
POWER_SOURCES := signoff/npc_cluster_sources.toml
.PHONY: power-sources check-power-sources
power-sources: pdn
	cp $(RESULTS)/power_sources.toml $(POWER_SOURCES)

check-power-sources: pdn
	@cmp -s $(RESULTS)/power_sources.toml $(POWER_SOURCES) || \
	    { echo "$(POWER_SOURCES) differs from the grid's feed points: run make power-sources-cluster" >&2; exit 1; }

signoff: check-power-sources
