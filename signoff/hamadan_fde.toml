include = ["signoff/hamadan_fde.limits.toml", "signoff/hamadan_fde.power.toml",
           "signoff/hamadan_fde.design.toml"]
design = "design.json"

# The layout is the last round of the 120 MHz closure (CLOSE_ROUNDS in the Makefile).
# make passes the folder of another round, or of the finished database, to the slack
# checks between rounds (-D layout=FOLDER).
[vars]
layout = "build/close/round_3"

[files]
synth = "build/synth/hamadan_fde.v"
def = "$layout/final.def"
gds = "$layout/hamadan_fde.gds"

# The extra rules run on one core and would take over an hour on this 6.1 mm2 die; a
# release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Power takes the workload run's activity while both branches stream. The feed points
# stand in the included file, one at each crossing of the chip's TopMetal2 straps with
# the block's TopMetal1 straps of the same net, as the integration notes give them.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
