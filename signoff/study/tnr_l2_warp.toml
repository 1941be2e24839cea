# ----------------------------------------------------------------------
# tnr_l2_warp.toml: power of tnr_l2 over the warp of the workload run
# ----------------------------------------------------------------------

# A study beside the power goal, which is judged on the whole run. The
# workload's fit ends near 200,300 ns and its last write beat lands near
# 225,000 ns, so the window holds warp alone.
include = "signoff/tnr_l2.toml"
name    = "tnr_l2-warp"

[power]
from_ns = 201000
to_ns   = 224500
