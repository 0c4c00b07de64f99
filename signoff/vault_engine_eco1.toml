include = ["signoff/vault_engine.limits.toml", "signoff/vault_engine.common.toml"]
name = "vault_engine_eco1"
design = "build/vault_engine/eco1/src/design.json"

[files]
synth = "build/vault_engine/eco1/synth/vault_engine.v"
def = "build/vault_engine/eco1/final/vault_engine.def"
gds = "build/vault_engine/eco1/final/vault_engine.gds"
