# Magdalena-MVU top, as implemented

include = "signoff/mvu_top.limits.toml"
design = "design.json"

[files]
synth = "build/mvu_top/synth.v"
def = "build/mvu_top/final.def"
gds = "build/mvu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvu_top.shift.sdc"]

# The partition is hardened on its own and placed here as a macro. Its views come
# from the placed partition, so an early run from a clean checkout has none yet and
# leaves the partition's arcs out.
[[macro]]
name = "mvu_stripe"
lef = "build/mvu_top/views/mvu_stripe.lef"
gds = "build/mvu_stripe/final.gds"
lib = { slow = "build/mvu_top/views/mvu_stripe_slow_1p08V_125C.lib", typical = "build/mvu_top/views/mvu_stripe_typ_1p20V_25C.lib", fast = "build/mvu_top/views/mvu_stripe_fast_1p32V_m40C.lib" }

# Scan flops and their chains are added in layout, after synthesis. In functional
# mode scan_en is 0; the shift mode is tested by the project's scan shift simulation.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in layout, after synthesis"

# The kit's extra DRC rules run on one core and take over an hour on this die; a
# release leaves them out above 10,000 cells, and every run prints that they are off.
[decks]
extra_rules = false
