include = "signoff/fowey.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fowey/synth.v"
odb = "build/fowey/final.odb"
gds = "build/fowey/final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/board.sdc", "constraints/func.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/board.sdc", "constraints/shift.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/board.sdc", "constraints/mbist.sdc", "constraints/crossings.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# BOARD LOAD ON OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the board load of 5 pF exceeds every sg13g2 output pad's Liberty limit (16 mA: 2.1 pF at slow); the pad is held to its tables' range instead"

# POWER
[power]
mode = "func"
workload = "test=workload"
