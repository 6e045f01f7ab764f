# Release 1.3: the history flag, fabric reset and crossing FIFO fixes of
# release 1.2 and the mend of a swap at the end of a fabric reset, on top of
# the clip of release 1.1, laid out by a new run of the flow
include = ["signoff/dinuba_vie.limits.toml", "signoff/power_sources.toml"]
design = "build/fix/src/design.json"
patience = 4

[files]
synth = "build/fix/flow/results/asap7/dinuba_vie/base/1_2_yosys.v"
odb = "build/fix/flow/results/asap7/dinuba_vie/eco/6_final.odb"
gds = "build/fix/flow/results/asap7/dinuba_vie/eco/6_final.gds"

# Functional mode holds scan_en at 0 by case analysis; shift mode at 1.
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "reset pins are asynchronous and each passes a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_fabric.u_fill_req_fifo.wr_ptr_gray_q",
  "u_fabric.u_fill_req_fifo.rd_ptr_gray_q",
  "u_fabric.u_fill_data_fifo.wr_ptr_gray_q",
  "u_fabric.u_fill_data_fifo.rd_ptr_gray_q",
  "u_fabric.u_line_fifo_in.u_desc.wr_ptr_gray_q",
  "u_fabric.u_line_fifo_in.u_desc.wr_ptr_q[3]",
  "u_fabric.u_line_fifo_in.u_desc.rd_ptr_gray_q",
  "u_fabric.u_line_fifo_in.u_desc.rd_ptr_q[3]",
  "u_fabric.u_line_fifo_out.u_desc.wr_ptr_gray_q",
  "u_fabric.u_line_fifo_out.u_desc.wr_ptr_q[4]",
  "u_fabric.u_line_fifo_out.u_desc.rd_ptr_gray_q",
  "u_fabric.u_line_fifo_out.u_desc.rd_ptr_q[4]",
]
modes = ["func"]
reason = """Gray pointers of vie_async_fifo (wr_ptr_gray_q, rd_ptr_gray_q) in the fill request, fill data and \
both line descriptor FIFOs, each sampled by its vie_sync u_wr_ptr_sync or u_rd_ptr_sync. The pointer moves \
by at most one entry per cycle and is a flop, so only one bit changes at a time. Synthesis merges the top \
Gray bit of the descriptor FIFOs with the equal top bit of the binary pointer, which is why wr_ptr_q and \
rd_ptr_q appear here. A side in reset keeps both pointers until ptr_rst of its vie_reset_link \
shows the far side in reset, so a cleared pointer never reaches a side whose valid or ready is live."""

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_line_fifo_in.rd_ptr_gray_q", "u_fabric.u_line_fifo_out.rd_ptr_gray_q"]
modes = ["func"]
reason = """Consumed word pointers of vie_line_fifo_in and vie_line_fifo_out, sampled by u_rd_ptr_sync. The \
pointer is published from published_q, which steps by one word per cycle towards the line base, so its \
Gray code in rd_ptr_gray_q changes one bit at a time even when a whole line is released at once. Like the \
FIFO pointers, it is cleared in reset only once ptr_rst shows the far side in reset."""

[[crossing]]
scheme = "synchroniser"
from = [
  "u_fabric.u_hist_control.fabric_req",
  "u_fabric.u_hist_control.fabric_take",
  "u_fabric.u_hist_reader.drained",
  "u_fabric.u_hist_reader.taken",
  "u_fabric.u_hist_writer.write_error",
]
modes = ["func"]
reason = """Levels of the frame swap handshake. vie_hist_control drives fabric_req and fabric_take from req_q \
and take_q into u_hist_reader.u_swap_sync, and vie_hist_reader answers with drained_q and taken_q through \
u_hist_control.u_status_sync. Each level holds until the other side has answered. The write error flag \
(vie_hist_writer error_q) crosses with them and is settled before drained rises, because drained waits for \
three idle cycles after the last B response."""

[[crossing]]
scheme = "synchroniser"
from = [
  "u_fabric.u_core_link.rst_copy",
  "u_fabric.u_fabric_link.rst_copy",
  "u_fabric.u_core_link.other_in_reset",
  "u_fabric.u_fabric_link.other_in_reset",
]
modes = ["func"]
reason = """Reset status between the domains in vie_reset_link. rst_copy is the domain's synchronized reset, \
held until the echo of that reset has risen, registered in rst_copy_q, and other_in_reset is the stretched status flop status_q, which returns to its \
origin as the echo. Each is one flop into the other domain's vie_sync (u_other_rst_sync, u_echo_sync). The \
reset synchronizer holds every reset for at least two cycles, so the other clock always samples it."""

[[crossing]]
scheme = "qualified"
from = [
  "u_fabric.u_fill_req_fifo.storage_q",
  "u_fabric.u_fill_data_fifo.storage_q",
  "u_fabric.u_line_fifo_in.u_desc.storage_q",
  "u_fabric.u_line_fifo_out.u_desc.storage_q",
]
modes = ["func"]
reason = """Words of vie_async_fifo (storage_q). A word is written a cycle before the write pointer that \
shows it, and is never written again until the reader's pointer has passed it. The reader takes it only \
under rd_valid_q, which follows from the synchronized write pointer. Fill requests load araddr_q of \
vie_axi_master under fill_ar_valid, fill beats enter the write queue of vie_gather_tags under beat_pop, \
and line descriptors load base_q, words_q and awaddr_q under desc_valid. The one exception is rd_zero_q \
of vie_line_fifo_in, which samples the head descriptor's error bit in every cycle. Its value is used only \
for history reads, and those come only while the head descriptor is published, so a sample taken while \
that entry is being written is never used."""

[[crossing]]
scheme = "qualified"
from = [
  "u_config.g_reg[14].u_shadow.q",
  "u_config.g_reg[15].u_shadow.q",
  "u_fabric.u_hist_control.fabric_use",
]
to = [
  "u_fabric.u_hist_reader.matte_base",
  "u_fabric.u_hist_reader.width_q",
  "u_fabric.u_hist_reader.height_q",
  "u_fabric.u_hist_reader.use_q",
]
modes = ["func"]
reason = """History parameters of the next frame. vie_hist_reader loads base_q, width_q, height_q and use_q \
only on take, which follows from fabric_take through u_swap_sync. The shadow registers of MATTE and FRAME \
(vie_config g_reg 14 and 15) are still from the swap request until the swap, because the start \
of frame then waits at the head of the parser and no configuration beat can pass it. vie_hist_control sets \
use_q in the cycle that take_q rises and holds it until the swap."""

[[allow]]
what = "constant_output"
names = [
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
  "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awaddr[8]", "m_axi_awaddr[9]",
  "m_axi_arid[1]",
  "m_axi_awid",
  "m_axi_arsize",
  "m_axi_awsize",
  "m_axi_arburst",
  "m_axi_awburst",
  "m_axi_wstrb",
  "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]",
]
reason = """Fixed AXI4 fields of the interface specification. Fills start on a 256-byte tile and history \
lines on a 1 KB line, so the low address bits are zero. Reads use ID 0 and 1 and writes ID 0. Bursts are \
INCR of 8-byte beats with every byte written, and bits 63 to 60 of a history word are zero in DRAM."""

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = """Every write uses ID 0 and the interconnect returns B responses in order for one ID, so the \
response ID carries nothing that vie_axi_master needs."""

# Function: the patched bench and cases

# The bench check runs only the main bench, whose twelve runs give the slot
# of texchange to the output code run clip. Memory back-pressure
# and texchange, whose cases the clip leaves as they were, are an extra
# bench. Every run reads the copy's cases.
[[extra_bench]]
top = "dinuba_vie_tb"
files = [
  "build/fix/src/tb/dinuba_vie_tb.sv",
  "build/fix/src/tb/vie_tb_axi_mem.sv",
  "build/fix/src/tb/vie_tb_axi_check.sv",
  "build/fix/src/tb/vie_tb_ar_order.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=dram_holds +cases=build/fix/src/tests/cases",
  "+test=texchange +cases=build/fix/src/tests/cases",
]

# Hand-off views of release 1.3, kept in views/release_1.3 and built by
# make fix-handoff from the final database
[[rebuilt]]
committed = "views/release_1.3/dinuba_vie.lef"
built = "build/fix/handoff/dinuba_vie.lef"

[[rebuilt]]
committed = "views/release_1.3/dinuba_vie_*.lib"
built = "build/fix/handoff/dinuba_vie_*.lib"

[[rebuilt]]
committed = "views/release_1.3/dinuba_vie_*.sdc"
built = "build/fix/handoff/dinuba_vie_*.sdc"
