# Torrent-SCHED synthesis

yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set scratch $::env(SYNTH_SCRATCH)
set period $::env(SYNTH_PERIOD_PS)
file mkdir $reports $scratch

# Unpack compressed Liberty files once, for ABC
proc unpacked {path} {
    global scratch
    if {[file extension $path] ne ".gz"} {
        return $path
    }
    set plain [file join $scratch [file rootname [file tail $path]]]
    if {![file exists $plain] || [file mtime $plain] < [file mtime $path]} {
        exec gunzip -c $path > $plain
    }
    return $plain
}

# Collect the LVT cells
set cell_libs {}
foreach path $::env(SYNTH_CELL_LIBS) {
    lappend cell_libs [unpacked $path]
}

# Offer SLVT cells to ABC at a raised area, so that area recovery keeps
# them only where the delay target needs them
set fast_plain {}
set fast_libs {}
set fast_penalty $::env(SYNTH_FAST_AREA_FACTOR)
foreach path $::env(SYNTH_FAST_LIBS) {
    set plain [unpacked $path]
    lappend fast_plain $plain
    set costly [file rootname $plain]_area.lib
    if {![file exists $costly] || [file mtime $costly] < [file mtime $plain]} {
        set source [open $plain]
        set text [read $source]
        close $source
        set scaled {}
        set start 0
        foreach {whole value} [regexp -all -inline -indices {area : ([0-9.]+);} $text] {
            append scaled [string range $text $start [expr {[lindex $value 0] - 1}]]
            append scaled [expr {$fast_penalty * [string range $text {*}$value]}]
            set start [expr {[lindex $value 1] + 1}]
        }
        append scaled [string range $text $start end]
        set sink [open $costly w]
        puts -nonewline $sink $scaled
        close $sink
    }
    lappend fast_libs $costly
}
set macro_libs $::env(SYNTH_MACRO_LIBS)

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $fast_plain $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, with the level's own black boxes
set slang_args [list --top $top --ignore-assertions --threads $::env(SYNTH_THREADS)]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Drop the local parameters that a black box instance carries from its RTL,
# since the hardened block takes none
foreach module $::env(SYNTH_BLACKBOXES) {
    set cells [tee -q -s result.string dump t:$module]
    foreach {whole name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# Drop initial values, since the reset logic sets every register's state
setattr -unset init

# Run the coarse steps on the flat design
set synth_args [list -top $top -flatten -latches error]
if {$::env(SYNTH_BOOTH)} {
    lappend synth_args -booth
}
synth {*}$synth_args -run :fine

# Map carries to a parallel prefix, to keep long adders and compares shallow
set extra_maps {}
foreach map $::env(SYNTH_EXTRA_MAPS) {
    lappend extra_maps -extra-map $map
}
set fine_args {}
if {$::env(SYNTH_NOABC)} {
    lappend fine_args -noabc
}
synth {*}$synth_args {*}$extra_maps {*}$fine_args -run fine:check

# Refuse latches, since the only one allowed sits inside the clock gate cell
select -assert-none {t:$*latch*} {t:$_DLATCH*} {t:$_SR_*} {t:$sr} {t:$_DFFSR*}

# Map full and half adders with the kit's cells when a map is given
if {$::env(SYNTH_ADDER_MAP) ne ""} {
    extract_fa
    techmap -map $::env(SYNTH_ADDER_MAP)
    techmap
    opt -fast -purge
}

# Name each register bit after its RTL signal, for equivalence
opt_clean -purge
splitnets
yosys rename -wire {t:$*dff*} {t:$_*DFF*}
opt_clean

# Map registers to the positive-edge flops that have a scan twin
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $cell_libs *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Replace undefined values with zero
setundef -zero

# Write the constraints that ABC maps against
set constraints [file join $scratch abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $channel "set_load $::env(SYNTH_ABC_LOAD)"
close $channel

# Map the logic to the allowed cells
set lib_args {}
foreach lib [concat $cell_libs $fast_libs] {
    lappend lib_args -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $constraints -D $period

# Tidy the netlist for the layout tools
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge

# Check that only kit cells and macros remain
tee -o [file join $reports check.txt] check -assert -mapped
select -assert-none {t:$*}

# Report the cells
set all_libs {}
foreach lib [concat $cell_libs $fast_plain $macro_libs] {
    lappend all_libs -liberty $lib
}
tee -o [file join $reports stat.txt] stat {*}$all_libs

# Count logic cells, leaving out buffers and ties
set cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:BUF* t:HB*]]
set ties [llength [tee -q -s result.string select -list t:TIE*]]
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set fast [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set logic [expr {$cells - $buffers - $ties}]
set summary [open [file join $reports cells.txt] w]
puts $summary "cells $cells"
puts $summary "logic_cells $logic"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "flops $flops"
puts $summary "slvt_cells $fast"
puts $summary [format "slvt_share %.3f" [expr {double($fast) / $cells}]]
close $summary
log "cells $cells, logic cells $logic, flops $flops, SLVT $fast"

# Hold the SLVT share to the specification's limit
set fast_limit $::env(SYNTH_FAST_LIMIT)
if {$fast > $fast_limit * $cells} {
    error "SLVT cells are [format %.1f [expr {100.0 * $fast / $cells}]]% of the netlist, above [expr {100.0 * $fast_limit}]%"
}

# Write the netlist
write_verilog -noexpr -nohex -nodec -noattr $netlist
