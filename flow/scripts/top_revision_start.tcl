# ==============================================================================
# top_revision_start.tcl : frozen top layout on a revised partition
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

# The start is the frozen top's final database itself, so that every net and
# instance keeps the name under which parasitics and constraints find it. A
# database read back from the frozen DEF over the revised abstract left at
# least 1,000 nets unannotated by parasitics extracted from itself (STA-1650
# on names holding '$'), and the change then timed a scan input at -23.4 ps.
read_db $::env(TOP_INPUT)

set pipes [instances_of qm_pipe]
if {[llength $pipes] != $::env(TOP_PIPE_COUNT)} {
    error "qm_top: [llength $pipes] partitions in $::env(TOP_INPUT)"
}

# ==============================================================================
# The revised partition's abstract
# ==============================================================================

# A late change keeps the partition's outline and pins, so the revised
# abstract must equal the frozen one up to its obstructions; anything else
# needs a new top.
proc lef_parts {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set at [string first "\n  OBS" $text]
    if {$at < 0} {
        error "qm_top: no OBS section in $path"
    }
    return [list [string range $text 0 $at] [string range $text $at end]]
}

lassign [lef_parts $::env(TOP_FROZEN_PIPE_LEF)] frozen_head frozen_obs
lassign [lef_parts $::env(TOP_PIPE_LEF)] revised_head revised_obs
if {$frozen_head ne $revised_head} {
    error "qm_top: the revised abstract $::env(TOP_PIPE_LEF) differs from the frozen one ahead of its obstructions"
}

# OpenDB removes no obstruction of a master, so the revised abstract's
# obstructions are added to the frozen ones. Every wire of the frozen top
# clears the frozen obstructions, so the union is as strict as the revised
# abstract for those wires, and at most stricter for the change's new ones.
set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster qm_pipe]
set dbu    [$tech getDbUnitsPerMicron]
set have   {}
foreach box [$master getObstructions] {
    dict set have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set kept  [dict size $have]
set added 0
set layer ""
foreach line [split $revised_obs "\n"] {
    set line [string trim $line]
    if {$line in {"" OBS END} || [string match "END *" $line]} {
        continue
    }
    if {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer_name]} {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "qm_top: the revised abstract names layer $layer_name, which the technology lacks"
        }
        continue
    }
    if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2] || $layer eq ""} {
        error "qm_top: unparsed line in the revised abstract's obstructions: $line"
    }
    set coords [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set key    [list [$layer getName] {*}$coords]
    if {[dict exists $have $key]} {
        continue
    }
    dict set have $key 1
    if {[odb::dbBox_create $master $layer {*}$coords] eq "NULL"} {
        error "qm_top: obstruction $key not added to qm_pipe"
    }
    incr added
}
puts "qm_top: qm_pipe keeps $kept obstructions and takes $added more from $::env(TOP_PIPE_LEF)"
puts "qm_top: frozen layout $::env(TOP_INPUT) on the abstract $::env(TOP_PIPE_LEF)"

save_stage
