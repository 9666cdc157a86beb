# The top with metal revision 1 (counters that clear on read, REVISION at
# 0x01), made by the metal-only ECO of eco/read_clear on the routed top of
# release 1.4.1. Same limits as the release; the design, its bench and the
# synthesized reference are the patched copies that make writes under
# build/eco/read_clear/.
include = ["signoff/decoder_pool.limits.toml", "signoff/decoder_pool.common.toml"]
design = "designs/decoder_pool_eco.json"
patience = 3

[files]
synth = "build/eco/read_clear/synth/netlist.v"
def = "build/eco/read_clear/eco.def"
gds = "build/eco/read_clear/eco.gds"

# The held layers are those of the mask plan that are not cut again: every
# new branch of the change list is drawn on Metal1 to Metal3 with Via1 and
# Via2 (record eco-read-clear).
[frozen]
start = "build/flow/decoder_pool/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the spare cells of the released top: no cell, pin, port or tree buffer may move, and only Metal1 to Metal3 with Via1 and Via2 may change"

# Targets of the change itself
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets of the change list, 60: 24 released nets that gain or lose a
# pin, 19 new nets and 17 tie nets of taken spares that lose all loads
[[goal]]
figure = "nets_rerouted"
max = 60

[decks]
extra_rules = false
