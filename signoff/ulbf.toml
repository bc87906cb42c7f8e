# ============================================================================
# ulbf.toml : sign-off configuration of the ulbf level
# ============================================================================

include = ["signoff/ulbf.limits.toml", "signoff/ulbf.timing.toml", "signoff/ulbf.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ulbf/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ulbf/base/6_final.odb"
gds   = "build/flow/results/asap7/ulbf/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeram_256x64"

# The kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Inputs left unread
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "Every register is a 32-bit word, so the byte-lane address bits are not decoded (interface 3). PSEL alone starts an access, and since every response comes in the access phase PENABLE carries nothing that the bridge needs."
