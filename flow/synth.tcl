yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps [expr {int($::env(CORE_PERIOD) * 1000)}]
set out_dir $::env(BUILD_DIR)

# LIBRARIES AS BLACK BOXES
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
read_liberty -overwrite -setattr liberty_cell -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -overwrite -setattr liberty_cell -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top fowey {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top fowey

# Supply pads drive nothing, so they are kept by name.
setattr -set keep 1 t:sg13g2_IOPad*

# Hierarchy is kept through mapping and flattened at the end, so every cell keeps its module path in its name.
synth -top fowey -run :fine
# Carry chains map to a Kogge-Stone look-ahead, which keeps wide counters and compares short.
synth -top fowey -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
renames -wire

# CLOCK GATING
# Registers with an enable get a gate of their own; registers behind an instantiated gate are written without one.
# The new gates' test enable is tied off here and joined to scan_en with the scan flops.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# MAPPING
set dont_use {-dont_use sg13g2_IOPad* -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -constr $out_dir/abc.constr -D $period_ps
setundef -zero

# Gates get public names inside their module before the module paths are joined.
autoname
yosys rename -enumerate -pattern _%_ t:*
flatten
opt_clean -purge
# A gate clocked by another gate would gate its registers twice.
select -set gated_clocks t:sg13g2_slgcp_1 {%x:+[GCLK]} w:* %i
select -assert-none @gated_clocks {%x:+[CLK]} t:sg13g2_slgcp_1 %i
select -clear
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS
tee -o $out_dir/synth_check.rpt check -assert -mapped
tee -o $out_dir/synth_stat.rpt stat -liberty $cell_lib
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
