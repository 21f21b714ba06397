# Revision B, the multiple-RU allocator, built as an ECO on revision A
include = ["signoff/fulmar_mudl.limits.toml", "signoff/fulmar_mudl.common.toml"]

# The lock reads the part before the hyphen as the level, fulmar_mudl, and
# takes this file as its revb variant, so the same locked limits apply.
name = "fulmar_mudl-$variant"

# Sources from make revb-src
design = "$build/revb/src/design.json"

[vars]
variant = "revb"
build = "build"

[files]
synth = "$build/revb/synth/fulmar_mudl.v"
odb = "$build/revb/final/fulmar_mudl.odb"
gds = "$build/revb/final/fulmar_mudl.gds"

# Revision A's outline and pins stay as they are. Its macro placement is
# held by the floorplan check, because the allocator's cells move.
[frozen]
start = "$build/final/fulmar_mudl.odb"
keep = ["pins", "pin_order", "outline"]
reason = "revision B keeps revision A's die, core and pins (specification, Revision B)"

# Recorded, not bounded. The utilization limit of 56% counts the placed
# standard cells and macros, and the floorplan check applies it to the
# placed database.
[[goal]]
figure = "final_utilisation"
value = "utilisation_pct"
