include = "signoff/rtmr_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rtmr_top/synth.v"
def = "build/flow/rtmr_top/final.def"
gds = "build/flow/rtmr_top/final.gds"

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
scheme = "synchroniser"
from = ["u_tx_reset.central_rst_n"]
reason = "the transmit side's synchronous reset level, seen by the core side through a two-flop synchronizer, which holds every link in its re-form while it is low"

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
reason = "the west reset pins are asynchronous and reach only reset synchronizers: one next to each pin, and for core_rst_n one more on ring_clk whose output only resets the ring side of the status handshake"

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
