# Magdalena-MVU partition, as implemented

include = "signoff/mvu_stripe.limits.toml"
design = "designs/mvu_stripe.json"

# The density deck adds to the partition's DRC time, so every tool gets twice its time.
patience = 2

[files]
synth = "build/mvu_stripe/synth.v"
def = "build/mvu_stripe/final.def"
gds = "build/mvu_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvu_stripe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvu_stripe.shift.sdc"]

# Of each boundary path the top owns 5.0 ns and the partition 3.2 ns, which with
# 0.25 ns of uncertainty fills the 8.474 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# half the shift period outside, as at the top's other ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan flops and their chains are added in layout, after synthesis. In functional
# mode scan_en is 0; the shift mode is tested by the project's scan shift simulation.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in layout, after synthesis"

# Bits 31:24 of a block-vector beat carry nothing, and the widest configuration
# value is a 14-bit penalty. The partition uses the reset as it arrives, since the
# top's synchronizer already bypasses it in test mode, so test_mode has no load here.
[[allow]]
what = "unread_input"
names = ["bvec_data[24]", "bvec_data[25]", "bvec_data[26]", "bvec_data[27]",
         "bvec_data[28]", "bvec_data[29]", "bvec_data[30]", "bvec_data[31]",
         "cfg_data[14]", "cfg_data[15]", "test_mode"]
reason = "unused bits of the vector beat and of the configuration word, and the test mode port that only the top's reset bypass needs"

# The kit's extra DRC rules run on one core and take over an hour on this die; a
# release leaves them out above 10,000 cells, and every run prints that they are off.
# The density rules run in every full run, since the block is filled.
[decks]
extra_rules = false
density = true

# The bench must catch a stripe whose vector ready falls at eleven queued entries
# instead of ten: the workload's ready model sees the late fall.
[[fault]]
patch = "tests/cases/vector_ready_at_eleven.patch"
fails = "bench:run/test=workload"
release = true

# The bench must catch a stripe that keeps every block row below 135 whatever
# FRAME_ROWS holds: an early vector frame's rows at the old R would then not drop.
[[fault]]
patch = "tests/cases/frame_rows_early_bad.patch"
fails = "bench:run/test=frame_rows_early"
release = true
