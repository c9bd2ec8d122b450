# SOURCES
VERILOG_FILES := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/engine/*.v))
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x21
SDC_FUNC := constraints/npc_engine_func.sdc
SDC_SHIFT := constraints/npc_engine_shift.sdc

# SYNTHESIS
# The RTL's default sets the result slots, since sign-off compares the layout
# with the RTL as written. RESULT_SLOTS given to make is for trials only.
RESULT_SLOTS ?=
SYNTH_PARAMETERS := $(if $(RESULT_SLOTS),RESULT_SLOTS=$(RESULT_SLOTS))
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
# Flops map to LVT DFFHQN, whose scan twin is SDFH. The kit update bans SLVT
# sequential cells, and LVT flops are faster than RVT ones.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
    DFF*_R DFF*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL ICG*_R ICG*_SL

# FLOORPLAN
FLOORPLAN_TCL := flow/floorplan_engine.tcl
CORE_UTILIZATION := 54
CORE_ASPECT_RATIO := 1.5
CORE_MARGIN_X := 0
CORE_MARGIN_Y := 0.54
# Cell area added after the scan swap by the clock tree, repair, hold buffers,
# spares and room for ECO upsizing, as a share of the scanned netlist.
LAYOUT_GROWTH := 0.15
# Outline of release 1.1, the least legal landscape outline (trial T2 of the
# outline record): no row reaches the west or east die edge, so the core
# needs no margin there, and two rows at north and south keep the M5 straps'
# ends clear of the pins. The script still derives one from the netlist and
# stops if the two differ by more than a row.
DIE_WIDTH := 128.79
DIE_HEIGHT := 85.86
CORE_WIDTH := 128.79
CORE_HEIGHT := 84.78
PIN_LAYER := M5
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
# Half a row above and below the macros, the least that keeps 313 rows for
# the scratchpad stack. Beside them it stays 1 um: at half a row the router
# left 32 shorts and spacing faults on the tag SRAM's M4 pins, where cells
# stood 0.135 um from its pin face.
MACRO_HALO := 0.135
MACRO_HALO_X := 1.0
TAG_SRAM_GAP := 6.0
SCRATCHPAD_GAP := 0.2
PIN_FACE_DEPTH := 3.0
TAPCELL_DISTANCE := 25

# POWER GRID
# The straps over the SRAMs stand at half the pitch that served the large
# macros alone, because the small tag SRAM fed by two straps a rail dropped
# 0.64 % on VSS.
PDN_TCL := flow/pdn_engine.tcl
PDN_STRAP_PITCH := 5.4
PDN_SRAM_PITCH := 1.08

# PLACEMENT
PLACE_DENSITY := 0.62
# Placement runs on to a lower overflow than the default, so that no flop
# drawn to the data SRAM's pin face is left deep over the macro.
GPL_OVERFLOW := 0.05
CLOCK_LATENCY_PS := 250
SPARE_FRACTION := 0.005
PORT_BUFFER_CELL := BUFx3_ASAP7_75t_L

# SCAN
SCAN_CHAINS := 4
# Synchronizer flops stay out of the chains.
SCAN_EXCLUDE_MODULES := npc_sync npc_reset_sync
# Leaves of each chain from the latest clock arrival to the earliest, so
# that a hop between leaves launches no earlier than it captures.
SCAN_LEAF_ORDER := arrival

# CLOCK TREE
# LVT buffers from x4 up. The skew bound keeps every register within the
# port alignment that the top's flat timing assumes.
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW_PS := 25
# The slew aim at the register pins is the specification's clock slew limit
# (60 ps, judged at TT) taken at SS. On the 1.1 outline an aim of 45 ps gave
# 435 clock buffers of 79.7 um2 and 0.17 mW more clock power than 1.0's
# tree; 60 ps gave 424 of 73.4 um2 and the flow's clock power estimate fell
# from 1.30 to 1.14 mW, 1.0's 1.13 (runs P1, P3).
CTS_MAX_SLEW_PS := 60
CLOCK_WIRE_LAYER := M5
CLOCK_HUNG_MACROS := fakeram*
# Each SRAM's clock gate joins the tree two levels above the register
# leaves. Its own delay at SS is about 53 ps, two tree levels' worth: hung on
# a leaf's input net it clocked the SRAMs 18 ps after the registers' mean
# and cost 151 setup and 99 hold buffers against release 1.1.
CLOCK_GATE_HANG_LEVEL := 2

# TIMING REPAIR
# The hold margin is the offset of the flat check inside the engine plus
# the kit update's swaps' hold cost: the flat check read no hold inside the
# engines worse than the engine alone (offset 0), and the swaps cost
# 3.1 ps (S1 against S2), so 4 ps.
SETUP_MARGIN_PS := 20
HOLD_MARGIN_PS := 4
# Hold repair takes the kit's delay cells, freed only while hold is
# repaired. HB1xp67 stays barred, since the kit update bans it.
HOLD_CELLS := HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ROUTING AND FILL
ROUTING_ADJUSTMENT :=
# Fill of every flavour, since each gap takes the implant of its
# neighbours. Decaps fill the wide gaps, which keeps the instance count down.
FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
    $(cell)_ASAP7_75t_$(vt)))

# ABSTRACT
ABSTRACT_TCL := flow/abstract.tcl

FLOW_SETTINGS := VERILOG_FILES MACROS RESULT_SLOTS SYNTH_PARAMETERS CLOCK_GATE_CELL DONT_USE_CELLS \
    CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN_X CORE_MARGIN_Y LAYOUT_GROWTH DIE_WIDTH DIE_HEIGHT CORE_WIDTH CORE_HEIGHT PIN_LAYER MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER MACRO_HALO MACRO_HALO_X TAG_SRAM_GAP SCRATCHPAD_GAP PIN_FACE_DEPTH TAPCELL_DISTANCE PLACE_DENSITY GPL_OVERFLOW CLOCK_LATENCY_PS \
    PDN_STRAP_PITCH PDN_SRAM_PITCH SPARE_FRACTION PORT_BUFFER_CELL SCAN_CHAINS SCAN_EXCLUDE_MODULES CTS_BUFFERS CTS_ROOT_BUFFER \
    CTS_MAX_SKEW_PS CTS_MAX_SLEW_PS CLOCK_WIRE_LAYER CLOCK_HUNG_MACROS CLOCK_GATE_HANG_LEVEL SCAN_LEAF_ORDER SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS ROUTING_ADJUSTMENT FILL_CELLS
export $(FLOW_SETTINGS) TOP
