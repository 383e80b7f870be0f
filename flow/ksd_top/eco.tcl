# Timing ECO on the routed top: 6_2_route_detail.odb -> 6_route.odb, in sessions named by KSD_ECO_STEP.
# The route stage repairs on FastRoute's routes, but the detailed router takes some nets far longer ways
# (in run top-route-4, three BUFx3 on 58 to 84 fF between slice 7's fill stages, 330 to 450 ps of slew).
# The clock and repair steps time the detailed routes as extracted and repair on them: the clock leaves
# whose sinks lie far from their buffer, one tie cell for each load, slew and capacitance, setup, then
# hold.
# Cells that were there stay in place; only new and resized cells are legalized, and only the nets whose
# pins changed lose their wires. The guides step routes the changed nets globally with the slices'
# routing copies, as the route stage does, and keeps the route stage's guides for every other net: a
# global route with the slices as BLOCK masters gave every net new guides, the unchanged nets' wires
# over the slices fell outside them, and the detailed router reworked the whole die (1,544,968 markers
# after its first pass in the trial on run top-route-8). The detail step then routes every net again on
# these guides: the router does not take up the kept wires of the top (with the route stage's guides it
# found 2,338 nets broken at the slice pins, and crashed, in the third trial on run top-route-8), and
# the unchanged nets' guides bring back routes close to those that the repair timed.
#
# The detail step that writes 6_route.odb ends with fix rounds on its own routes: each round extracts
# them, repairs slew, capacitance, setup and hold on that extraction, with the clock tree held, and
# routes only the nets whose pins changed, with every other net held as it is (hold_net_wires below).
# The full route moves nets that the repair left alone: on run top-route-9 one repeater net came out
# with 45% more wire capacitance and 360 ps of slew against the limit of 320, and hold moved by 10 to
# 15 ps between the repair and the route. The fix rounds run as sessions of their own, started from
# the detail step (KSD_ECO_FIX_ROUNDS, at most 2 that change the layout and one that reports).
# Revision B's top (eco/revb.mk) routes its ECO's changed nets alone with the step changed, every other
# net held, and then runs the fix rounds with the step fixes.
# Sourced without KSD_ECO_STEP, the script defines its procedures and returns (eco/ksd_top_revb.tcl)
set step [expr {[info exists ::env(KSD_ECO_STEP)] ? $::env(KSD_ECO_STEP) : "procedures"}]

# The guide and detail steps serve revision B's ECO too, which names its own database, net list, the
# guides of its start and the routed database that its first round writes
proc eco_input {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# One step of this script in a session of its own, with the settings given as environment; its log is
# 6_route_eco_STEP.log, and a failure stops the stage with the log's end
# The settings are restored one by one afterwards: unsetting the whole env array unlinks it from the
# process environment, and the next session then got the first one's step.
proc eco_session {name step settings} {
    lappend settings KSD_ECO_STEP $step
    set saved {}
    foreach {key value} $settings {
        if {[info exists ::env($key)]} { dict set saved $key $::env($key) }
        set ::env($key) $value
    }
    set log $::env(KSD_BUILD)/6_route_eco_$name.log
    set started [clock seconds]
    set failed [catch {exec openroad -no_init -no_splash -threads $::env(KSD_THREADS) -exit -log $log \
        $::env(KSD_FLOW)/ksd_top/eco.tcl > /dev/null 2>@1} message]
    foreach {key value} $settings {
        if {[dict exists $saved $key]} { set ::env($key) [dict get $saved $key] } else { unset ::env($key) }
    }
    puts "ECO session $name ($step): [expr {[clock seconds] - $started}] s"
    if {$failed} {
        if {[file exists $log]} { puts [exec tail -n 20 $log] }
        puts "ERROR: ECO session $name failed: $message"
        exit 1
    }
}

# Held nets: the router reroutes every regular net that it reads, whatever its wire type or
# dont_touch. A held net therefore leaves the router's view as a special net: its own wire is detached
# and kept in the block unchanged, its instance pins are disconnected (with them on a special net the
# router stopped with signal 11 in dbITerm::setAccessPoint), and the router sees a copy of its shapes as
# special wires, fixed obstacles. restore_net_wires attaches the kept wire again, so that the net gets
# back exactly the opcodes, points and vias that it had. The port stays on the net (a port without a
# net stopped the router in processBTermsAboveTopLayer). Special wires carry no non-default rule, so
# the router keeps only the default spacing from a held net.
namespace eval hold_wires {
    variable held {}
}

# Shapes of a routed wire as odb builds them: {segment layer x1 y1 x2 y2} or {via via x y}. A path
# starts at its first point, and every later point, via or patch ends a shape whose id is the decoder's
# junction id. A junction starts a branch at an earlier point; extraction writes junctions and shorts.
proc wire_shapes {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set first 1
    set junction {}
    set x {}
    set y {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set first 1
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            # A branch from an earlier point, which extraction writes again as the branch's first
            set first 0
            lassign [$wire getCoord [$decoder getJunctionValue]] x y
            set junction [list $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            # A short or virtual wire joins its path to an earlier point without a shape
            set first 1
            set junction {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
            set repeated [expr {[list $x $y] eq $junction}]
            set junction {}
            if {$first || $repeated} {
                set first 0
                continue
            }
            set shape [$wire getShape [$decoder getJunctionId]]
            set box [$shape getBox]
            lappend shapes [list segment [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set junction {}
            lappend shapes [list via [$decoder getTechVia] $x $y]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set junction {}
            lappend shapes [list via [$decoder getVia] $x $y]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # A patch: its offsets from the path's point, in the entry and its three operands
            set index [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
            lappend shapes [list segment [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $shapes
}

proc hold_net_wires {nets} {
    variable ::hold_wires::held
    if {[dict size $held]} { error "wires are held already" }
    set shapes 0
    set unrouted 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            continue
        }
        if {[$net isSpecial] || [llength [$net getSWires]]} { error "net [$net getName] is special already" }
        set net_shapes [wire_shapes $wire]
        set iterms [$net getITerms]
        $wire detach
        foreach iterm $iterms { $iterm disconnect }
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $net_shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
        }
        $net clearGuides
        dict set held [$net getName] [list $wire $iterms]
        incr shapes [llength $net_shapes]
    }
    puts "wires held: [dict size $held] nets as special wires, $shapes shapes; $unrouted nets had no wire"
}

# The held nets lose their special wires and flag and get their own pins and wires back. A held net that
# the router gave a wire or a pin stops the restore.
proc restore_net_wires {} {
    variable ::hold_wires::held
    set block [ord::get_db_block]
    dict for {name entry} $held {
        lassign $entry wire iterms
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "held net $name is gone" }
        if {[$net getWire] ne "NULL"} { error "held net $name was given a wire by the router" }
        if {[llength [$net getITerms]]} { error "held net $name has instance pins" }
        $net destroySWires
        $net clearSpecial
        foreach iterm $iterms {
            if {[$iterm getNet] ne "NULL"} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name is connected" }
            $iterm connect $net
        }
        $wire attach $net
    }
    puts "wires restored: [dict size $held] nets"
    set held {}
}

# Nets of each marker of a router report (its srcs line), as the database names them
proc marker_net_names {file} {
    set stream [open $file]
    set markers {}
    foreach line [split [read $stream] \n] {
        if {![string match "srcs:*" [string trim $line]]} continue
        lappend markers [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} $line] {set name}]]
    }
    close $stream
    return $markers
}

# The signal nets among names; clock nets too, unless KSD_FIX_KEEP_CLOCKS=1 (revision B's frozen trees)
proc signal_nets {names} {
    set block [ord::get_db_block]
    set kept [expr {[eco_input KSD_FIX_KEEP_CLOCKS 0] ? {POWER GROUND CLOCK} : {POWER GROUND}}]
    return [lmap name $names {
        set net [$block findNet $name]
        expr {$net ne "NULL" && [$net getSigType] ni $kept ? $name : [continue]}
    }]
}

# The router checks its new wires against the held ones as fixed shapes, but not every rule between
# them: on run top-route-10 sign-off's routing check found 3 M3 corner-spacing violations, each between
# a net of the fix round and a held net. With every net restored and the database read afresh (step
# fix_check), the changed nets' surroundings are therefore checked again (drt::check_drc, in boxes 2 um
# around their wires), and each marker between
# a changed net and another net counts, with its signal nets named for the next attempt. Returns the
# count of those markers and the nets.
proc check_changed_nets {routed report} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu 2.0]
    set boxes {}
    foreach name $routed {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                lappend xs [lindex $shape 2]
                lappend ys [lindex $shape 3]
            } else {
                lappend xs [lindex $shape 2] [lindex $shape 4]
                lappend ys [lindex $shape 3] [lindex $shape 5]
            }
        }
        if {![llength $xs]} continue
        lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
    # Overlapping boxes are merged, so that no place is checked twice
    set merged 1
    while {$merged} {
        set merged 0
        set out {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set joined 0
            for {set i 0} {$i < [llength $out]} {incr i} {
                lassign [lindex $out $i] a1 b1 a2 b2
                if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
                    lset out $i [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} { lappend out $box }
        }
        set boxes $out
    }
    # Large boxes are checked in tiles of at most 100 um, overlapping by 1 um: on run revb-top-12 the
    # 4,615 changed nets merged into boxes over the whole south strip, and drt::check_drc on them grew
    # to 33 GB before the kernel stopped it
    set tile [ord::microns_to_dbu 100.0]
    set overlap [ord::microns_to_dbu 1.0]
    set tiles {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set x $x1} {$x < $x2} {incr x $tile} {
            for {set y $y1} {$y < $y2} {incr y $tile} {
                lappend tiles [list [expr {max($x1, $x - $overlap)}] [expr {max($y1, $y - $overlap)}] \
                    [expr {min($x2, $x + $tile + $overlap)}] [expr {min($y2, $y + $tile + $overlap)}]]
            }
        }
    }
    set changed {}
    foreach name $routed { dict set changed $name 1 }
    set nets {}
    set markers 0
    set seen {}
    set stream [open $report w]
    foreach box $tiles {
        set file $report.box
        file delete -force $file
        drt::check_drc -box $box -output_file $file
        if {![file exists $file]} { stop "drt::check_drc wrote no report for the box $box" }
        foreach names [marker_net_names $file] {
            if {[llength $names] < 2 || ![llength [lmap name $names {expr {[dict exists $changed $name] ? 1 : [continue]}}]]} continue
            if {[dict exists $seen $names]} continue
            dict set seen $names 1
            incr markers
            puts $stream "[join $names { }] in [lmap value $box {ord::dbu_to_microns $value}] um"
            foreach name [signal_nets $names] { dict set nets $name 1 }
        }
    }
    close $stream
    file delete -force $report.box
    puts "ECO fix: [llength $boxes] boxes in [llength $tiles] tiles around [llength $routed] routed nets checked again: $markers markers with a changed net, on [dict size $nets] signal nets"
    return [list $markers [dict keys $nets]]
}

# Nets with two or more pins and no wire. On run revb-top-12 a later attempt of a fix round released
# 60 nets whose wires it destroyed but for which the round's guide file held no guides; the router left
# them without a wire, no marker named them, and sign-off's lvs found them open.
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
    }
    return $names
}

# Keep-out around the held clock wires, for revision B, whose clock trees must keep revision A's
# latency (KSD_ECO_CLOCK_KEEP_OUT, in tracks). The router keeps only the default spacing from a held
# wire, and on run revb-top-12 the new fill nets ran beside the south strip's clock feeds (245 um of
# parallel wire within 0.2 um of clkfeed_0_clock, against 1.6 um in revision A), which made the fill
# registers' clock up to 29.5 ps later at SS. Each held clock wire on the clock layers that is at least
# clock_keep_out_length um long gets an obstruction on its layer, as wide as the wire and that many of
# the layer's pitches on each side; clear_clock_keep_out takes them away before the database is written.
set clock_keep_out_length 2.0
namespace eval keep_out {
    variable obstructions {}
}
proc clock_keep_out {nets layers tracks} {
    variable ::keep_out::obstructions
    if {$tracks <= 0} return
    set block [ord::get_db_block]
    set minimum [ord::microns_to_dbu $::clock_keep_out_length]
    set names {}
    foreach name $layers { dict set names $name 1 }
    set trunks 0
    foreach net $nets {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || ![clock_trunk $net]} continue
        incr trunks
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] ne "segment"} continue
            lassign $shape kind layer x1 y1 x2 y2
            if {![dict exists $names [$layer getName]]} continue
            set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
            if {($horizontal ? $x2 - $x1 : $y2 - $y1) < $minimum} continue
            # A strip on each side, which the router takes as wires of the layer's least width
            set grow [expr {$tracks * [$layer getPitch]}]
            if {$horizontal} {
                set boxes [list [list $x1 [expr {$y1 - $grow}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $grow}]]]
            } else {
                set boxes [list [list [expr {$x1 - $grow}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $grow}] $y2]]
            }
            foreach box $boxes {
                set obstruction [odb::dbObstruction_create $block $layer {*}$box]
                $obstruction setEffectiveWidth [$layer getWidth]
                lappend obstructions $obstruction
            }
        }
    }
    puts "clock keep-out: [llength $obstructions] obstructions of $tracks tracks beside the wires of $trunks held clock nets"
}
# A clock net that drives clock cells alone (the feeds and the trees' upper levels), not registers,
# macros or slices, whose wires run among the data cells' pins
proc clock_trunk {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} { return 0 }
    }
    return 1
}
# The routing layers of a range such as M4-M7
proc layer_names {range} {
    lassign [split $range -] first last
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $first] getRoutingLevel]
    set high [[$tech findLayer $last] getRoutingLevel]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
            lappend names [$layer getName]
        }
    }
    return $names
}
proc clear_clock_keep_out {} {
    variable ::keep_out::obstructions
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    set obstructions {}
}

# A file of names, one a line
proc read_names {file} {
    set stream [open $file]
    set names [split [string trim [read $stream]] \n]
    close $stream
    return [lsearch -all -inline -not -exact $names {}]
}

# Routes the changed nets of database db (named in the file nets) on new global routes, with every
# other net held and keeping the guides of kept_guides, and writes TAG.odb and TAG.guide. The nets of the
# last markers, held or changed, are then routed again on their guides with every other net held, five
# times at most; each attempt checks the surroundings of every net routed so far (TAG_checked.txt).
# Revision B's changed nets needed more than three attempts on run revb-top-12 (markers 234, 79, 36).
proc route_changed {label tag db nets kept_guides} {
    set build $::env(KSD_BUILD)
    eco_session ${label}_guides guides [list KSD_ECO_DB $db KSD_ECO_NETS $nets KSD_ECO_GUIDES $kept_guides KSD_ECO_GUIDE_OUT $tag]
    set database $db
    # Databases of an earlier run under the same tag would end the attempts early
    foreach file [list $build/$tag.odb $build/${tag}_unfilled.odb] { file delete -force $file }
    set checked [read_names $nets]
    set release {}
    set last_attempt 5
    for {set attempt 0} {$attempt <= $last_attempt} {incr attempt} {
        set stream [open $build/${tag}_checked.txt w]
        puts $stream [join $checked \n]
        close $stream
        set settings [list KSD_FIX_DB $database KSD_FIX_NETS $build/${tag}_checked.txt KSD_FIX_TAG $tag \
            KSD_FIX_FINAL [expr {$attempt == $last_attempt}]]
        if {[llength $release]} { lappend settings KSD_FIX_RELEASE $build/${tag}_release.txt }
        eco_session ${label}_route_$attempt fix_route $settings
        eco_session ${label}_check_$attempt fix_check $settings
        set release [read_names $build/${tag}_markers.txt]
        if {[file exists $build/$tag.odb]} break
        set stream [open $build/${tag}_release.txt w]
        puts $stream [join $release \n]
        close $stream
        set checked [lsort -unique [concat $checked $release]]
        set database $build/${tag}_unfilled.odb
    }
    if {[llength $release]} { puts "ECO: markers left in $tag" }
}

# Fix rounds from the routed database input (a name in the build folder); returns the last one's name
proc fix_rounds {input rounds} {
    set build $::env(KSD_BUILD)
    foreach file [glob -nocomplain $build/6_4_fix_* $build/reports/6_4_fix_*] { file delete -force $file }
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set tag 6_4_fix_$round
        set last [expr {$round > $rounds}]
        eco_session fix_${round}_extract fix_extract [list KSD_FIX_INPUT $input KSD_FIX_TAG $tag]
        eco_session fix_${round}_repair fix_repair [list KSD_FIX_INPUT $input KSD_FIX_TAG $tag KSD_FIX_LAST $last]
        set changed [read_names $build/${tag}_nets.txt]
        if {![llength $changed]} {
            puts "ECO fix round $round: nothing to repair"
            break
        }
        if {$last} {
            puts "ECO fix round $round: [llength $changed] nets would change after $rounds rounds; left as they are"
            break
        }
        route_changed fix_$round $tag $build/${tag}_repair.odb $build/${tag}_nets.txt $build/$input.guide
        set input $tag
    }
    return $input
}

# The routed database and its guides as the stage's output
proc eco_output {input output} {
    set build $::env(KSD_BUILD)
    file copy -force $build/$input.odb $build/$output.odb
    file copy -force $build/$input.guide $build/$output.guide
    puts "ECO: $output.odb from $input"
}

if {$step eq "procedures"} return

# Revision A: the whole top routed again, then the fix rounds
set fix_rounds [eco_input KSD_ECO_FIX_ROUNDS 2]
if {$step eq "detail" && ![info exists ::env(KSD_ECO_OUTPUT)] && $fix_rounds > 0} {
    eco_session route detail {KSD_ECO_OUTPUT 6_3_eco_detail}
    eco_output [fix_rounds 6_3_eco_detail $fix_rounds] 6_route
    exit
}

# Revision B: the changed nets routed alone with every other net held, clock nets included
# (KSD_ECO_DB, KSD_ECO_NETS, KSD_ECO_GUIDES -> KSD_ECO_OUTPUT), and the fix rounds on a routed database
# (KSD_FIX_START -> 6_route)
if {$step eq "changed"} {
    route_changed changed $::env(KSD_ECO_OUTPUT) $::env(KSD_ECO_DB) $::env(KSD_ECO_NETS) $::env(KSD_ECO_GUIDES)
    exit
}
if {$step eq "fixes"} {
    eco_output [fix_rounds $::env(KSD_FIX_START) $fix_rounds] 6_route
    exit
}

set corners {SS FF}
source $::env(KSD_FLOW)/common/setup.tcl
set changed_db [eco_input KSD_ECO_DB [stage_db 6_3_eco_repair]]
set changed_list [eco_input KSD_ECO_NETS $::build_dir/eco_changed_nets.txt]
set kept_guides [eco_input KSD_ECO_GUIDES $::build_dir/route.guide]
set guide_out $::build_dir/[eco_input KSD_ECO_GUIDE_OUT eco]

if {$step eq "guides"} {
    source $::env(KSD_FLOW)/ksd_top/routing_copies.tcl
    read_db $changed_db

    # The constraints mark the clock nets for the global router, which otherwise takes them as signal
    # nets (GRT-0019 found 0 clock nets here on run top-eco-8b) and leaves them the lower layers
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    use_routing_copies
    # Revision B (eco_guides_hold_wires): every wire segment of a routed net becomes an obstruction on
    # its layer for this session, which writes no database, so that the global router counts the wires
    # that the detailed route will hold. It routes only the nets without wires and counts neither their
    # wires nor special wires of signal nets: on run revb-top-12 it saw the changed nets' demand alone
    # (2.6% of the resources), put their guides where the held wires already were, and the detailed
    # router then took the fill inputs round them on M2 and M3 (one net of 33.9 fF in 154 M2 pieces,
    # 172 ps at SS).
    if {[info exists ::eco_guides_hold_wires] && $::eco_guides_hold_wires} {
        set block [ord::get_db_block]
        set obstructions 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            foreach shape [wire_shapes [$net getWire]] {
                if {[lindex $shape 0] ne "segment"} continue
                odb::dbObstruction_create $block {*}[lrange $shape 1 end]
                incr obstructions
            }
        }
        puts "ECO guides: $obstructions wire segments of routed nets as obstructions"
    }
    # Revision B (eco_guides_critical_nets): that share of the nets, by slack on placement estimates, is
    # routed with resistance-aware layer assignment. On the ECO database of run revb-top-13 the long changed
    # nets' guides on M6 and M7 went from 15.5% and 0.0% of their length to 27.0% and 7.6%, and those on
    # M2 and M3 from 44.3% to 34.1% (M2's resistance per um is 3.9 times M6's).
    set critical_options {-critical_nets_percentage 0}
    if {[info exists ::eco_guides_critical_nets] && $::eco_guides_critical_nets > 0} {
        set_wire_parasitics
        estimate_parasitics -placement
        set critical_options [list -critical_nets_percentage $::eco_guides_critical_nets -resistance_aware]
    }
    global_route -allow_congestion -verbose {*}$critical_options \
        -congestion_report_file [report_file congestion_eco.rpt]
    write_guides ${guide_out}_global.guide

    # Guides of each net, from a file that write_guides wrote: the net's name, then its boxes in brackets
    proc read_guide_file {file} {
        set stream [open $file]
        set guides {}
        set net {}
        set lines {}
        foreach line [split [read $stream] \n] {
            if {$net eq {}} {
                if {[string trim $line] ne {}} { set net [string trim $line] }
            } elseif {$line eq ")"} {
                dict set guides $net [join [concat $lines [list $line]] \n]
                set net {}
                set lines {}
            } else {
                lappend lines $line
            }
        }
        close $stream
        if {$net ne {}} { stop "$file ends inside the guides of $net" }
        return $guides
    }
    set routed [read_guide_file $kept_guides]
    set fresh [read_guide_file ${guide_out}_global.guide]
    set stream [open $changed_list]
    set changed {}
    foreach name [split [string trim [read $stream]] \n] { dict set changed $name 1 }
    close $stream
    set kept 0
    set stream [open $guide_out.guide w]
    dict for {net boxes} $fresh {
        if {![dict exists $changed $net] && [dict exists $routed $net]} {
            set boxes [dict get $routed $net]
            incr kept
        }
        puts $stream $net
        puts $stream $boxes
    }
    # Every other net that is still there keeps its guides from the file, so that a later attempt can
    # route any net again (see unrouted_nets)
    set block [ord::get_db_block]
    set added 0
    dict for {net boxes} $routed {
        if {[dict exists $fresh $net] || [dict exists $changed $net]} continue
        if {[$block findNet $net] eq "NULL"} continue
        puts $stream $net
        puts $stream $boxes
        incr added
    }
    close $stream
    puts "ECO guides: [dict size $fresh] nets routed, $kept of them from the route stage, [expr {[dict size $fresh] - $kept}] new; $added more from the route stage"
    exit
}

if {$step eq "detail"} {
    read_db $changed_db
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    read_guides $::build_dir/eco.guide
    set detail_route_passes 19
    set detail_route_output [eco_input KSD_ECO_OUTPUT 6_route]
    source $::env(KSD_FLOW)/common/detail_route.tcl
    file copy -force $::build_dir/eco.guide $::build_dir/$detail_route_output.guide
    exit
}

# Each net's pins, to find the nets that an edit changed
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# Each cell's master, place and orientation, to find the cells that an edit changed or moved
proc inst_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Settings of a session that repairs: the clock trees are built, wire parasitics for estimates, layers
proc repair_settings {} {
    set ::clock_tree_built 1
    set_wire_parasitics
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

# Each net's pins and each cell's master, place and orientation, as two dicts
proc block_state {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    set insts {}
    foreach inst [$block getInsts] { dict set insts [$inst getName] [inst_state $inst] }
    return [list $nets $insts]
}

# The new and resized cells legalized around the others, which are held in place
proc legalize_changed {block before_insts} {
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Nets whose pins changed, or whose cells changed or moved, lose their wires. Returns the number of new
# or changed cells and the nets' names; with clocks_held, a changed clock net stops the stage.
proc release_changed_nets {block before_nets before_insts clocks_held} {
    set changed_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [inst_state $inst]} {
            dict set changed_insts $name 1
        }
    }
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} { set changed 1 }
        }
        if {!$changed} continue
        if {$clocks_held && [$net getSigType] eq "CLOCK"} { stop "the edits changed clock net $name" }
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [list [dict size $changed_insts] $rerouted]
}

# Masters of the registers, slices, macros and clock cells, and the same masters given back after a
# repair: held as dont_touch, their data pins stop repair_design (RSZ-3006, a buffer before a held
# register's D). Returns the number of cells given their master back.
proc clock_tree_masters {block} {
    set clock_cells {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set clock_cells [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }
        }
    }
    return $clock_cells
}
proc restore_masters {block clock_cells} {
    set restored 0
    dict for {name master} $clock_cells {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq $master} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
    return $restored
}

# Endpoints short of hold by margin ps at any corner loaded get the smallest delay cell in front of
# them, named after prefix, while their setup slack stays at 50 ps or more, in up to three passes;
# returns the number of cells. An output port is reported and left as it is. Names and slacks are taken first, since an inserted cell invalidates the paths
# that the timer returned.
proc pad_hold_endpoints {margin prefix} {
    set pads 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set short {}
        foreach corner $::corners {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
                set name [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 0]} {
                    dict set short $name [list $slack $corner]
                }
            }
        }
        if {![dict size $short]} break
        set added 0
        dict for {name entry} $short {
            lassign $entry slack corner
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                puts [format "hold: port %s %.1f ps at %s, not padded" $name $slack $corner]
                continue
            }
            if {[get_property $pin slack_max] < 50} {
                puts [format "hold: %s %.1f ps at %s, not padded (setup slack %.1f ps)" $name $slack $corner [get_property $pin slack_max]]
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            incr pads
            incr added
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${prefix}_$pads
            puts [format "hold pad %d (%s) before %s (%.1f ps at %s)" $pads $prefix $name $slack $corner]
        }
        if {!$added} break
    }
    return $pads
}

# Hold margins of the fix rounds in ps: every endpoint, and the slices' inputs on top of the clock's
# hold uncertainty of the SDC (see fix_repair)
set eco_fix_hold_margin 4
set clock_hold_uncertainty 8
set eco_slice_hold_margin 12

# Fix rounds (see the head of this script). fix_extract writes the SPEF of the round's input in a
# session that writes no database, since extraction rewrites the wires that it reads and drops the
# router's patches.
if {$step eq "fix_extract"} {
    read_db $::build_dir/$::env(KSD_FIX_INPUT).odb
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::build_dir/$::env(KSD_FIX_TAG).spef
    exit
}

# fix_route: the round's changed nets (KSD_FIX_NETS, every net routed so far in the round) routed on
# the round's guides with every other net held; a later attempt routes only the nets of the markers
# before (KSD_FIX_RELEASE), and holds the new wires of the others with the rest. The database is written
# unfilled as TAG_unfilled.odb, with the router's markers: their count in TAG_router.txt and their
# signal nets in TAG_markers.txt. The step fix_check then checks it in a session of its own.
if {$step eq "fix_route"} {
    set tag $::env(KSD_FIX_TAG)
    read_db $::env(KSD_FIX_DB)
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    foreach net [$block getNets] { $net clearGuides }
    set routed {}
    set changed_nets [read_names $::env(KSD_FIX_NETS)]
    set names $changed_nets
    if {[info exists ::env(KSD_FIX_RELEASE)]} {
        set names [read_names $::env(KSD_FIX_RELEASE)]
        lappend changed_nets {*}$names
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { stop "no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set routed $name 1
    }
    read_guides $::build_dir/$tag.guide
    set unguided [lmap name [dict keys $routed] {expr {[llength [[$block findNet $name] getGuides]] ? [continue] : $name}}]
    if {[llength $unguided]} { stop "[llength $unguided] nets to route have no guides: [lrange $unguided 0 9]" }
    set held [lmap net [$block getNets] {
        expr {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]] ? [continue] : $net}
    }]
    puts "ECO fix: [dict size $routed] nets to route, [llength $held] held"
    clock_keep_out $held [layer_names $clock_layers] [expr {[info exists ::clock_keep_out_tracks] ? $::clock_keep_out_tracks : 0}]
    hold_net_wires $held

    set drc_report [report_file ${tag}_drc.rpt]
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 19
    clear_clock_keep_out
    restore_net_wires
    set markers 0
    set marker_nets {}
    if {[file exists $drc_report]} {
        foreach names [marker_net_names $drc_report] {
            incr markers
            foreach name [signal_nets $names] { dict set marker_nets $name 1 }
        }
    }
    puts "Router DRC markers: $markers, on [dict size $marker_nets] signal nets"
    set stream [open $::build_dir/${tag}_router.txt w]
    puts $stream $markers
    close $stream
    set stream [open $::build_dir/${tag}_markers.txt w]
    puts $stream [join [dict keys $marker_nets] \n]
    close $stream
    write_db $::build_dir/${tag}_unfilled.odb
    exit
}

# fix_check: the attempt's database read in a fresh session, where every net is an ordinary routed net
# again. Checked in the routing session itself, after the held wires were given back, drt::check_drc
# found none of the 3 M3 corner-spacing markers of run top-route-11 that sign-off's DRC found there
# (each between a net of the fix round and a held net); read afresh, the same boxes show them. After
# every attempt the changed nets' surroundings are checked here (check_changed_nets above), and the nets
# of its markers join the router's in TAG_markers.txt: on run revb-top-12 the router's last attempt was
# its first without a marker, and the check then found 222 more. The database is written filled as
# TAG.odb when no marker is left or on the last attempt (KSD_FIX_FINAL), else the next attempt starts
# from TAG_unfilled.odb.
if {$step eq "fix_check"} {
    set tag $::env(KSD_FIX_TAG)
    read_db $::build_dir/${tag}_unfilled.odb
    set markers [string trim [lindex [read_names $::build_dir/${tag}_router.txt] 0]]
    if {![string is integer -strict $markers]} { stop "${tag}_router.txt holds no marker count" }
    set marker_nets {}
    foreach name [read_names $::build_dir/${tag}_markers.txt] { dict set marker_nets $name 1 }
    set changed_nets [read_names $::env(KSD_FIX_NETS)]
    if {[info exists ::env(KSD_FIX_RELEASE)]} { lappend changed_nets {*}[read_names $::env(KSD_FIX_RELEASE)] }
    set unrouted [unrouted_nets]
    if {[llength $unrouted]} { stop "[llength $unrouted] nets with two or more pins have no wire: [lrange $unrouted 0 9]" }
    set found [check_changed_nets [lsort -unique $changed_nets] [report_file ${tag}_check.rpt]]
    incr markers [lindex $found 0]
    foreach name [lindex $found 1] { dict set marker_nets $name 1 }
    set stream [open $::build_dir/${tag}_markers.txt w]
    puts $stream [join [dict keys $marker_nets] \n]
    close $stream
    if {$markers && ![dict size $marker_nets]} { puts "ECO fix: the markers name no signal net to route again" }
    if {$markers && [dict size $marker_nets] && !$::env(KSD_FIX_FINAL)} {
        puts "ECO fix: $markers markers on [dict size $marker_nets] signal nets, routed again in the next attempt"
        exit
    }
    if {$markers} { puts "ECO fix: $markers markers left after the last attempt" }
    filler_placement $fill_cells
    check_placement
    check_supply_pins
    write_db $::build_dir/$tag.odb
    exit
}

# fix_repair: the round's input timed on its extraction, with placement estimates under it for the
# nets that the repairs make (as in the repair step), and repaired with the clock tree held: slew and
# capacitance, setup below 0, hold below eco_fix_hold_margin, and hold at the slices' inputs below
# eco_slice_hold_margin. Cells that were there stay in place; the nets whose pins changed, or whose
# cells changed or moved, lose their wires and are named in TAG_nets.txt (empty when nothing changed).
# The last round (KSD_FIX_LAST) reports only.
if {$step eq "fix_repair"} {
    set tag $::env(KSD_FIX_TAG)
    set last $::env(KSD_FIX_LAST)
    read_db $::build_dir/$::env(KSD_FIX_INPUT).odb
    # Fillers go before the estimates: removed after them, they stopped the resizer (EST-0104)
    remove_fillers
    repair_settings
    set block [ord::get_db_block]
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $::build_dir/$tag.spef
    }
    read_constraints $sdc_file
    relax_scan_enable
    report_corners "fix round $tag, extracted"
    report_check_types -max_slew -max_capacitance -violators > [report_file ${tag}_slew_before.txt]
    report_checks -path_delay min -group_path_count 20 -format end -corner FF > [report_file ${tag}_hold_before.txt]
    report_checks -path_delay max -group_path_count 20 -format end -corner SS > [report_file ${tag}_setup_before.txt]

    # The slices' timing views leave out the slices' own on-chip variation: flat timing of run
    # top-route-9 (both netlists and extractions) read hold at slice 7's fill inputs 10.3 ps worse than
    # the views did, which is the derate of 5% on the slice's clock latency and input path. The slices'
    # clock pins therefore get more hold uncertainty here, for the checks at their inputs alone.
    set slice_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend slice_clock_pins [get_pins [$inst getName]/clk] }
    }
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $eco_slice_hold_margin}] $slice_clock_pins
    report_checks -path_delay min -group_path_count 20 -format end -corner FF > [report_file ${tag}_hold_slices.txt]

    lassign [block_state $block] before_nets before_insts
    set stream [open $::build_dir/${tag}_nets.txt w]
    close $stream
    if {$last} {
        puts "ECO fix: last round, report only"
        exit
    }

    # Registers, slices, macros and clock cells keep their masters
    set clock_cells [clock_tree_masters $block]

    # Hold first, on the extraction alone: a move that repair_timing tries and takes back leaves the
    # nets that it touched with placement estimates. On run top-route-13 that read the path from
    # u_register_file.address_q[3] to staged_index[0] at +7.2 ps at SS after fix round 2's hold repair,
    # with no cell changed, where the extraction gave -6.3 ps, so the miss went through both rounds.
    # Endpoints short of eco_fix_hold_margin at any corner get a delay cell in front of them here.
    puts "ECO fix: hold pads on the extraction: [pad_hold_endpoints $eco_fix_hold_margin fix_hold_[lindex [split $tag _] end]]"
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $repeater_wire_length
    repair_timing -setup -setup_margin 0 -repair_tns 100
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $eco_fix_hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $dont_use
    puts "ECO fix: registers and clock cells given their masters back: [restore_masters $block $clock_cells]"
    report_corners "fix round $tag, repaired"

    legalize_changed $block $before_insts
    set removed [lmap name [dict keys $before_insts] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
    lassign [release_changed_nets $block $before_nets $before_insts 1] changed_count rerouted
    puts "ECO fix: $changed_count new or changed cells, [llength $removed] removed, [llength $rerouted] nets to route again"
    report_checks -path_delay min -group_path_count 20 -format end -corner FF > [report_file ${tag}_hold_after.txt]
    report_check_types -max_slew -max_capacitance -violators > [report_file ${tag}_slew_after.txt]
    if {[llength $rerouted]} {
        check_supply_pins
        write_db $::build_dir/${tag}_repair.odb
    }
    set stream [open $::build_dir/${tag}_nets.txt w]
    puts $stream [join $rerouted \n]
    close $stream
    exit
}

# Clock and repair steps. The clock step extracts the detailed routes and makes the clock edits in a
# session that reads the extraction alone: in one with placement estimates under it, insert_buffer on
# a clock net stops with EST-0104. The repair step then repairs the data paths with the estimates.
# The hold margin is smaller than the route stage's: with that stage's 15 ps, the ECO on run
# top-route-8 added 897 hold buffers, with 2 ps 217 changed cells in all.
set hold_margin $eco_hold_margin
read_db [stage_db [expr {$step eq "clocks" ? "6_2_route_detail" : "6_3_eco_clocks"}]]
repair_settings
set block [ord::get_db_block]

# Parasitics of the detailed routes. The tech LEF gives the cuts no resistance, so they get the
# platform's values (its setRC.tcl), as in sign-off's extraction.
if {$step eq "clocks"} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::build_dir/6_2_route_detail.spef
}

# In the repair step every net first gets an estimate from placement, which the extraction then
# replaces, so that the repairs estimate the nets that they make in the same way. With the extraction
# alone they were timed without wires; an estimate made after reading the SPEF stops the resizer
# (EST-0104), and one from global routes stops it where a route misses a slice pin (RSZ-0074), since
# the slices are blocks here. The clock step's new nets get estimates too.
if {$step eq "repair"} { estimate_parasitics -placement }
foreach corner $corners {
    read_spef -corner $corner $::build_dir/6_2_route_detail.spef
}

# Constraints after the parasitics, as sign-off reads them: the port budgets count from the register
# nearest the mean clock arrival, which the SDC picks when it is read
read_constraints $sdc_file
relax_scan_enable
report_corners [expr {$step eq "clocks" ? "detailed route, extracted" : "clock edits, extracted and estimated"}]

# Each net's pins and each cell's master and place, before the edits of both steps
if {$step eq "clocks"} {
    lassign [block_state $block] before_nets before_insts
    set stream [open $::build_dir/eco_before.tcl w]
    puts $stream [list set before_nets $before_nets]
    puts $stream [list set before_insts $before_insts]
    close $stream
    report_check_types -min_pulse_width -violators -corner SS > [report_file eco_before_pulse.txt]
    remove_fillers

    # Clock leaves far from their buffer get a buffer of their own (clock_leaves.tcl); KSD_ECO_CLOCKS=0
    # leaves the clock edits out.
    if {[eco_input KSD_ECO_CLOCKS 1]} {
        source $::env(KSD_FLOW)/ksd_top/clock_leaves.tcl
        puts "clock leaf buffers: [buffer_far_clock_leaves eco_clkbuf]"
        puts "clock buffers for slow clock pins: [buffer_slow_clock_pins eco_clkslew $eco_clock_pin_slew]"
        puts "clock buffers for early port registers: [delay_early_port_registers eco_clkport $eco_port_skew_target 6]"

        # The tree stage balanced the slices on placement estimates, and their routed clock came up to
        # 111 ps before the port registers' mean at SS (top-route-9). Slices whose registers, the
        # arrival at the slice's clock pin plus its own mean insertion delay, come more than 20 ps
        # before that mean get a clock buffer in front of the pin, in up to 8 rounds.
        set stream [open $slice_views/ksd_slice_clock.txt]
        regexp {clock at SS: mean insertion ([-\d.]+) ps} [read $stream] -> slice_insertion
        close $stream
        set registers [port_registers {rst_n axi_rst_n scan_en test_mode}]
        set slice_buffers 0
        for {set round 1} {$round <= 8} {incr round} {
            set values {}
            foreach name $registers {
                foreach iterm [[$block findInst $name] getITerms] {
                    if {[$iterm isClocked] && ![$iterm isOutputSignal]} { lappend values [get_property [iterm_pin $iterm] arrival_max_rise] }
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set early 0
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set iterm [$inst findITerm clk]
                set arrival [expr {[get_property [iterm_pin $iterm] arrival_max_rise] + $slice_insertion}]
                puts [format "slices, round %d: %s at %.1f ps, %+.1f ps from the port registers" $round [$inst getName] \
                    $arrival [expr {$arrival - $mean}]]
                if {$arrival >= $mean - 20.0} continue
                lassign [$iterm getAvgXY] found x y
                incr slice_buffers
                incr early
                buffer_clock_pins [list [list $iterm $x $y $arrival]] eco_clkslice_$slice_buffers
            }
            if {!$early} break
        }
        puts "clock buffers for early slices: $slice_buffers"
    }

    # One tie cell for each load: synthesis shares one tie cell among loads across the die
    repair_tie_fanout -separation 1 [join [list [lindex $tie_low 0] [lindex $tie_low 1]] /]
    repair_tie_fanout -separation 1 [join [list [lindex $tie_high 0] [lindex $tie_high 1]] /]
    report_corners "ECO, clock edits"
    write_db [stage_db 6_3_eco_clocks]
    exit
}
source $::build_dir/eco_before.tcl

# The nets from the input ports to their port buffers are left alone by the hold repair. On run
# top-eco-8, whose repairs timed new nets without wires, it put HB4xp67 cells between fill inputs and
# port buffers that stand up to 134 um from their pins: 276 ps and 0.41 ns of slew at SS on the 67 um
# that one of them drove. The slew repair may still buffer them (0.39 ns at input62/A on run
# top-eco-8b, where they were held for all repairs).
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    lappend port_nets [get_nets [[$bterm getNet] getName]]
}
report_check_types -max_slew -max_capacitance -violators -corner SS > [report_file eco_before_slew.txt]

repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $repeater_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
set_dont_touch $port_nets
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use

# Endpoints that repair_timing leaves short of hold get the smallest delay cell in front of them, at
# every corner, while their setup slack allows: on run top-route-8 it left a slice's credit input 17 ps
# short at FF, a second pass of it added nothing, and an HB4xp67 there took its setup slack at SS from
# 112 to -20.5 ps.
puts "hold pads: [pad_hold_endpoints 0 eco_hold]"
unset_dont_touch $port_nets
report_corners "ECO, repaired"
report_checks -path_delay max -group_path_count 10 -format end -corner SS > [report_file eco_setup_ends.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [report_file eco_setup_path.txt]
report_checks -path_delay min -group_path_count 10 -format end -corner FF > [report_file eco_hold_ends.txt]


# Legalize the new and resized cells around the others, held in place, and route again the nets whose
# pins changed, or whose cells changed or moved
legalize_changed $block $before_insts
lassign [release_changed_nets $block $before_nets $before_insts 0] changed_count rerouted
puts "ECO: $changed_count new or changed cells, [llength $rerouted] nets to route again"
set stream [open $changed_list w]
puts $stream [join $rerouted \n]
close $stream
report_corners "ECO, legalized"
write_db [stage_db 6_3_eco_repair]
