include = ["signoff/npc_cluster.limits.toml", "signoff/npc_cluster_sources.toml"]
design = "designs/npc_cluster.json"
# The top holds eight engines' layouts, so its decks and tools get three
# times the usual time.
patience = 3

[files]
synth = "build/npc_cluster/1_synth.v"
def = "build/npc_cluster/11_final.def"
gds = "build/npc_cluster/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npc_cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name = "npc_engine"
lef = "build/npc_engine/npc_engine.lef"
gds = "build/npc_engine/11_final.gds"
lib = { slow = "build/npc_engine/npc_engine_ss.lib", typical = "build/npc_engine/npc_engine_tt.lib", fast = "build/npc_engine/npc_engine_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["lookup_req_addr[0]", "lookup_req_addr[1]", "lookup_req_addr[2]", "lookup_req_addr[3]",
         "refill_req_addr[0]", "refill_req_addr[1]", "refill_req_addr[2]",
         "refill_req_addr[3]", "refill_req_addr[4]", "refill_req_addr[5]"]
reason = "the lookup request carries a 16-byte aligned and the refill request a 64-byte aligned byte address, so their low bits are tied to zero"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the APB registers are 32-bit words on word addresses, so the two low address bits select nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous core and APB resets, each synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "reset synchronizers are not scanned, so shift mode keeps the functional reset paths"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*", "u_apb.core_ack*", "u_apb.core_up*", "u_apb.core_epoch*", "u_apb.down_copy*"]
reason = "four-phase request and acknowledge between pclk and clk, the core side's up state and reset epoch into pclk and the epoch's copy back, each through npc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_addr*", "u_apb.access_write*", "u_apb.access_wdata*", "u_apb.core_rdata*", "u_apb.core_error*"]
reason = "access words held still while the request is up, and answer words held while the acknowledge is up, read only once the synchronized request or acknowledge is seen"
