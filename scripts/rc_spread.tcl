# ===========================================================================
# rc_spread.tcl : global-route parasitics against extraction
# ===========================================================================
# Run from the checkout with BUILD set to a routed build folder. The report
# goes to $build/reports, or to REPORTS where that is set.

set ::clock_tree_built 1
source flow/load.tcl

set folder [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build/reports"}]
set grt_odb      $build/6_1_grt.odb
set final_spef   $build/6_final.spef
set estimate     $folder/rc_spread_estimate
set wire_lengths $folder/rc_spread_lengths.csv
set report       $folder/rc_spread.rpt

foreach file [list $grt_odb $final_spef] {
    if {![file readable $file]} {
        puts stderr "rc_spread: $file is missing"
        exit 1
    }
}
file mkdir $folder

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Total capacitance (fF) and summed resistance (ohm) of every net
proc read_net_totals {file} {
    set handle [open $file r]
    set names {}
    set totals {}
    set cap_scale 0
    set res_scale 0
    set section ""
    while {[gets $handle line] >= 0} {
        if {$line eq ""} continue
        switch -glob -- $line {
            {\*C_UNIT *} {
                set cap_scale [expr {[lindex $line 1] * [dict get {FF 1.0 PF 1e3} [lindex $line 2]]}]
            }
            {\*R_UNIT *} {
                set res_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $line 2]]}]
            }
            {\*D_NET *} {
                set net [lindex [split $line] 1]
                if {[dict exists $names $net]} { set net [dict get $names $net] }
                set net [string map {\\ ""} $net]
                set cap [expr {[lindex [split $line] 2] * $cap_scale}]
                set res 0.0
                set section ""
            }
            {\*RES*}  { set section res }
            {\*CAP*} -
            {\*CONN*} { set section "" }
            {\*END*} {
                dict set totals $net [list $cap $res]
                set section ""
            }
            {\*NAME_MAP*} { set section names }
            {\*PORTS*} -
            {\*POWER_NETS*} -
            {\*GROUND_NETS*} { set section "" }
            default {
                if {$section eq "res"} {
                    set res [expr {$res + [lindex $line 3] * $res_scale}]
                } elseif {$section eq "names" && [string match {\**} $line]} {
                    dict set names [lindex [split $line] 0] [lindex [split $line] 1]
                }
            }
        }
    }
    close $handle
    if {$cap_scale == 0 || $res_scale == 0 || [dict size $totals] == 0} {
        error "$file has no units or no nets"
    }
    return $totals
}

# Least squares without intercept, by the normal equations
proc fit_scales {rows targets} {
    set size [llength [lindex $rows 0]]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} { set matrix($i,$j) 0.0 }
    }
    foreach row $rows target $targets {
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $row $i]
            if {$xi == 0} continue
            for {set j 0} {$j < $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) + $xi * [lindex $row $j]}]
            }
            set matrix($i,$size) [expr {$matrix($i,$size) + $xi * $target}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        set pivot $matrix($i,$i)
        if {abs($pivot) < 1e-12} { error "fit_scales: column $i has no data" }
        for {set k 0} {$k < $size} {incr k} {
            if {$k == $i} continue
            set factor [expr {$matrix($k,$i) / $pivot}]
            for {set j $i} {$j <= $size} {incr j} {
                set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
            }
        }
    }
    set scales {}
    for {set i 0} {$i < $size} {incr i} { lappend scales [expr {$matrix($i,$size) / $matrix($i,$i)}] }
    return $scales
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max(0, $index)}]]
}

# Hold slack (ps) at the fast corner of every SRAM input
proc sram_hold {pins} {
    set slacks {}
    foreach pin $pins {
        set path [find_timing_paths -path_delay min -scenes fast -to $pin]
        if {[llength $path] == 0} continue
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        dict set slacks [get_full_name $pin] [list [get_property $path slack] $arrival]
    }
    return $slacks
}

# ---------------------------------------------------------------------------
# Estimate on the global route
# ---------------------------------------------------------------------------
# The guides of the final global route are stored in the database, so the
# estimate needs no new route.

load_stage $grt_odb
estimate_parasitics -global_routing -spef_file $estimate.spef
tee -quiet -variable messages [list report_wire_length -net * -global_route -verbose -file $wire_lengths]

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] == 0} { error "no SRAM instances found" }
set sram_pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    lappend sram_pins $pin
}
set hold_estimate [sram_hold $sram_pins]
set worst_estimate [sta::worst_slack -corner fast -min]

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# Detailed route and fill leave the netlist and placement of the global
# route in place, so the extraction is read onto the same database.

dict for {corner name} $corners {
    tee -quiet -variable messages [list read_spef -corner $corner $final_spef]
    if {[regexp {STA-\d+.*not found} $messages]} {
        error "$final_spef does not match the netlist of $grt_odb"
    }
}
set hold_extracted [sram_hold $sram_pins]
set worst_extracted [sta::worst_slack -corner fast -min]

# ---------------------------------------------------------------------------
# Net totals and lengths by layer
# ---------------------------------------------------------------------------

set layers {M2 M3 M4 M5 M6 M7}
set scene [sta::find_scene fast]
set unit_res {}
set unit_cap {}
foreach layer $layers {
    set db_layer [[ord::get_db_tech] findLayer $layer]
    dict set unit_res $layer [expr {[est::layer_resistance $db_layer $scene] * 1e-6}]
    dict set unit_cap $layer [expr {[est::layer_capacitance $db_layer $scene] * 1e9}]
}

set estimate_spef [lindex [glob -nocomplain ${estimate}*fast*.spef] 0]
if {$estimate_spef eq ""} { error "estimate_parasitics wrote no SPEF for the fast corner" }
set estimated [read_net_totals $estimate_spef]
set extracted [read_net_totals $final_spef]

# Global-route length by layer (um)
set handle [open $wire_lengths r]
set header [regexp -all -inline {\S+} [gets $handle]]
set columns [lmap layer $layers { lsearch $header ${layer}_wl }]
set net_column [lsearch $header net]
set lengths {}
while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set net [string map {\\ ""} [lindex $fields $net_column]]
    dict set lengths $net [lmap column $columns { lindex $fields $column }]
}
close $handle
if {[dict size $lengths] == 0 || -1 in $columns} { error "$wire_lengths has no lengths by layer" }

# ---------------------------------------------------------------------------
# Ratios by layer and length
# ---------------------------------------------------------------------------
# A net is classed by the layer that carries most of its global route.
# Nets inside one routing cell have no global route and are classed local.

set length_classes {5 10 25 50 100 200 1e9}
set cap_rows {}
set cap_targets {}
set res_rows {}
set res_targets {}
set unmatched 0
array set sums {}
dict for {net totals} $estimated {
    if {![dict exists $extracted $net] || ![dict exists $lengths $net]} {
        incr unmatched
        continue
    }
    lassign $totals cap_estimate res_estimate
    lassign [dict get $extracted $net] cap_extracted res_extracted
    set net_lengths [dict get $lengths $net]

    set total [tcl::mathop::+ {*}$net_lengths]
    set layer local
    if {$total > 0} {
        set longest 0
        foreach name $layers length $net_lengths {
            if {$length > $longest} { set longest $length ; set layer $name }
        }
    }
    foreach limit $length_classes {
        if {$total < $limit} break
    }
    foreach group [list layer,$layer length,$limit] {
        foreach {key value} [list count 1 cap_estimate $cap_estimate cap_extracted $cap_extracted \
                res_estimate $res_estimate res_extracted $res_extracted] {
            if {![info exists sums($group,$key)]} { set sums($group,$key) 0.0 }
            set sums($group,$key) [expr {$sums($group,$key) + $value}]
        }
        lappend ratios($group,cap) [expr {$cap_extracted / max($cap_estimate, 1e-6)}]
        lappend ratios($group,res) [expr {$res_extracted / max($res_estimate, 1e-3)}]
    }

    set cap_wires [lmap name $layers length $net_lengths { expr {[dict get $unit_cap $name] * $length} }]
    set res_wires [lmap name $layers length $net_lengths { expr {[dict get $unit_res $name] * $length} }]
    lappend cap_rows [concat $cap_wires [expr {$cap_estimate - [tcl::mathop::+ {*}$cap_wires]}]]
    lappend cap_targets $cap_extracted
    lappend res_rows [concat $res_wires [expr {$res_estimate - [tcl::mathop::+ {*}$res_wires]}]]
    lappend res_targets $res_extracted
}
if {[llength $cap_rows] < 0.95 * [dict size $extracted]} {
    error "only [llength $cap_rows] of [dict size $extracted] extracted nets have an estimate"
}

# Scales that bring the layer values of the estimate onto extraction. The
# last term is what the estimate adds beyond the layer wires (vias, pins).
set cap_scales [fit_scales $cap_rows $cap_targets]
set res_scales [fit_scales $res_rows $res_targets]

# ---------------------------------------------------------------------------
# Hold spread at the SRAM inputs
# ---------------------------------------------------------------------------

set spreads {}
dict for {pin values} $hold_estimate {
    if {![dict exists $hold_extracted $pin]} continue
    lassign $values slack_estimate arrival_estimate
    lassign [dict get $hold_extracted $pin] slack_extracted arrival_extracted
    lappend spreads [list [expr {$slack_estimate - $slack_extracted}] $pin $slack_estimate $slack_extracted \
        [expr {$arrival_estimate - $arrival_extracted}]]
}
if {[llength $spreads] == 0} { error "no SRAM input has a hold check" }
set spreads [lsort -real -decreasing -index 0 $spreads]
set differences [lmap row $spreads { lindex $row 0 }]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set handle [open $report w]
puts $handle "build              $build"
puts $handle "nets compared      [llength $cap_rows] ($unmatched estimated nets without a match)"
puts $handle [format "hold wns fast (ps) %.1f estimated, %.1f extracted" $worst_estimate $worst_extracted]
puts $handle ""

puts $handle "Extracted over estimated, sums and per-net median"
puts $handle [format "%-10s %7s %10s %10s %7s %7s %10s %10s %7s %7s" group nets \
    "Cest fF" "Cext fF" C C_med "Rest ohm" "Rext ohm" R R_med]
foreach group [concat [lmap layer [concat local $layers] { string cat layer, $layer }] \
        [lmap limit $length_classes { string cat length, $limit }]] {
    if {![info exists sums($group,count)]} continue
    set name [string map {layer, "" length,1e9 ">200 um" length, "<"} $group]
    if {[string match <* $name]} { append name " um" }
    puts $handle [format "%-10s %7d %10.1f %10.1f %7.3f %7.3f %10.0f %10.0f %7.3f %7.3f" $name \
        [expr {int($sums($group,count))}] $sums($group,cap_estimate) $sums($group,cap_extracted) \
        [expr {$sums($group,cap_extracted) / $sums($group,cap_estimate)}] [percentile $ratios($group,cap) 0.5] \
        $sums($group,res_estimate) $sums($group,res_extracted) \
        [expr {$sums($group,res_extracted) / $sums($group,res_estimate)}] [percentile $ratios($group,res) 0.5]]
}
puts $handle ""

puts $handle "Layer scales fitted to extraction and the set_layer_rc values they give"
puts $handle [format "%-6s %8s %12s %12s %8s %12s %12s" layer "C scale" "C fF/um" "C new" "R scale" "R ohm/um" "R new"]
foreach layer $layers cap_scale [lrange $cap_scales 0 end-1] res_scale [lrange $res_scales 0 end-1] {
    set cap [dict get $unit_cap $layer]
    set res [dict get $unit_res $layer]
    puts $handle [format "%-6s %8.3f %12.4e %12.4e %8.3f %12.4e %12.4e" $layer \
        $cap_scale $cap [expr {$cap * $cap_scale}] $res_scale $res [expr {$res * $res_scale}]]
}
puts $handle [format "%-6s %8.3f %12s %12s %8.3f" rest [lindex $cap_scales end] "" "" [lindex $res_scales end]]
puts $handle ""

puts $handle "Hold slack at the SRAM inputs, fast corner (ps)"
puts $handle [format "inputs %d, estimated minus extracted: worst %.1f, 99th percentile %.1f, median %.1f" \
    [llength $differences] [lindex $differences 0] [percentile $differences 0.99] [percentile $differences 0.5]]
puts $handle [format "%-44s %9s %9s %9s %9s" pin estimated extracted spread arrival]
foreach row [lrange $spreads 0 19] {
    lassign $row spread pin slack_estimate slack_extracted arrival
    puts $handle [format "%-44s %9.1f %9.1f %9.1f %9.1f" $pin $slack_estimate $slack_extracted $spread $arrival]
}
set worst_pins [lsort -real -index 3 $spreads]
puts $handle "\nLowest extracted slack"
foreach row [lrange $worst_pins 0 9] {
    lassign $row spread pin slack_estimate slack_extracted arrival
    puts $handle [format "%-44s %9.1f %9.1f %9.1f %9.1f" $pin $slack_estimate $slack_extracted $spread $arrival]
}
close $handle
puts "rc_spread: report in $report"
