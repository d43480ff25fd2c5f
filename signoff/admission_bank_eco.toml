include = ["signoff/admission_bank.limits.toml", "signoff/admission_bank.common.toml"]
design = "design.json"

[vars]
run = "kit"                        # ECO run folder under build/flow
frozen = "frozen"                  # the frozen design's run, which the ECO starts from

[files]
synth = "build/flow/$frozen/results/asap7/admission_bank/base/1_2_yosys.v"
odb = "build/flow/$run/results/asap7/admission_bank/base/6_final.odb"
gds = "build/flow/$run/results/asap7/admission_bank/base/6_final.gds"

# KIT UPDATE
# Extraction rules with 12% more capacitance on M1 to M5, written from the
# installed kit by flow/kit_update.py.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# FROZEN DESIGN
# Macro placement is held by the floorplan check on the ECO database.
[frozen]
start = "build/flow/$frozen/results/asap7/admission_bank/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the kit update is absorbed by resizing, buffering and flavour swaps only, on the signed-off layout"
