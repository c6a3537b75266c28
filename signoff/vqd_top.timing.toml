[[mode]]
name = "func"
sdc = ["constraints/vqd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vqd_top.sdc"]

# port budgets beside the specification's
[[timing.port]]
name = "err_*"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "bs_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous resets, synchronized on assertion and release by two flip-flops in each domain that they reach"

# bitstream fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_bs_fifo.write_gray*", "u_bs_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing at each step"

[[crossing]]
scheme = "synchroniser"
from = ["u_bs_fifo.held*", "u_bs_fifo.flush*"]
reason = "reset handshake levels between the FIFO's two sides, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_bs_fifo.g_entry*"]
reason = "FIFO words, loaded through a clock gate whose enable follows the synchronized write pointer"

# scan
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_codebook.scan_in", "u_lane*.scan_in"]
modes = ["func"]
reason = "the top's scan inputs pass straight to the partitions' scan inputs, which reach only the scan input pins of flip-flops that scan_en = 0 holds unselected in func; the constraints cut their setup in func and time them in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties the top's own scan_out bits low"
