# the block's sign-off: the common part with the main build's files
include = "signoff/renfrew_eq.common.toml"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
