# ===========================================================================
# views.tcl : hand-off views of the final block
# ===========================================================================
# Without VIEW_CORNER the run writes the parasitics, constraints, netlist
# and abstract. With VIEW_CORNER set to a corner of config.tcl (slow, fast)
# it writes that corner's timing model.

set ::clock_tree_built 1

if {![info exists ::env(VIEW_CORNER)]} {
    source flow/load.tcl
    load_stage $build/6_final.odb
    set folder $build/views
    file mkdir $folder

    # -----------------------------------------------------------------------
    # Parasitics and constraints
    # -----------------------------------------------------------------------
    # The constraints are written out rather than copied, because the
    # committed file sources procedures shipped with the sign-off command.
    # The written file gives every port delay its resolved reference pin.

    exec cp $build/6_final.spef $folder/$design.spef
    write_sdc -no_timestamp -digits 3 $folder/$design.sdc

    # -----------------------------------------------------------------------
    # Netlist
    # -----------------------------------------------------------------------
    # Fillers, decaps and taps have supply pins only.

    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals [lmap mterm [$master getMTerms] {
                expr {[$mterm getSigType] ni {POWER GROUND}}
            }]
            if {1 ni $signals} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $folder/$design.v

    # -----------------------------------------------------------------------
    # Abstract
    # -----------------------------------------------------------------------
    # Every occupied layer is blocked whole, since M1 to M7 are filled with
    # signal routes and M8 and M9 with the grid. The M9 straps are the VDD
    # and VSS pins. The abstract is written last, as it is the make target.

    write_abstract_lef -bloat_occupied_layers $folder/$design.lef

} else {
    source flow/config.tcl
    source $platform/liberty_suppressions.tcl

    # -----------------------------------------------------------------------
    # One corner
    # -----------------------------------------------------------------------
    # Each model is written in a session of its own. With both corners
    # loaded, the fast model gets clock-to-output delays close to the slow
    # ones, which would hide hold misses at the next level.

    set corner $::env(VIEW_CORNER)
    set name   [dict get $corners $corner]
    define_corners $corner
    foreach file [liberty_files $name] {
        read_liberty -corner $corner $file
    }
    read_db $build/6_final.odb

    # -----------------------------------------------------------------------
    # Model constraints
    # -----------------------------------------------------------------------
    # The driving cells are left out, because write_timing_model would count
    # the clock port's driver into every clock arc. The next level times the
    # ports with its own drivers.

    set source [open constraints/func.sdc]
    set text [read $source]
    close $source
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    if {[string match *set_driving_cell* $text]} {
        error "constraints/func.sdc sets a driving cell in a form not left out"
    }
    set model_sdc $build/views_$name.sdc
    set target [open $model_sdc w]
    puts -nonewline $target $text
    close $target

    read_sdc $model_sdc
    read_spef -corner $corner $build/6_final.spef

    # -----------------------------------------------------------------------
    # Timing model
    # -----------------------------------------------------------------------

    file mkdir $build/views
    write_timing_model -library_name ${design}_$name -cell_name $design \
        $build/views/${design}_$name.lib
}
