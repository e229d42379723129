include = "signoff/dqp.limits.toml"
design = "design.json"

# The CI compares its placed database with the RTL (-D odb=...).
[vars]
odb = "build/dqp/6_final.odb"

[files]
synth = "build/dqp/1_synth.v"
odb = "$odb"
gds = "build/dqp/6_final.gds"

# MODES

[[mode]]
name = "FAST"
sdc = ["constraints/dqp_fast.sdc"]

[[mode]]
name = "SLOW"
sdc = ["constraints/dqp_slow.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/dqp_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "ring_rst_n"]
reason = "outside pins, asynchronous to every clock; each enters two-flop reset synchronizers (core, memory and ring, and both legs of the clock switch)"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_crossing.*", "u_return_crossing.*"]
to = ["u_read_crossing.u_write_pointer_sync.*", "u_read_crossing.u_read_pointer_sync.*", "u_return_crossing.u_write_pointer_sync.*", "u_return_crossing.u_read_pointer_sync.*"]
reason = "Gray-coded FIFO pointers of the read and return crossings, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.*", "u_mem_reset_sync.*"]
to = ["u_read_crossing.u_core_reset_sync.*", "u_read_crossing.u_memory_reset_sync.*"]
reason = "each side of the memory crossings sees the other side's synchronized reset, held for at least the specified reset length"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.*", "u_ring_station.*"]
to = ["u_counters.u_port_hold_sync.*", "u_counters.u_read_request_sync.*", "u_ring_station.u_status_sync.*", "u_ring_station.u_acknowledge_sync.*"]
reason = "port hold and core status levels, and the toggles of the counter read handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.*", "u_ring_station.*"]
to = ["u_clock_switch.u_fast_select_sync0", "u_clock_switch.u_slow_select_sync0", "u_clock_switch.u_fast_peer_sync0", "u_clock_switch.u_slow_peer_sync0", "u_ring_station.u_clock_status_sync.*"]
reason = "clock select into each leg of the switch, each leg's enable into the other leg, and both enables back to the ring station; all are levels that change only while the ports are closed"

[[crossing]]
scheme = "qualified"
from = ["u_read_crossing.fifo_entry*"]
reason = "read FIFO words, loaded into the mrd register only when the synchronized write pointer shows them written, and unchanged until the read pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.read_index*"]
reason = "counter index, written before the read request toggles and held until the acknowledge returns; the core samples it only while a read is open"

[[crossing]]
scheme = "qualified"
from = ["u_counters.read_data*"]
reason = "counter value, held from the acknowledge toggle until the next request; the ring station takes it only after the synchronized acknowledge"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ntc_data[40]", "ntc_data[41]", "ntc_data[42]", "ntc_data[43]", "ntc_data[44]", "ntc_data[45]", "ntc_data[46]", "ntc_data[47]"]
reason = "notice bits 47:40 are reserved and ignored on input, as the interface specification states"

[[allow]]
what = "latch"
names = ["u_clock_switch.u_scan_exit_latch"]
reason = "lock-up latch at the end of scan chain 15, open while the slow leg's clock is high, so scan_out[15] changes on the rising edge of scan_clk after the chain's falling-edge flops"

# SCAN

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches chains 0 to 14 after placement; chain 15, through the clock switch's own flops, is in the RTL"
