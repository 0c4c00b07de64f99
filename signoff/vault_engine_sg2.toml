include = ["signoff/vault_engine_sg2.limits.toml", "signoff/vault_engine_sg2.modes.toml", "signoff/vault_engine.common.toml"]
design = "designs/vault_engine_sg2.json"

[files]
synth = "build/vault_engine/synth/vault_engine.v"
def = "build/vault_engine/final/vault_engine.def"
gds = "build/vault_engine/final/vault_engine.gds"
