# =============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# =============================================================================

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Utilization is in percent of the core, and growth is what placement and
# repair may add to it. Channel widths and the margin are in um.
set targets [dict create \
    aspect         3.0 \
    margin         20.0 \
    utilization    46.0 \
    growth         10.0 \
    channel_least  40.0 \
    channel_most   60.0 \
    sram_count     8 \
    chain_count    8 \
    hclk_chain     7 \
    signal_layers  {Metal2 Metal3 Metal4 Metal5} \
    supply_layer   TopMetal1 \
    top_layer      TopMetal2 \
    strap_layer    Metal5]

# CHECK_TARGETS replaces targets by name and value, for trials with other
# settings.
if {[info exists ::env(CHECK_TARGETS)]} {
    foreach {name value} $::env(CHECK_TARGETS) {
        if {![dict exists $targets $name]} {
            error "CHECK_TARGETS names $name, which is no target"
        }
        dict set targets $name $value
    }
}
dict with targets {}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc report_check {name faults} {
    global failures
    if {[llength $faults] == 0} {
        puts "PASS $name"
        return
    }
    incr failures
    puts "FAIL $name: [llength $faults] fault(s)"
    foreach fault [lrange $faults 0 19] {
        puts "    $fault"
    }
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

set faults {}
if {$::env(CORE_UTILIZATION) != $utilization} {
    lappend faults "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target $utilization"
}
if {$::env(DIE_ASPECT_RATIO) != $aspect} {
    lappend faults "DIE_ASPECT_RATIO is $::env(DIE_ASPECT_RATIO), the target $aspect"
}
if {$::env(CORE_MARGIN) != $margin} {
    lappend faults "CORE_MARGIN is $::env(CORE_MARGIN), the target $margin"
}
if {$::env(MIN_ROUTING_LAYER) ne [lindex $signal_layers 0] || $::env(MAX_ROUTING_LAYER) ne [lindex $signal_layers end]} {
    lappend faults "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
report_check "flow settings" $faults

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set faults {}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect) > 0.001 * $aspect} {
    lappend faults [format "die is %.2f x %.2f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $ratio]
}

set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    break
}
foreach {side inner outer step} [list \
        west  [$core xMin] [$die xMin] $site_width \
        east  [$die xMax] [$core xMax] $site_width \
        south [$core yMin] [$die yMin] $row_height \
        north [$die yMax] [$core yMax] $row_height] {
    set space [expr {$inner - $outer}]
    if {[um $space] < $margin || $space >= [expr {$margin * $dbu + $step}]} {
        lappend faults [format "%s margin is %.3f um" $side [um $space]]
    }
}

set cell_area  0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$used < $utilization - 0.5 || $used > $utilization + $growth} {
    lappend faults [format "utilization is %.1f%%, the target %.1f%% plus at most %.1f points" $used $utilization $growth]
}
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $used]
report_check "outline and utilization" $faults

# -----------------------------------------------------------------------------
# SRAM rows, orientation and channels
# -----------------------------------------------------------------------------

set faults {}
if {[llength $srams] != $sram_count} {
    lappend faults "[llength $srams] SRAMs, not $sram_count"
}

# North row in R0 against the core's north edge, south row in MX against its
# south edge, each read from west to east.
set north {}
set south {}
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        lappend north [list [$box xMin] $inst]
        set wanted R0
    } elseif {[$box yMin] == [$core yMin]} {
        lappend south [list [$box xMin] $inst]
        set wanted MX
    } else {
        lappend faults "[$inst getName] touches neither long edge of the core"
        continue
    }
    if {[$inst getOrient] ne $wanted} {
        lappend faults "[$inst getName] is [$inst getOrient], not $wanted"
    }
}

set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_blockages [$blockage getBBox]
    }
}
foreach row [list $north $south] {
    set row [lmap item [lsort -integer -index 0 $row] {lindex $item 1}]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        if {[um $gap] < $channel_least - 0.5 || [um $gap] > $channel_most + 0.5} {
            lappend faults [format "channel of %.1f um between %s and %s" [um $gap] [$west getName] [$east getName]]
        }
        set covered 0
        foreach box $soft_blockages {
            if {[$box xMin] <= [[$west getBBox] xMax] && [$box xMax] >= [[$east getBBox] xMin]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend faults "no soft blockage between [$west getName] and [$east getName]"
        }
    }
}
report_check "SRAM rows, orientation and channels" $faults

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend faults "[$inst getName] lies within the keep-out of [$sram getName]"
        }
    }
}
report_check "keep-outs around the SRAMs" $faults

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Samples on the north edge, all else on the south edge east of the SRAMs.
set south_east [$core xMin]
foreach item $south {
    set south_east [expr {max($south_east, [[[lindex $item 1] getBBox] xMax])}]
}

set faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    lappend faults "$name has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {[llength $pins] == 0} {
        lappend faults "$name has no pin"
        continue
    }
    foreach pin $pins {
        set box [lindex [$pin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {$layer ni $signal_layers} {
            lappend faults "$name is on $layer"
        }
        if {[string match smp_* $name]} {
            if {[$box yMax] != [$die yMax]} {
                lappend faults "$name is not on the north edge"
            }
        } elseif {[$box yMin] != [$die yMin]} {
            lappend faults "$name is not on the south edge"
        } elseif {[$box xMin] < $south_east} {
            lappend faults "$name lies west of the south-east channel"
        }
    }
}
report_check "pin sides and layers" $faults

# -----------------------------------------------------------------------------
# Routing and supply layers
# -----------------------------------------------------------------------------

set faults {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
                lappend faults "[$net getName] has a shape on $top_layer"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}] {
            if {$layer ni $signal_layers && $layer ne "Metal1"} {
                lappend faults "[$net getName] is routed on $layer"
            }
        }
    }
}
report_check "routing layers" [lsort -unique $faults]

# -----------------------------------------------------------------------------
# Straps across the SRAM supply pins
# -----------------------------------------------------------------------------

# Every Metal4 column of VDD!, VDDARRAY! and VSS! must have a strap of its net
# on the strap layer that crosses it from side to side.
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set faults {}
set crossed 0
foreach sram $srams {
    set master [$sram getMaster]
    lassign [$sram getLocation] origin_x origin_y
    foreach {pin net_name} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                set x_low  [expr {$origin_x + [$box xMin]}]
                set x_high [expr {$origin_x + [$box xMax]}]
                switch [$sram getOrient] {
                    R0 {
                        set y_low  [expr {$origin_y + [$box yMin]}]
                        set y_high [expr {$origin_y + [$box yMax]}]
                    }
                    MX {
                        set y_low  [expr {$origin_y + [$master getHeight] - [$box yMax]}]
                        set y_high [expr {$origin_y + [$master getHeight] - [$box yMin]}]
                    }
                    default {
                        lappend faults "[$sram getName] in [$sram getOrient] is not read"
                        continue
                    }
                }
                set found 0
                foreach strap [dict get $straps $net_name] {
                    lassign $strap strap_x_low strap_y_low strap_x_high strap_y_high
                    if {$strap_x_low <= $x_low && $strap_x_high >= $x_high &&
                        $strap_y_low >= $y_low && $strap_y_high <= $y_high} {
                        set found 1
                        break
                    }
                }
                if {$found} {
                    incr crossed
                } else {
                    lappend faults [format "%s/%s at x %.2f um, y %.2f to %.2f um" \
                        [$sram getName] $pin [um $x_low] [um $y_low] [um $y_high]]
                }
            }
        }
    }
}
puts "Straps: $crossed SRAM supply columns crossed"
report_check "straps across the SRAM supply pins" $faults

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Scan data pins and scan outputs that a net reaches through buffers and
# inverters, each with the number of inversions on the way.
proc chain_loads {net {inversions 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [get_lib_cells [[$inst getMaster] getName]]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list $inst $inversions]
            continue
        }
        if {[get_property $cell is_buffer]} {
            set step 0
        } elseif {[get_property $cell is_inverter]} {
            set step 1
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend loads {*}[chain_loads [$output getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $loads
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set synchronizers {}
set list_file [open $::env(SYNCHRONIZER_LIST)]
foreach line [split [read $list_file] \n] {
    if {[llength $line] > 0} {
        lappend synchronizers [lindex $line 0]
    }
}
close $list_file

# Spare flops have their inputs tied and lie on no chain.
set faults {}
set scan_flops  [dict create]
set spare_flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_* [string map {\\ ""} [$inst getName]]]} {
        dict set spare_flops $inst 1
    } else {
        dict set scan_flops $inst 1
    }
}

set chained [dict create]
set lengths {}
for {set number 0} {$number < $chain_count} {incr number} {
    set port [$block findBTerm "scan_in\[$number\]"]
    set net  [$port getNet]
    set wanted [expr {$number == $hclk_chain ? "hclk" : "clk"}]
    set length 0
    set tail ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $number forks or stops after $length flops"
            break
        }
        lassign [lindex $loads 0] load inversions
        if {$inversions % 2} {
            lappend faults "chain $number inverts after $length flops"
        }
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$number\]"} {
                lappend faults "chain $number ends at [$load getName]"
            }
            break
        }
        if {[dict exists $chained $load]} {
            lappend faults "chain $number loops at [$load getName]"
            break
        }
        if {[dict exists $spare_flops $load]} {
            lappend faults "chain $number holds spare flop [$load getName]"
        }
        dict set chained $load 1
        incr length
        if {[clock_of $load] ne $wanted} {
            lappend faults "chain $number holds [$load getName] on [clock_of $load]"
        }
        set tail $load
        set net [[$load findITerm Q] getNet]
    }
    if {$tail ne ""} {
        set tail_name [string map {\\ ""} [$tail getName]]
        foreach path $synchronizers {
            if {[string first "$path." $tail_name] == 0 || [string first "$path/" $tail_name] == 0} {
                lappend faults "chain $number ends on synchronizer flop $tail_name"
            }
        }
    }
    lappend lengths $length
}
set unchained {}
foreach inst [dict keys $scan_flops] {
    if {![dict exists $chained $inst]} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained] > 0} {
    set total [dict size $scan_flops]
    lappend faults "[expr {$total - [llength $unchained]}] of $total scan flops are in a chain, not [lindex [lsort $unchained] 0]"
}
set clk_lengths [lreplace $lengths $hclk_chain $hclk_chain]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
    lappend faults "clk chains differ in length: $clk_lengths"
}
puts "Chains: lengths $lengths"
puts "Chains: spare flops left out: [dict size $spare_flops]"
report_check "scan chains" $faults

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
    utl::error FLW 851 "$failures floorplan check(s) failed."
}
puts "Check floorplan: all passed"
