# Synthesis

yosys -import
source flow/settings.tcl
set out $::env(SYNTH_OUT)

# Read cell and macro views as black boxes
foreach lib [concat [cell_libs SS $synth_vts] $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# Read the sources
foreach file $::env(VERILOG_FILES) {
    read_verilog -defer -sv $file
}
chparam -set ENGINES $engines $design
hierarchy -check -top $design

# Coarse synthesis with fast operators
synth -flatten -top $design -booth -noabc -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -booth -noabc -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Drop simulation-only assertions and prints
chformal -remove
delete {t:$print}
opt -purge

# Name flops after the registers they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the core period
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell $driver_cell"
puts $constr "set_load 3.898"
close $constr
set lib_args {}
foreach lib [cell_libs SS $map_vts] {
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $build/abc.constr -D 941

# Split buses and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $driver_cell A Y

# Report and write
tee -o [file rootname $::env(SYNTH_STAT)]_check.txt check
set stat_args {}
foreach lib [cell_libs SS $synth_vts] {
    lappend stat_args -liberty $lib
}
tee -o $::env(SYNTH_STAT) stat {*}$stat_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out

# Count logic cells apart from buffers and ties
set counts {logic 0 buffers 0 ties 0 flops 0 macros 0}
set stat [open $::env(SYNTH_STAT)]
foreach line [split [read $stat] "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
        continue
    }
    switch -glob $cell {
        BUF* - HB* {dict incr counts buffers $count}
        TIE* {dict incr counts ties $count}
        fake* {dict incr counts macros $count}
        *_ASAP7_75t_* {
            dict incr counts logic $count
            if {[string match DFF* $cell]} {
                dict incr counts flops $count
            }
        }
    }
}
close $stat
puts "SYNTH CELLS: [dict get $counts logic] logic (of which [dict get $counts flops] flops),\
    [dict get $counts buffers] buffers, [dict get $counts ties] ties, [dict get $counts macros] macros"
