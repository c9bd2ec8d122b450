include = "signoff/npc_engine.limits.toml"
design = "designs/npc_engine.json"

[files]
synth = "build/npc_engine/1_synth.v"
def = "build/npc_engine/11_final.def"
gds = "build/npc_engine/11_final.gds"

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

# The engine at its own ports: refills with the credit returned before, with and after the
# line, which the cluster's arbiter never does, since it returns the credit when it grants.
[[extra_bench]]
top = "npc_engine_tb"
files = ["tb/npc_engine_tb.sv"]
plusargs = ["+test=refill"]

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
