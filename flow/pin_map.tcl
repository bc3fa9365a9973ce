set design $::env(DESIGN)
read_db $design
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    set text [format %.3f [expr {double($value) / $::dbu}]]
    return [regsub {\.?0+$} $text ""]
}

# use of each port in func, mbist, shift and capture, first match counting;
# BIT stands for the bus bit, HIGH for the ADC sample bit it carries after
# the rising edge, CHANNEL for the ADC channel
set uses {
    core_clk {
        "core clock, 115 MHz" "core clock, 115 MHz"
        "shift clock of all domains, 20 MHz" "capture clock of all domains"
    }
    adc_clk {"forwarded ADC clock, 50 MHz" "forwarded ADC clock, 50 MHz" "not used" "not used"}
    link_clk {"link clock, 25 MHz" "link clock, 25 MHz" "not used" "not used"}
    rst_n {
        "chip reset, low active" "chip reset, low active"
        "1 (low resets every flop)" "1 (low resets every flop)"
    }
    flash_gate {"beam flash gate" "ignored while the test runs" "not captured" "functional input"}
    test_mode {"0" "0" "1" "1"}
    scan_en {"0" "0" "1" "0"}
    mbist_start {"0" "rising edge starts the test" "not captured" "functional input"}
    mbist_done {
        "result of the last test, low after reset" "1 when the test has ended"
        "no meaning" "no meaning"
    }
    mbist_fail {
        "result of the last test, low after reset" "1 with mbist_done if an SRAM failed"
        "no meaning" "no meaning"
    }
    adc*_data* {
        "ADC CHANNEL, sample bit HIGH after the rising edge, BIT after the falling edge"
        "ignored while the test runs" "not captured" "functional input"
    }
    link_in_valid {"marks a configuration byte" "marks a configuration byte" "not captured" "functional input"}
    link_in_data* {"configuration byte, bit BIT" "configuration byte, bit BIT" "scan in, chain BIT" "functional input"}
    {link_out_data\[[0-7]\]} {
        "record beat, bit BIT" "record beat, bit BIT, idle while the test runs"
        "scan out, chain BIT" "scan out, chain BIT"
    }
    link_out_data* {
        "record beat, bit BIT" "record beat, bit BIT, idle while the test runs"
        "no meaning" "no meaning"
    }
    link_out_valid {"a beat is offered" "a beat is offered, idle while the test runs" "no meaning" "no meaning"}
    link_out_ready {"the FPGA takes the beat" "the FPGA takes the beat" "not captured" "functional input"}
    VDD {"core supply, 1.2 V" "core supply, 1.2 V" "core supply, 1.2 V" "core supply, 1.2 V"}
    VSS {"core ground" "core ground" "core ground" "core ground"}
    IOVDD {"pad supply, 3.3 V" "pad supply, 3.3 V" "pad supply, 3.3 V" "pad supply, 3.3 V"}
    IOVSS {"pad ground" "pad ground" "pad ground" "pad ground"}
}

proc port_uses {port} {
    set bit ""
    regexp {\[([0-9]+)\]$} $port -> bit
    set channel ""
    regexp {^adc([0-9])_data} $port -> channel
    set high [expr {$bit eq "" ? "" : $bit + 7}]
    foreach {pattern texts} $::uses {
        if {[string match $pattern $port]} {
            return [lmap text $texts {string map [list BIT $bit HIGH $high CHANNEL $channel] $text}]
        }
    }
    error "pin map: no use is given for port $port"
}

# pads, their bond pads and sides
set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] || ![string match u_pad_* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set bond [$block findInst bond_$name]
    if {$bond eq "NULL"} {
        error "pin map: pad $name has no bond pad"
    }
    set net [[$bond findITerm pad] getNet]
    set port [$block findBTerm [$net getName]]
    if {$port eq "NULL"} {
        error "pin map: the bond pad of $name is on net [$net getName], which is no port"
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set along [expr {$side in {west east} ? $y : $x}]
    set direction [string tolower [$port getIoType]]
    switch [$port getSigType] {
        POWER {set direction supply}
        GROUND {set direction ground}
    }
    lappend pads [dict create name $name port [$port getName] side $side along $along \
        cell [[$inst getMaster] getName] x $x y $y edge [dict get $distances $side] \
        size [$box dx] direction $direction]
}

# Scan chains, traced through the database: from the scan-in pad through
# buffers, inverters, delay cells and lockup latches to each next scan data
# pin, up to the chain's tail buffer, its test-mode multiplexer and the
# scan-out pad.
proc passes {inst mterm} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        return [expr {$mterm eq "A"}]
    }
    if {[string match sg13g2_dllrq_* $master]} {
        return [expr {$mterm eq "D"}]
    }
    return 0
}

proc outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# loads on the scan path ahead of a net: {scan data pins, tail buffers, lockup latches}
proc scan_loads {nets} {
    set heads {}
    set tails {}
    set lockups {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq "SCD"} {
                lappend heads $inst
            } elseif {[string match u_core.u_scan_tail_* [$inst getName]]} {
                lappend tails $inst
            } elseif {[passes $inst $mterm]} {
                if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
                    lappend lockups $inst
                }
                lappend nets {*}[outputs $inst]
            }
        }
    }
    return [list $heads $tails $lockups]
}

# the cell that drives a net, behind buffers and inverters
proc source_of {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

set chains {}
set cells [llength [$block getInsts]]
for {set chain 0} {1} {incr chain} {
    set pad [$block findInst u_pad_link_in_data_$chain]
    if {$pad eq "NULL" || [$block findInst u_core.u_scan_tail_$chain] eq "NULL"} {
        break
    }
    set nets [list [[$pad findITerm p2c] getNet]]
    set flops 0
    set lockups 0
    while 1 {
        lassign [scan_loads $nets] heads tails latches
        incr lockups [llength $latches]
        if {[llength $heads] + [llength $tails] != 1} {
            error "pin map: chain $chain forks or breaks after $flops flops"
        }
        if {[llength $tails]} {
            break
        }
        incr flops
        if {$flops > $cells} {
            error "pin map: chain $chain runs in a loop"
        }
        set nets [outputs [lindex $heads 0]]
    }
    set tail [lindex $tails 0]
    if {[$tail getName] ne "u_core.u_scan_tail_$chain"} {
        error "pin map: chain $chain ends on [$tail getName]"
    }

    set out_pad [$block findInst u_pad_link_out_data_$chain]
    set mux [source_of [[$out_pad findITerm c2p] getNet]]
    if {$mux eq "NULL" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
        error "pin map: link_out_data\[$chain\] is not driven by a multiplexer"
    }
    set through_tail 0
    foreach input {A0 A1} {
        set net [[$mux findITerm $input] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $tail && [$iterm isOutputSignal]} {
                set through_tail 1
            }
        }
    }
    set select [source_of [[$mux findITerm S] getNet]]
    if {!$through_tail || $select eq "NULL" || [$select getName] ne "u_pad_test_mode"} {
        error "pin map: chain $chain does not reach link_out_data\[$chain\] under test_mode"
    }
    lappend chains [list $chain $flops $lockups]
}
if {[llength $chains] == 0} {
    error "pin map: no scan chain found"
}

# order along each side as the pad order of the interface gives it
set sides {west south east north}
set ordered {}
foreach side $sides {
    set on_side {}
    foreach pad $pads {
        if {[dict get $pad side] eq $side} {
            lappend on_side $pad
        }
    }
    set on_side [lsort -integer -command {apply {{a b} {
        expr {[dict get $a along] - [dict get $b along]}
    }}} $on_side]
    set position 0
    foreach pad $on_side {
        dict set pad order [incr position]
        lappend ordered $pad
    }
}

# figures of the bond pads
set sizes [lsort -unique [lmap pad $ordered {dict get $pad size}]]
set edges [lsort -unique [lmap pad $ordered {dict get $pad edge}]]
set pitch {}
foreach side $sides {
    set previous ""
    foreach pad $ordered {
        if {[dict get $pad side] ne $side} {
            continue
        }
        if {$previous ne ""} {
            lappend pitch [expr {[dict get $pad along] - $previous}]
        }
        set previous [dict get $pad along]
    }
}
set pitch [lsort -integer $pitch]

# reStructuredText
set text {}
lappend text ".. Generated by flow/pin_map.tcl from $design (make pin-map). Edit the script, not this file." ""
lappend text "==================" "Atrium-PUD Pin Map" "==================" ""
set intro "The die is [um [$die dx]] x [um [$die dy]] um, with its origin at the lower left corner.\
    Each of the [llength $ordered] pads has a bond pad of [join [lmap size $sizes {um $size}] {, }] um square\
    on TopMetal2 outside its bond edge, centred on the pad, with its centre\
    [join [lmap edge $edges {um $edge}] { or }] um from the die edge.\
    Along a side the bond pads stand [um [lindex $pitch 0]] um to [um [lindex $pitch end]] um apart.\
    The west and east sides are counted from the south, the south and north sides from the west,\
    as the Atrium-PUD Interface orders them (section Pins)."
set line ""
foreach word [regexp -all -inline {\S+} $intro] {
    if {[string length "$line $word"] > 76} {
        lappend text $line
        set line $word
    } else {
        set line [string trimleft "$line $word"]
    }
}
lappend text $line ""

lappend text ".. list-table:: Scan chains" "   :header-rows: 1" ""
lappend text "   * - Chain" "     - Scan in" "     - Scan out" "     - Flops" "     - Lockup latches"
foreach entry $chains {
    lassign $entry chain flops lockups
    lappend text "   * - $chain" "     - ``link_in_data\[$chain\]``" "     - ``link_out_data\[$chain\]``" \
        "     - $flops" "     - $lockups"
}
lappend text ""

set header {Side Order Pad Port Cell x y Direction func mbist shift capture}
lappend text ".. list-table:: Pads, bond-pad centres in um" "   :header-rows: 1" \
    "   :widths: 6 4 14 12 12 5 5 6 14 14 14 14" ""
lappend text "   * - [lindex $header 0]"
foreach column [lrange $header 1 end] {
    lappend text "     - $column"
}
set rows {}
foreach pad $ordered {
    set row [list [dict get $pad side] [dict get $pad order] "``[dict get $pad name]``" \
        "``[dict get $pad port]``" [dict get $pad cell] [um [dict get $pad x]] [um [dict get $pad y]] \
        [dict get $pad direction] {*}[port_uses [dict get $pad port]]]
    lappend rows $row
    lappend text "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
        lappend text "     - $cell"
    }
}
set file [open $::env(OUT) w]
puts $file [join $text \n]
close $file
puts "pin map: [llength $rows] pads, [llength $chains] scan chains, written to $::env(OUT)"

# the same table as comma-separated values, for package and board tools
if {[info exists ::env(CSV)]} {
    set file [open $::env(CSV) w]
    puts $file [join {side order pad port cell x_um y_um direction func mbist shift capture} ,]
    foreach row $rows {
        puts $file [join [lmap cell $row {
            set cell [string map {`` ""} $cell]
            expr {[regexp {[,"]} $cell] ? "\"[string map {\" \"\"} $cell]\"" : $cell}
        }] ,]
    }
    close $file
    puts "pin map: [llength $rows] pads written to $::env(CSV)"
}
