include = "signoff/rtmr_top_eco1.limits.toml"
name = "rtmr_top_eco1"
design = "eco/rtmr_top_eco1.json"

# the patched sources' netlist, and the layout of the ECO stage on the frozen top
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# Release 1.2's routed top. A functional change leaves its ports, pins, outline, placement and
# clock tree whole; only the cells of the replaced cones go, and the new registers join the tree.
[frozen]
start = "build/flow/rtmr_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["sdc/rtmr_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["sdc/rtmr_top.scan.sdc"]

# deskew store, one per lane, with the project's model beside the kit's views
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

# the lane partition, hardened once and placed eight times
[[macro]]
name = "rtmr_lane"
lef = "build/flow/rtmr_lane/rtmr_lane.lef"
gds = "build/flow/rtmr_lane/final.gds"
lib = { slow = "build/flow/rtmr_lane/rtmr_lane_slow.lib", typical = "build/flow/rtmr_lane/rtmr_lane_typical.lib", fast = "build/flow/rtmr_lane/rtmr_lane_fast.lib" }

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config_send.request", "u_core_config_take.acknowledge", "u_status_send.request", "u_status_take.acknowledge", "u_tx_config_send.request", "u_tx_config_take.acknowledge"]
reason = "requests and acknowledges of the four-phase handshakes between the ring and the core and transmit sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_map.transmit_idle"]
reason = "each link's idle level for the transmit gates, one bit per link and acted on alone"

[[crossing]]
scheme = "synchroniser"
from = ["core_stop_toggle", "u_skp_group.empty_stop_toggle"]
reason = "stop toggles between the core and transmit sides of each link, one bit per transmit lane, each acted on alone through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_config_send.hold_marks", "u_tx_config_send.hold_marks"]
to = ["u_core_config_take.changed", "u_core_config_take.data", "u_tx_config_take.changed", "u_tx_config_take.data"]
reason = "marks of the fields that a ring write changed, held with the words and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config_send.hold", "u_status_send.hold", "u_tx_config_send.hold"]
reason = "words held by the sending side of a handshake and taken only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the west reset pins are asynchronous and reach only their reset synchronizers next to the pins"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*"]
to = ["u_lane*.rx_rst_n"]
modes = ["func"]
reason = "each receive reset runs straight to its lane, whose own reset synchronizer takes it and is checked at the lane's level"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "the lanes' chain inputs move only in shift, and inside each lane scan_en holds them off in functional mode"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after the floorplan and global placement"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, put in by the flow's chain stitching"
