include = ["signoff/fulmar_mudl.limits.toml", "signoff/fulmar_mudl.common.toml"]
design = "design.json"

[files]
synth = "build/synth/fulmar_mudl.v"
odb = "build/final/fulmar_mudl.odb"
gds = "build/final/fulmar_mudl.gds"
