include = ["signoff/smvd.limits.toml", "signoff/smvd_power.toml", "signoff/smvd_design.toml"]
design = "build/smvd_eco/design.json"

# Version 2, made by flow/eco_patch.tcl on the final database of release 1.1
[files]
synth = "build/smvd_eco/synth.v"
odb = "build/smvd_eco/final.odb"
gds = "build/smvd_eco/final.gds"

[frozen]
start = "build/smvd/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New flip-flops at existing leaves of the clock tree
  "u_regs.hold[19]$_DFFE_PP_", "u_regs.shadow[19]$_SDFFE_PN0P_", "u_sequencer.status_conflict$_SDFF_PN0_",
  # Gates and repair buffers that fed only the old cones of cfg_rdata[4], [8] and [9]
  "_66843_", "_66844_", "_66845_", "_66846_", "_66848_", "_66849_", "_66859_", "_66860_", "_66861_",
  "wire5272", "wire5276", "wire5333",
]
reason = "the three flip-flops of version 2 (status_conflict and bit 19 of hold and shadow) hang on the leaves that clock their neighbours, and the removed cells drove only the replaced read-data cones, so nothing reads them"

# ECO targets, from the synthesized cone (plan, ECO targets)
[[goal]]
figure = "cells_added"
max = 125

[[goal]]
figure = "cells_removed"
max = 51

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
