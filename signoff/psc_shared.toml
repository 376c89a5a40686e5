# Sign-off settings of psc that every outline shares
patience = 3

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan chains are stitched by the layout scripts
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, so the RTL and the synthesized netlist have no chains"

# raw reset inputs into their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by a two-flop synchronizer on its own clock"

[power]
workload = "test=workload"

# Fixed fields of every fetch
[[allow]]
what = "constant_output"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
  "axi_araddr[6]", "axi_araddr[7]", "axi_arlen", "axi_arsize", "axi_arburst"
]
reason = "a fetch is always one aligned 256-byte block: 16 beats of 16 bytes, INCR, so the low address bits, length, size and burst are constants of the AXI4 read master"

# Handle bits that the interface ignores
[[allow]]
what = "unread_input"
names = [
  "cmd_bind_handle[0]", "cmd_bind_handle[1]", "cmd_bind_handle[2]", "cmd_bind_handle[3]",
  "cmd_bind_handle[4]", "cmd_bind_handle[5]", "cmd_bind_handle[6]", "cmd_bind_handle[7]",
  "cmd_bind_handle[48]", "cmd_bind_handle[49]", "cmd_bind_handle[50]", "cmd_bind_handle[51]",
  "cmd_bind_handle[52]", "cmd_bind_handle[53]", "cmd_bind_handle[54]", "cmd_bind_handle[55]",
  "cmd_bind_handle[56]", "cmd_bind_handle[57]", "cmd_bind_handle[58]", "cmd_bind_handle[59]",
  "cmd_bind_handle[60]", "cmd_bind_handle[61]", "cmd_bind_handle[62]", "cmd_bind_handle[63]",
  "cmd_pref_handle[0]", "cmd_pref_handle[1]", "cmd_pref_handle[2]", "cmd_pref_handle[3]",
  "cmd_pref_handle[4]", "cmd_pref_handle[5]", "cmd_pref_handle[6]", "cmd_pref_handle[7]",
  "cmd_pref_handle[48]", "cmd_pref_handle[49]", "cmd_pref_handle[50]", "cmd_pref_handle[51]",
  "cmd_pref_handle[52]", "cmd_pref_handle[53]", "cmd_pref_handle[54]", "cmd_pref_handle[55]",
  "cmd_pref_handle[56]", "cmd_pref_handle[57]", "cmd_pref_handle[58]", "cmd_pref_handle[59]",
  "cmd_pref_handle[60]", "cmd_pref_handle[61]", "cmd_pref_handle[62]", "cmd_pref_handle[63]",
  "cmd_inv_handle[0]", "cmd_inv_handle[1]", "cmd_inv_handle[2]", "cmd_inv_handle[3]", "cmd_inv_handle[4]",
  "cmd_inv_handle[5]", "cmd_inv_handle[6]", "cmd_inv_handle[7]", "cmd_inv_handle[48]", "cmd_inv_handle[49]",
  "cmd_inv_handle[50]", "cmd_inv_handle[51]", "cmd_inv_handle[52]", "cmd_inv_handle[53]",
  "cmd_inv_handle[54]", "cmd_inv_handle[55]", "cmd_inv_handle[56]", "cmd_inv_handle[57]",
  "cmd_inv_handle[58]", "cmd_inv_handle[59]", "cmd_inv_handle[60]", "cmd_inv_handle[61]",
  "cmd_inv_handle[62]", "cmd_inv_handle[63]", "axi_rresp[0]"
]
reason = "handle bits 7:0 must be zero and bits 63:48 are ignored by the interface, and rresp bit 0 tells only OKAY from EXOKAY, which a read without exclusive access never gets; SLVERR and DECERR both have bit 1 set"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q", "u_config.acknowledge_q", "u_config.discard_q"]
reason = "four-phase request, acknowledge and discard levels of the ring crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q"]
reason = "the synchronized core reset, taken again by a two-flop synchronizer in the ring node to learn that the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data_q"]
to = ["u_ring.out_data_q"]
reason = "the read value is held in the core while the acknowledge is high, and the ring takes it only under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.address_q", "u_ring.write_q", "u_ring.write_data_q"]
reason = "address, direction and write data are held in the ring node while the request is high, and the core uses them only under the synchronized request"
