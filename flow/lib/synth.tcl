# Yosys synthesis to ASAP7 at the slow corner
yosys -import

set design $::env(DESIGN_NAME)
set out_dir $::env(RUN_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Kit views
# Mapping uses LVT only. RVT is read for the clock gate that the RTL instantiates.
set libs {}
foreach vt {L R} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                   SEQ_%sVT_SS_nldm_220123.lib} {
        lappend libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
set map_libs [lrange $libs 0 4]
set macro_libs {}
foreach macro $::env(MACROS) {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

# Elaboration
# Arrays stay registers. SRAMs are explicit macros, and a FIFO whose entries load on
# gated clocks of their own cannot be mapped as one memory.
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --no-implicit-memories --top $design]
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $assignment
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Units keep their boundary so that cells can be counted and traced by unit.
# Wrappers of kit cells melt into the unit that holds them.
# read_slang names each instance's module MODULE$TOP.PATH, so patterns end in a star.
setattr -mod -set keep_hierarchy 1 jtx_*
setattr -mod -unset keep_hierarchy $design
foreach module $::env(SYNTH_FLATTEN_MODULES) {
    setattr -mod -unset keep_hierarchy $module*
}

# Generic synthesis
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers take the names of the signals they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops and logic
# No adder map: ABC maps carries from plain gates, which was faster than FAx1 chains at this period.
dfflibmap -liberty [lindex $map_libs 4] {*}$dont_use
opt
setundef -zero

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib $map_libs {
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use \
    -constr $constraints -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Count by unit before flattening
set stat_args {}
foreach lib [concat $libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat -top $design {*}$stat_args
tee -q -o $out_dir/synth_stat.json stat -json -top $design {*}$stat_args

# The log of reading the views comes ahead of the JSON
set file [open $out_dir/synth_stat.json]
set json [read $file]
close $file
set file [open $out_dir/synth_stat.json w]
puts -nonewline $file [string range $json [string first "\n\{" $json] end]
close $file

set file [open $out_dir/units.tsv w]
foreach module [tee -q -s result.string select -list-mod A:keep_hierarchy] {
    if {[regexp {^\\?([^$]+)\$[^.]+\.(.+)$} $module -> name path]} {
        puts $file "$path\t$name"
    }
}
close $file

if {$::env(SYNTH_COUNT_ONLY)} {
    exit
}

# Flat netlist
# Private names get numbered public ones first, so that every cell keeps its unit prefix.
yosys rename -enumerate
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

# A hardened block is built with its defaults, and the netlist readers take no parameters
foreach module $::env(SYNTH_BLACKBOXES) {
    set names {}
    foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
        if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
            lappend names $name
        }
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}
tee -q -o $out_dir/synth_check.txt check -assert
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp
file rename -force $out_dir/synth.v.tmp $out_dir/synth.v
