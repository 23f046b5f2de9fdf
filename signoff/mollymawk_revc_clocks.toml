# Mollymawk-2SB back end, revision C at other clock periods: the bench's runs on the RTL and on the
# synthesized and routed netlists, with the design description of one clock case (make
# revc-clock-cases writes one for each)

include = ["signoff/mollymawk.limits.toml"]
name = "mollymawk_revc_clocks-$case"
design = "build/revc/clocks/$case/design.json"

[vars]
case = "core_8333ps"

[files]
synth = "build/revc/synth/mollymawk.v"
def = "build/revc/final/mollymawk.def"
gds = "build/revc/final/mollymawk.gds"

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout scripts after synthesis"
