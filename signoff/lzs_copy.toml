# -----------------------------------------------------------------------------
# lzs_copy.toml
# Sign-off of the hardened copy unit
# -----------------------------------------------------------------------------

include = "signoff/lzs_copy.limits.toml"
design  = "designs/lzs_copy.json"

# ---- Files ------------------------------------------------------------------

[files]
synth = "build/lzs_copy/1_synth.v"
odb   = "build/lzs_copy/6_final.odb"
gds   = "build/lzs_copy/6_final.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lzs_copy_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lzs_copy_shift.sdc"]

# ---- Port budgets -----------------------------------------------------------

# Chip share of each port path, derived in the functional SDC. The
# handshake inputs disp_valid, ib_grant and rb_ready have the smaller share
# of 3.00 ns, and every other input is held to 7.18 ns below.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.00]
output_ns = [0.0, 7.18]

[[timing.port]]
name      = ["test_mode", "rst_n", "scan_in", "disp_word*", "disp_byte*", "disp_length*",
             "disp_position*", "disp_depth*", "disp_reset", "ib_data*", "hr_data*"]
modes     = ["func"]
input_ns  = [0.0, 7.18]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# chip cells on every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 50.0

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops, the chain and the clock gates' test enables are joined after synthesis"

# ---- Structure --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the copy unit has no test-mode logic of its own; the port keeps its interface the same as the chip's other units"

