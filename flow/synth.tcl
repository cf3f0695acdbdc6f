yosys -import
package require json

set design_file $::env(DESIGN_JSON)
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set out $::env(OUT_DIR)
set lib_dir $::env(LIB_DIR)

# slow corner, low Vt first
set corner SS
set liberty {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib]
}
set seq_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib] 0]

# DFFHQx4 has no scan twin, and every flop must become DFFHQNx1 so that the
# scan swap to SDFHx1 keeps the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
    DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# read
foreach lib $liberty { read_liberty -lib $lib }
set include_args {}
foreach dir [dict get $design inc] { lappend include_args -I $dir }
read_slang --keep-hierarchy --ignore-assertions {*}$include_args --top $top {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# a register that drives a module's output keeps its own flop, so that the merge
# of equal registers never gives a port register of the tile a second load
# away from its port (fd_near was merged with the accumulator clear)
yosys proc
yosys opt_clean
yosys select -count o:* %ci2 {t:$*dff*} %i
yosys setattr -set keep 1 o:* %ci2 {t:$*dff*} %i

# coarse, keeping the units as modules
# kit cells count by their area against a NAND2xp33 when sizing modules
synth -top $top -booth -run :fine
foreach box [tee -q -s result.string select -list-mod =A:area] {
    set area [rtlil::get_attr -mod -string $box area]
    rtlil::set_attr -mod -uint $box gate_cost_equivalent [expr {max(1, int($area / 0.08748))}]
}
keep_hierarchy -min_cost $::env(KEEP_MIN_COST)
synth -top $top -flatten -booth -run coarse:fine

# fine, with parallel-prefix carry chains
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
chformal -remove
delete {t:$print}

# register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# flops
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $seq_liberty {*}$dont_use_args
opt -fast
setundef -zero

# logic
set liberty_args {}
foreach lib $liberty { lappend liberty_args -liberty $lib }
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties and port buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

tee -o $out/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
