include = "signoff/urx_final.limits.toml"
design = "designs/urx_final.json"
patience = 4

# The build folder of the flow (make's BUILD)
[vars]
build = "build/urx_final"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The final revision closes in the base revision's outline with its pin positions and order;
# the SRAMs' names and places are compared by scripts/compare_floorplans.tcl
[frozen]
start = "build/urx_base/detail_place.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final drop must close in the base outline with the same pin positions and ring map, so die, core and pin shapes and order are held to the base revision's placed database"

[[mode]]
name = "func"
sdc = ["constraints/urx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[power]
workload = "test=workload"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after global placement, and scan_out is tied low in the RTL until then"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.copy_request", "u_config_sync.u_flag_sync.d", "u_status_sync.acknowledge", "u_status_sync.core_ready", "u_status_sync.request"]
reason = "one-bit toggle and level flags, each through a two-stage urx_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset pin, asserted asynchronously and released through urx_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset pin, asserted asynchronously and released through urx_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["ring_control", "ring_delay", "ring_step"]
reason = "configuration held in the ring domain and out of its reset, copied into the core only on a change of the synchronized update flag; a ring reset leaves it unchanged until the reset ends, when it takes its reset values at the edge that changes the flag"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.hold_write", "u_status_sync.hold_wdata", "u_status_sync.hold_address"]
reason = "request fields held while the request is high and out of the ring reset, taken by the core only after the synchronized request rises; a ring reset clears the request alone"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.answer_status", "u_status_sync.answer_rdata"]
reason = "answer held while the acknowledge is high and out of the core reset, taken by the ring only after the synchronized acknowledge rises; a core reset clears the acknowledge alone and leaves the answer as given"
