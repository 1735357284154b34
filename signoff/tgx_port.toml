include = "signoff/tgx_port.limits.toml"
design = "designs/tgx_port.json"

[files]
synth = "build/tgx_port/results/asap7/tgx_port/base/1_2_yosys.v"
odb = "build/tgx_port/results/asap7/tgx_port/base/6_final.odb"
gds = "build/tgx_port/results/asap7/tgx_port/base/6_final.gds"

# MACROS
# The partition holds no SRAM. The bench runs it inside the top, whose
# descriptor, context and log stores need the kit's model.
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/tgx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tgx_port.shift.sdc"]

# PORT BUDGETS
# Every partition port is a flop pin. The partition keeps 0.40 ns of each
# 1.25 ns core port and 2.0 ns of each 4.0 ns link port, and leaves the rest
# to the top's register, repeaters and wire. Scan ports follow their chain's
# clock. The budgets hold in both modes.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in[0]"
input_ns = [0.0, 0.85]

[[timing.port]]
name = "scan_out[0]"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "scan_in[1]"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[1]"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rx_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ctl_link_idle"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "tag_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "ctx_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "log_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "time_now*"
input_ns = [0.0, 0.85]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.85]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = [
  "tx_data[62]", "tx_data[63]", "log_record[110]", "log_record[111]",
  "log_record[112]", "tag_ctx[85]", "tag_ctx[86]", "tag_ctx[87]",
  "tag_ctx[88]", "tag_ctx[89]", "tag_ctx[90]", "tag_ctx[91]", "tag_ctx[92]",
  "tag_ctx[93]", "tag_ctx[94]", "tag_ctx[95]", "tag_ctx[96]", "tag_ctx[97]",
  "tag_ctx[98]", "tag_ctx[99]", "tag_ctx[100]", "tag_ctx[101]",
  "tag_ctx[102]", "tag_ctx[103]", "tag_ctx[104]", "tag_ctx[105]",
  "tag_ctx[106]", "tag_ctx[107]", "tag_ctx[108]", "tag_ctx[109]",
  "tag_ctx[110]", "tag_ctx[111]", "tag_ctx[112]", "tag_ctx[113]",
  "tag_ctx[114]", "tag_ctx[115]", "tag_ctx[116]", "tag_ctx[117]",
  "tag_ctx[118]", "tag_ctx[119]", "tag_ctx[120]", "tag_ctx[121]",
  "tag_ctx[122]", "tag_ctx[123]", "tag_ctx[124]", "tag_ctx[125]",
  "tag_ctx[126]", "tag_ctx[127]",
]
reason = "bits that are 0 by the interface document: the top two bits of every transmit beat, the port number of a record (the top fills it) and the context's time and reserved bits (the top writes its own time)"

[[allow]]
what = "unread_input"
names = [
  "ctx_data[85]", "ctx_data[86]", "ctx_data[87]", "ctx_data[88]",
  "ctx_data[89]", "ctx_data[90]", "ctx_data[91]", "ctx_data[92]",
  "ctx_data[93]", "ctx_data[94]", "ctx_data[95]", "desc_data[54]",
  "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]",
  "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]",
  "desc_data[63]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]",
]
reason = "fields that the partition never reads: the context's reserved bits, a descriptor's reserved bits, the byte offset within a register word and the write data above the widest port register (PROG, bits 16 to 0)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after a first placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_rx_fifo.write_gray", "u_rx_fifo.read_gray"]
reason = "Gray pointers of the two asynchronous FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.memory", "u_rx_fifo.memory"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["link_rst_n"]
reason = "raw link reset from the drive's pin, synchronized into core and into link"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n_captured", "ctl_quiescent", "ctl_link_reset_needed"]
reason = "core reset request, drained flag and the top's link reset needed flag, synchronized into the link side"
