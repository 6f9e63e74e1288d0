# Magdalena-MVU partition, as implemented

include = "signoff/mvu_stripe.limits.toml"
design = "designs/mvu_stripe.json"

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
