# written by flow/functional_eco.tcl from what the ECO did
[frozen]
except = ["_091591_", "rebuffer1657", "rebuffer1738", "u_core_reset_sync.first_stage$_DFF_PN1__16854", "rebuffer21995"]
