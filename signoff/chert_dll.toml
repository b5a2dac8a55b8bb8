include = "signoff/chert_dll.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/chert_dll/1_synth.v"
odb = "build/chert_dll/6_final.odb"
gds = "build/chert_dll/6_final.gds"

# MODES
[[mode]]
name = "gen5"
sdc = ["constraints/gen5.sdc"]

[[mode]]
name = "gen4"
sdc = ["constraints/gen4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.*"]
to = ["u_rx_fifo.u_sync_write.stage", "u_rx_fifo.u_sync_read.stage"]
reason = "RX FIFO write and read pointers, Gray coded, each into the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.*"]
to = ["u_tx_fifo.u_wr_ptr_sync.stage", "u_tx_fifo.u_rd_ptr_sync.stage", "u_tx_fifo.u_underrun_sync.stage"]
reason = "TX FIFO pointers, Gray coded, and the underrun toggle, which changes once per event"

[[crossing]]
scheme = "synchroniser"
from = ["link_up_pclk", "l0_pclk"]
to = ["u_sync_link_state.stage"]
reason = "pipe_link_up and pipe_l0 after their pclk port register, levels into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["tick_gray"]
to = ["u_sync_ticks.stage"]
reason = "two-bit Gray count of pclk cycles into clk_core for the Ack and replay timers"

[[crossing]]
scheme = "synchroniser"
from = ["dl_down", "retrain"]
to = ["u_sync_link_requests.stage"]
reason = "pipe_dl_down and pipe_retrain requests, levels from clk_core into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["pipe_dl_down"]
to = ["u_sync_down_echo.stage"]
reason = "pipe_dl_down from its port flop back into clk_core, a level that dl_down waits for before it falls"

[[crossing]]
scheme = "synchroniser"
from = ["g5_enabled", "g4_enabled"]
to = ["u_sync_branch_g5.stage", "u_sync_branch_g4.stage"]
reason = "enabled pclk mux branch, levels into clk_core for STATUS and the timers"

[[crossing]]
scheme = "synchroniser"
from = ["g4_enabled", "g5_enabled"]
to = ["u_clk_pclk_mux.g5_request", "u_clk_pclk_mux.g4_request"]
gated_by = ["pipe_rate"]
reason = "glitch-free mux handshake: each branch requests its clock only once the other branch's enable, in its own clock, is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["pipe_rate"]
to = ["u_clk_pclk_mux.g5_request", "u_clk_pclk_mux.g4_request"]
gated_by = ["g4_enabled", "g5_enabled"]
reason = "the PHY's rate select, an outside pin that changes only in Recovery while both PHY clocks run"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.flush_req", "tx_fifo_rd_flush"]
to = ["u_tx_fifo.u_flush_sync.stage", "u_tx_fifo.u_flush_ack_sync.stage"]
reason = "TX FIFO flush request into pclk and its acknowledge back into clk_core, levels of a four-phase handshake, each held until the other side's synchronized copy is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "pipe_rst_n"]
to = ["u_rst_core.stage", "u_rst_pclk.stage"]
reason = "outside resets, asynchronous at the pins, synchronized into clk_core and pclk"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_rst_cfg.stage"]
reason = "register reset, asynchronous at the pin, synchronized into clk_cfg"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["pipe_tx_sync_header[0]"]
reason = "the block sends only data blocks (sync header 10b) and 00b in the ordered-set slots that the PHY fills, so bit 0 is always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY (00b) or SLVERR (10b) and never EXOKAY or DECERR, so bit 0 of each response is always 0"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so only the layout has chains"

# POWER
[power]
workload = "test=workload"

# COVERAGE
[[coverage.exclude]]
module = "pipe_rx"
text = ["if (want_write & fifo_full) begin"]
reason = "The RX FIFO can't fill with SLOTS = 2. The reader never stalls, because rd_stall is the split-beat flag that only SLOTS = 1 sets, and clk_core takes a word in every cycle at a higher rate than pclk writes one at Gen5 or Gen4. The FIFO holds at most the words in flight through the pointer synchronizers (4 of 32 in every run)."

[[coverage.exclude]]
module = "rx_parse"
text = ["end else if (!pending) begin", "end else if (pending) begin"]
reason = "pending marks the second half of a split beat. It is loaded from split, which is (SLOTS == 1) && ..., so with SLOTS = 2 it stays 0 after reset and the arms for pending high are never taken. The other arms of these lines, taken in every cycle, go out with them."

[[coverage.exclude]]
module = "dllp"
text = ["end else if (tlp_dup[k]) begin"]
reason = "Every TLP end that rx_check reports without nullify carries exactly one verdict. A good LCRC gives accepted, duplicate or ahead, and a bad one gives an LCRC error, so one of tlp_ok, tlp_dup and tlp_nak is always set and the arm after tlp_dup is unreachable. The tlp_dup arm of the same line goes out with it."
