# ----------------------------------------------------------------------
# tnr_warp.toml: power of tnr over the warp of the workload run
# ----------------------------------------------------------------------

# A study beside the power goal, which is judged on the whole run. The
# workload's fit ends near 200,300 ns and its last write beat lands near
# 249,500 ns, so the window holds warp alone.
include = "signoff/tnr.toml"
name    = "tnr-warp"

[power]
from_ns = 201000
to_ns   = 249000
