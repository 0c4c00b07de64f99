include = ["signoff/vault_engine.limits.toml", "signoff/vault_engine.modes.toml", "signoff/vault_engine.common.toml"]
design = "design.json"

[files]
synth = "build/vault_engine/synth/vault_engine.v"
def = "build/vault_engine/final/vault_engine.def"
gds = "build/vault_engine/final/vault_engine.gds"

