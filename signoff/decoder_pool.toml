include = ["signoff/decoder_pool.limits.toml", "signoff/decoder_pool.common.toml"]
design = "designs/decoder_pool.json"
patience = 3

[files]
synth = "build/flow/decoder_pool/synth/netlist.v"
def = "build/flow/decoder_pool/7_eco.def"
gds = "build/flow/decoder_pool/7_eco.gds"

# The top holds over 10,000 cells, so its deck runs as at a release; the
# extra rules took over 70 minutes on this die and are run on each lane's
# own cells at the lane's sign-off.
[decks]
extra_rules = false

# The 160 MHz grade: the part is signed off at 6.25 ns, which also meets
# the 140 MHz limits, whose period is the longest allowed.
[[goal]]
figure = "period_ns"
max = 6.25
