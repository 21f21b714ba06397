include = ["signoff/fulmar_mudl.limits.toml", "signoff/fulmar_mudl.common.toml"]

# Every tool's time-out times three. Revision A's rtl check at the release
# bars passed alone on the machine and, under the load of two more sign-off
# runs, left its first reading of the RTL for a second one (run record
# "Release bars: the rtl check alone and under load"). A time-out only waits
# longer; no bar changes.
patience = 3
design = "design.json"

[files]
synth = "build/synth/fulmar_mudl.v"
odb = "build/final/fulmar_mudl.odb"
gds = "build/final/fulmar_mudl.gds"
