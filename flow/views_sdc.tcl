set modes $::env(MODES)
set sdc_dir $::env(SDC_DIR)
# files of the project are written in place, others (a tool's helper) stay sourced
set project [file normalize [pwd]]
set constraints [file normalize $sdc_dir]
set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $out_dir $work_dir

# Each command of the SDC is copied as it stands, and a source of a project
# file is replaced by that file, flattened in turn. The path of a source is
# found in an interpreter of its own that knows the script's name and the
# variables set so far, since the SDCs build their paths from [info script].
proc flatten {path} {
    set scope [interp create]
    $scope eval [list info script $path]
    set file [open $path]
    set text [read $file]
    close $file

    set flat ""
    set command ""
    foreach line [split [string trimright $text \n] \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set words [string trim $command]
        if {[regexp {^source\s+(.+)$} $words -> argument]} {
            if {[catch {$scope eval [list subst $argument]} sourced]} {
                error "views: cannot resolve '$words' in $path: $sourced"
            }
            set sourced [file normalize $sourced]
            if {[string match $::constraints/* $sourced]} {
                set name [file tail $::constraints]/[string range $sourced [string length $::constraints/] end]
            } elseif {[string match $::project/* $sourced]} {
                set name [string range $sourced [string length $::project/] end]
            } else {
                append flat $command
                set command ""
                continue
            }
            append flat "# $name\n" [flatten $sourced] "# end of $name\n"
        } else {
            # failures here are commands of the timer, which this scope lacks
            if {[regexp {^set\s} $words]} {
                catch {$scope eval $words}
            }
            append flat $command
        }
        set command ""
    }
    interp delete $scope
    return $flat
}

foreach mode $modes {
    set source $sdc_dir/$mode.sdc
    set flat [flatten [file normalize $source]]
    set file [open $out_dir/atrium_$mode.sdc w]
    puts $file "# $source with the files it sources written in place (flow/views_sdc.tcl)"
    puts -nonewline $file $flat
    close $file
    puts "views: sdc $mode from $source"
}

# check: each flattened SDC gives the timer exactly the constraints of its
# source, mode by mode, on the final layout
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN)
set ::clock_tree_built 1

foreach mode $modes {
    set_mode $mode
    read_sdc $sdc_dir/$mode.sdc
    write_sdc -mode $mode $work_dir/$mode.source.sdc
    set_mode ${mode}_flat
    read_sdc $out_dir/atrium_$mode.sdc
    write_sdc -mode ${mode}_flat $work_dir/$mode.flat.sdc

    set written {}
    foreach name [list $work_dir/$mode.source.sdc $work_dir/$mode.flat.sdc] {
        set file [open $name]
        lappend written [read $file]
        close $file
    }
    if {[lindex $written 0] ne [lindex $written 1]} {
        error "views: $out_dir/atrium_$mode.sdc does not give the constraints of $sdc_dir/$mode.sdc"
    }
    puts "views: sdc $mode read back equal, [llength [split [lindex $written 0] \n]] lines as the timer holds them"
}
