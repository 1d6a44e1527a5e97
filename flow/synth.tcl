# Synthesis of urx to the SG13G2 standard cells, with scan flip-flops
yosys -import

set build $::env(BUILD)
set stdcell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set period_ps 7142

# Kit views
read_liberty -lib $stdcell_lib
read_liberty -lib $sram_lib

# RTL
plugin -i slang
set defines [lmap name $::env(DEFINES) { string cat -D $name }]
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

# The cancellers' update adders keep their prefix trees as kit cells (lcu_cells.v), which the
# logic mapper leaves as they are: the update product's three rows (into the registers
# `scaled`) and the tap update, tap + scaled update + rounding bit (into `tap_sums`). Mapped as
# generic gates, the mapper rebuilt them as carry chains of fifteen to twenty gates wherever its
# own delay figure fitted under the design's longest path, and they missed the clock by 0.4 and
# 0.74 ns after the tree; the same cells on every adder of the design cost 15% of the cell area.
# The product's rows are first reduced to two by full adders (maccmap), so that one adder is left.
set stop {:-$dff:-$adff:-$sdff:-$dffe:-$adffe:-$sdffe:-$sdffce:-$aldff}
proc update_cones {stop} {
  return [list w:*u_spine.scaled %ci1 %ci1:+\$dff\[D\] %ci*$stop w:*tap_sums* %ci1 %u]
}
maccmap {*}[update_cones $stop] {t:$macc_v2} {t:$macc} %u %i
set update_adders [tee -q -s result.string select -list {*}[update_cones $stop] {t:$alu} %i]
set update_adders [split [string trim $update_adders] "\n"]
puts "update adders kept as prefix trees: [llength $update_adders]"
if {[llength $update_adders] < 24} {
  error "[llength $update_adders] update adders found, at least 24 expected"
}
techmap -map +/techmap.v -map [file dirname [info script]]/lcu_cells.v {*}[update_cones $stop] {t:$alu} %i
# Their cells are the only kit cells so far; named, they go to the spine in global placement
yosys rename -enumerate -pattern update_prefix_% t:sg13g2_a21o_1 t:sg13g2_and2_1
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
set script [string map [list "{D}" "-D $period_ps"] [read $handle]]
close $handle
set handle [open $build/synth.abc.script w]
puts $handle $script
close $handle
abc -D $period_ps -script $build/synth.abc.script -liberty $stdcell_lib \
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
