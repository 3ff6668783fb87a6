yosys -import
source flow/settings.tcl

set files $::env(DESIGN_FILES)
set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# kit cells and macros as black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}

read_slang {*}$files --top $design
chformal -remove
setattr -mod -unset keep
hierarchy -check -top $design

# clock gates and macros stay as written, used or not
setattr -set keep 1 t:$clock_gate_cell
foreach cell $macro_cells {
    setattr -set keep 1 t:$cell
}

# coarse, one module at a time
synth -top $design -booth -run :fine

# Units keep their own copies of equal registers. Constants cross the unit
# boundaries first, then every register is held against merging, because a
# register shared between units would be dragged across the die.
flatten
for {set pass 0} {$pass < 3} {incr pass} {
    opt_expr -full
    opt_dff
    opt_clean
}
setattr -set keep 1 {t:$*dff*}

synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run fine:check
setattr -unset keep {t:$_*DFF*}

# readable register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use {}
foreach cell $synth_dont_use {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt -purge

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load [expr {$abc_load_ff / 1000.0}]"
close $channel
abc -script flow/abc.script -liberty $cell_lib {*}$dont_use -constr $constraints -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cell and area report, with and without buffers
tee -q -o $reports/synth_stat.txt stat -liberty $cell_lib
tee -q -o $reports/synth_stat_no_buffers.txt stat -liberty $cell_lib t:* t:sg13g2_buf_* %d
