# Magdalena-MVU top, as implemented

include = "signoff/mvu_top.limits.toml"
design = "design.json"

# The density deck on the whole die takes over an hour at the top, so every
# tool gets twice its time.
patience = 2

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

# The kit's extra DRC rules run on one core and take about an hour on this die. A
# release leaves them out above 10,000 cells, and every run prints which way it went.
# The density rules run in every full run, since the block is filled.
[decks]
extra_rules = false
density = true

# clock-domain crossings
# Status flags, the commit handshake and the snapshot handshake cross through
# two-stage synchronizers of the receiving domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_commit.commit_ack", "u_commit.need_commit", "u_histogram.overrun_flag", "u_histogram.snap_ack_done", "u_histogram.snap_valid", "u_input.discard_flag", "u_output.overflow_flag", "u_ring_node.commit_request", "u_ring_node.snap_ack_request", "u_stripe*.stat_flags"]
reason = "level flags and four-phase handshakes, each bit through its own two-stage synchronizer"

# Each reset asserts asynchronously and is released through its own domain's synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset input, released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "the ring reset input, released through the ring node's reset synchronizer"

# The snapshot is held while the synchronized snap_valid is high, and the ring node
# selects it for a read only then.
[[crossing]]
scheme = "qualified"
from = ["u_histogram.snapshot"]
to = ["u_ring_node.ring_out_data"]
reason = "held histogram snapshot, read by the ring node only while the synchronized snap_valid is high"

# The configuration set is held while the ring's commit request is high, and the core
# copies it only on the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.clear_request", "u_ring_node.frame_blocks", "u_ring_node.penalty"]
to = ["u_commit.staging"]
reason = "configuration set held by the ring node during a commit, copied by the core on the synchronized request"

# The bench must catch a ring node whose output data follows its input during the
# ring reset: the scan pause run holds the ring in reset and watches ring_out_data.
[[fault]]
patch = "tests/cases/ring_data_in_reset.patch"
fails = "bench:run/test=scan_pause"
release = true
