# Synthesis of urx to the SG13G2 standard cells, with scan flip-flops
yosys -import

set build $::env(BUILD)
set stdcell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set period_ps 7142
# Delay target of the logic mapping: the period less what the mapper's own delay figure leaves
# out (clock-to-output, setup, clock uncertainty, skew and wire), about 2.6 ns at the slow corner
set delay_ps $::env(SYNTH_DELAY_PS)

# Kit views
read_liberty -lib $stdcell_lib
read_liberty -lib $sram_lib

# RTL
plugin -i slang
# SYNTHESIS leaves out checks that are for simulation only
set defines [lmap name [concat SYNTHESIS $::env(DEFINES)] { string cat -D $name }]
read_slang --top urx -G CANCEL_MULTS=$::env(CANCEL_MULTS) {*}$defines --keep-hierarchy --ignore-assertions \
  {*}$::env(RTL_FILES)
hierarchy -check -top urx

# Each canceller registers the pass schedule at its own channel's mouth. The four copies are
# alike, and flattening would merge them into one register that drives all four channels
# (sign-off found u_cancel0's pass_set driving u_cancel2), so they are kept apart.
yosys proc
yosys setattr -set keep 1 {urx_canceller*/w:pass_start} {urx_canceller*/w:pass_set} %u {urx_canceller*/w:pass_base} %u \
  {urx_canceller*/w:pass_full} %u %ci1 {urx_canceller*/t:$*ff} %i

# Generic synthesis, flat, with Booth multipliers and parallel-prefix adders
synth -top urx -flatten -booth -extra-map +/choices/kogge-stone.v -run :fine

synth -top urx -flatten -booth -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Flip-flops keep the names of their RTL registers
splitnets
yosys rename -wire {t:$_*DFF*}

# Scan flip-flops
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01
techmap -map [file dirname [info script]]/scan_flops.v
opt_clean

# Scan enable to every scan flip-flop. The chains themselves are stitched after placement.
set scan_flops [tee -q -s result.string select -list t:sg13g2_sdfrbpq_1]
yosys cd urx
foreach flop [split [string trim $scan_flops] "\n"] {
  connect -port [lindex [split $flop /] end] SCE scan_en
}
yosys cd ..

# Logic mapping
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp sg13g2_sdfbbp_1}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set constraints [open $build/synth.abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# Mapped for delay, without buffering: repair_design buffers after placement. ABC's standard-cell
# mapper ('map') gave 0.35 ns more slack after placement than '&nf', for 6% more logic area, and
# with it the canceller channels came out 0.18 denser than the design, beyond the floorplan's
# bound (runs/synthesis_mapping.rst).
set handle [open [file dirname [info script]]/abc.script]
set script [string map [list "{D}" "-D $delay_ps"] [read $handle]]
close $handle
set handle [open $build/synth.abc.script w]
puts $handle $script
close $handle
abc -D $delay_ps -script $build/synth.abc.script -liberty $stdcell_lib \
  -constr $build/synth.abc.constr {*}$dont_use_args
opt_clean -purge

# Ties, one of each for now; the flow shares them out by fanout
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Reports and netlist
tee -o $build/synth.check.txt check -mapped -assert
tee -o $build/synth.stat.txt stat -liberty $stdcell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
