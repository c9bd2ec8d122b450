include = "signoff/npc_engine.limits.toml"
design = "designs/npc_engine.json"

[files]
synth = "build/npc_engine/1_synth.v"
def = "build/npc_engine/12_eco.def"
gds = "build/npc_engine/12_eco.gds"

# The ECO is judged against the routed base as it was frozen. Cells may be
# resized, swapped and buffered, but the ports, pins, outline, logic and
# clock tree stay as they were.
[frozen]
start = "build/npc_engine/11_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the kit update's ECO swaps banned cells and repairs timing by sizing and buffering on the frozen partition"

# UPDATED KIT
# The technology LEF and the extraction rules carry the raised wire
# capacitance. They are derived from the installed kit at build time.
[platform]
lef = ["build/kit_update/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# AS THE BASE
# From here on the file repeats the base configuration, and a change there
# must be made here too.
[[mode]]
name = "func"
sdc = ["constraints/npc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npc_engine_shift.sdc"]

# Port budgets are what the cycle leaves after the top's registers and wires.
[[timing.port]]
name = ["lookup_rsp_*", "refill_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["refill_req_addr[0]", "refill_req_addr[1]", "refill_req_addr[2]",
         "refill_req_addr[3]", "refill_req_addr[4]", "refill_req_addr[5]"]
reason = "the refill request carries a 64-byte aligned byte address, so its six low bits are tied to zero"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset from the top, synchronized by the engine's own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer is not scanned, so shift mode keeps the functional reset path"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_64x21 = 0.8 }
