# ===========================================================================
# icg_liberty.tcl : sequential libraries with the clock-gate fix
# ===========================================================================

# The kit's ICG cells have an unconditional rising arc from CLK to GCLK
# and a falling arc under the condition ENA + !ENA * SE. With scan_en at
# 1 the condition is true, and OpenSTA then disables the unconditional
# arc as the default of the pair, so that no rising edge passes a gate.
# The copies written here lack this one condition. The procedure returns
# the corner's Liberty files with the copies in place of the originals.
proc write_gate_libraries {corner folder} {
    file mkdir $folder
    foreach file [liberty_files $corner] {
        if {![string match *_SEQ_* [file tail $file]]} continue
        set source [open $file]
        set lines [split [read $source] \n]
        close $source
        set gates 0
        set removed 0
        set in_gclk 0
        set falling 0
        set kept {}
        foreach line $lines {
            if {[regexp {^\s*cell\s*\(\s*ICG} $line]} {
                incr gates
            }
            if {[regexp {^\s*(cell|pin)\s*\(\s*(\w+)} $line -> kind name]} {
                set in_gclk [expr {$kind eq "pin" && $name eq "GCLK"}]
                set falling 0
            } elseif {[regexp {^\s*(timing|internal_power)\s*\(} $line]} {
                set falling 0
            } elseif {$in_gclk && [regexp {^\s*timing_type\s*:\s*combinational_fall\s*;} $line]} {
                set falling 1
            } elseif {$falling && [regexp {^\s*when\s*:} $line]} {
                set falling 0
                if {[regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
                    incr removed
                    continue
                }
            }
            lappend kept $line
        }
        if {$removed != $gates} {
            error "[file tail $file]: $gates clock gates, $removed falling arcs edited"
        }
        set target [open $folder/[file tail $file] w]
        puts -nonewline $target [join $kept \n]
        close $target
        puts "[file tail $file]: condition removed at $removed clock gates"
    }
    return [lmap file [liberty_files $corner] {
        expr {[string match *_SEQ_* [file tail $file]] ? "$folder/[file tail $file]" : $file}
    }]
}
