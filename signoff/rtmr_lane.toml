# the feed points of the IR run are where the top's M8 stripes drop onto the lane
include = ["signoff/rtmr_lane.limits.toml", "signoff/rtmr_lane.sources.toml"]
design = "designs/rtmr_lane.json"

[files]
synth = "build/synth/rtmr_lane/synth.v"
def = "build/flow/rtmr_lane/final.def"
gds = "build/flow/rtmr_lane/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rtmr_lane.func.sdc"]

[[mode]]
name = "scan"
sdc = ["sdc/rtmr_lane.scan.sdc"]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# the specification's lane budgets, from the top's budgets and wires
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = ["tx_data*", "tx_idle"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["skp_*", "tx_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# ring hops hold 20 ps on each side, since ring_clk is not balanced across partitions
[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n"]
modes = ["func"]
input_ns = [-0.020, 5.0]
output_ns = [-0.020, 5.0]

# tester in shift, the top's budget
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# chain inputs hold 90 ps, from the top's mean arrival to the latest lane's at FF
[[timing.port]]
name = ["scan_in*"]
modes = ["scan"]
input_ns = [-0.09, 2.5]

# chain outputs hold 25 ps, the spread of the lanes' mean arrivals about the block's
[[timing.port]]
name = ["scan_out*"]
modes = ["scan"]
output_ns = [-0.025, 2.5]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_elastic.u_write_pointer.gray", "u_rx_elastic.u_read_pointer.gray", "u_tx_elastic.u_write_pointer.gray", "u_tx_elastic.u_read_pointer.gray", "u_ring_station.error_gray"]
reason = "elastic buffer pointers and the header error count in Gray code, one bit changing per step, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.core_request", "u_ring_station.core_ack", "u_ring_station.rx_request", "u_ring_station.rx_ack"]
reason = "requests and acknowledges of the ring station's four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["training", "u_idle_control.rx_active", "u_ring_station.u_ring_reset_seen.second", "u_rx_align.lock", "u_rx_polarity.polarity_inverted"]
reason = "levels that are acted on one bit at a time: training, receive activity, the receive side's view of the ring reset and lane status"

[[crossing]]
scheme = "synchroniser"
from = ["tx_lane"]
reason = "the transmit seed's lane number, which a LANE_NUMBER write can change in traffic. It crosses as plain binary, and the seed register takes only a value that two samples in a row agree on, so a bit that resolves late never reaches it and a load takes the old or the new number."

[[crossing]]
scheme = "qualified"
from = ["u_rx_elastic.entry", "u_tx_elastic.memory"]
reason = "elastic buffer words, read only at addresses that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.core_offer", "u_ring_station.rx_offer"]
reason = "values held by the sending side of a handshake and taken only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.*", "u_rx_elastic.u_write_reset_seen.*", "u_idle_control.u_rx_reset_seen.*", "u_ring_station.u_rx_reset_seen.*"]
modes = ["func"]
reason = "the receive reset from the PHY is asynchronous and reaches only reset synchronizers: the lane's own and the receive read side's view, whose outputs are used only as resets in their own clock domains (the view only clears the read side's run register), and one on core_clk and one on ring_clk, each of whose outputs passes a two-flop synchronizer before any use, so the core and ring sides see the reset with no receive clock running"

[[crossing]]
scheme = "reset"
from = ["ring_reset_n"]
to = ["u_ring_station.u_ring_reset_seen.*"]
modes = ["func"]
reason = "the ring reset clears the receive side's header error count through a reset synchronizer on rx_clk, whose output is used in its own domain only as that clear, and is seen back on ring_clk through a two-flop synchronizer listed above"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "u_rx_elastic.write_run"]
to = ["u_rx_elastic.u_*_seen.*"]
modes = ["func"]
reason = "each side of the receive elastic buffer sees the other side's reset and run state through a reset synchronizer, asserted at once and released through two flops, whose output only clears that side's run register"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_elastic.read_ready", "u_tx_elastic.read_run", "u_tx_elastic.write_run"]
reason = "levels of the transmit buffer's restart handshake, each held until the other side answers and acted on alone through a two-flop synchronizer"

# unread inputs
[[allow]]
what = "unread_input"
names = ["core_tx_word[34]", "core_tx_word[42]", "core_tx_word[43]", "core_tx_word[45]"]
reason = "the transmit side rebuilds block starts from the word index and forwards none of the receive error flags but the malformed one (bit 44), which keeps a malformed EIOS from stopping it"

[[allow]]
what = "unread_input"
names = ["core_tx_lane[3]"]
reason = "the scrambler seed depends on the logical lane number modulo 8"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after the floorplan and global placement"

[power]
workload = "test=workload,lane=5,seed=9"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, put in by the flow's chain stitching"
