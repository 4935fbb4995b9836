# ============================================================================
# four_state_sources.tcl  RTL copy for the four-state simulation
# ============================================================================

package require json

lassign $argv folder patch_file

set channel [open design.json]
set design  [json::json2dict [read $channel]]
close $channel

file delete -force $folder
file mkdir $folder
set copies {}
foreach source [dict get $design files] {
    set copy [file join $folder $source]
    file mkdir [file dirname $copy]
    file copy $source $copy
    lappend copies $copy
}

# A failing case is a patch of the repository, applied to the copy.
if {$patch_file ne ""} {
    exec patch --batch --forward -d $folder -p1 -i [file normalize $patch_file] >@ stderr 2>@ stderr
}
