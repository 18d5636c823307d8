# Sign-off settings that every layout of the PIM canceller shares: macros, port budgets of the scan
# ports, crossings, inserted scan and allowed structure. Each layout's configuration includes this file beside
# the locked limits, and gives its design file, modes, power workload and power goals.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# scan ports in func, and every port in shift, where the specification gives no budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_clk_reset_sync.*", "u_hclk_reset_sync.*"]
modes = ["func"]
reason = "Each port reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain."

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
to = ["u_peer_reset_sync_clk.*", "u_peer_reset_sync_hclk.*"]
reason = "Each domain takes the other domain's port reset through a two-flop synchronizer, which clears its own FIFO pointers while the other side is in reset."

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "With scan_mode high the port resets bypass the reset synchronizers and reach the registers directly. The tester holds rst_n and hresetn high while it shifts."

# asynchronous FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.wr_gray*", "u_command_fifo.rd_gray*", "u_response_fifo.wr_gray*", "u_response_fifo.rd_gray*"]
reason = "The FIFO pointers are Gray coded, so one bit changes for each push or pop, and each bit crosses through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.storage*", "u_response_fifo.gated.word*"]
reason = "A FIFO word is read only once the synchronized write pointer shows it written, and is written again only once the synchronized read pointer shows it read."

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.irq$*"]
reason = "irq is a level held in a clk register, synchronized into hclk and registered again before the port."

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and their chains are added in the layout, and functional mode holds scan_en and scan_mode low."

# structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both have HTRANS[1] set and IDLE and BUSY both have it clear, so a slave that does not follow bursts needs only HTRANS[1]."
