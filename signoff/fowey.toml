include = "signoff/fowey.limits.toml"
# Release 1.1 is judged as fowey, a later release as its variant (make RELEASE=1.2 passes -D release=-1.2), with
# rows of its own in runs/signoff.csv.
name = "fowey$release"
design = "design.json"
# The drc check's slowest part, the first of the kit's extra-rule decks, took 104 minutes alone on one core on the
# routed design (runs/routed_design.rst), so every tool gets eight times its default time.
patience = 8

# Another build folder or a stage other than the final one serves trial runs while the back end is built.
[vars]
release = ""
build = "fowey"
stage = "final"

[files]
synth = "build/$build/synth.v"
odb = "build/$build/$stage.odb"
gds = "build/$build/final.gds"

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
sdc = ["constraints/board.sdc", "constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/board.sdc", "constraints/mbist.sdc", "constraints/crossings.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after placement: each link receive data pad feeds a chain head, and a mux in front of each link transmit data pad passes the chain tail while test_mode is high"

# BOARD LOAD ON OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the board load of 5 pF exceeds every sg13g2 output pad's Liberty limit (16 mA: 2.1 pF at slow); the pad is held to its tables' range instead"

# POWER
[power]
mode = "func"
workload = "test=workload"
# The run spends its first 232 us loading the table over SPI; the power virus itself runs between these figures.
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2", "u_core.u_link_reset.stage1", "u_core.u_link_reset.stage2", "u_core.u_spi_reset.stage1", "u_core.u_spi_reset.stage2"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous at its pad; each domain releases it through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.port[*].u_port.u_in_fifo.read_gray", "u_core.port[*].u_port.u_in_fifo.write_gray", "u_core.port[*].u_port.u_out_fifo.read_gray", "u_core.port[*].u_port.u_out_fifo.write_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing a step, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.port[*].u_port.u_in_fifo.read_state", "u_core.port[*].u_port.u_in_fifo.write_state", "u_core.port[*].u_port.u_out_fifo.read_state", "u_core.port[*].u_port.u_out_fifo.write_state", "u_core.port[*].u_port.u_in_fifo.write_wrap", "u_core.port[*].u_port.u_out_fifo.write_wrap"]
reason = "each FIFO side's reset handshake state steps one bit at a time and crosses through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.port[*].u_port.u_tx.running", "u_core.u_registers.link_reset"]
reason = "port running flag to the core and link reset bits to the link side are levels held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.spi_acknowledge", "u_core.u_spi.request"]
reason = "SPI request and acknowledge are toggles, one change per transfer"

[[crossing]]
scheme = "qualified"
from = ["u_core.port[*].u_port.u_in_fifo.entries", "u_core.port[*].u_port.u_out_fifo.entries"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and are not written again until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.address", "u_core.u_spi.write", "u_core.u_spi.write_data"]
reason = "the SPI request's fields are held from before its toggle until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.spi_read_data"]
reason = "read data is held from before the acknowledge toggle and taken only once the synchronized acknowledge matches the request"

# MBIST ON A FAULTY SRAM
# Route SRAM 3 has data bit 31 stuck at 0, and the run expects mbist_fail bit 11 alone.
[[extra_bench]]
top = "fowey_tb"
files = ["tb/fowey_tb.sv", "tests/cases/sram_route_stuck_bit.v"]
inc = ["tb"]
plusargs = ["+test=mbist_fault"]

# DEAD LINK
# Emergency routing beside a link held full past wait1 + wait2. It runs as an extra bench because the main bench
# already has the twelve runs that sign-off allows.
[[extra_bench]]
top = "fowey_tb"
files = ["tb/fowey_tb.sv"]
inc = ["tb"]
plusargs = ["+test=dead_link"]
