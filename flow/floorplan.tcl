set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# macros by master and instance name
proc macro_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master instance like $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set ibuf0   [macro_instance RM_IHPSG13_2P_256x32_c2_bm_bist *u_ibuf0*]
set ibuf1   [macro_instance RM_IHPSG13_2P_256x32_c2_bm_bist *u_ibuf1*]
set history [macro_instance RM_IHPSG13_1P_512x64_c2_bm_bist *u_history*]
set even    [macro_instance RM_IHPSG13_2P_512x16_c2_bm_bist *u_bin_even*]
set odd     [macro_instance RM_IHPSG13_2P_512x16_c2_bm_bist *u_bin_odd*]
set pending [macro_instance RM_IHPSG13_1P_512x64_c2_bm_bist *u_pending*]
set coin    [macro_instance RM_IHPSG13_2P_512x32_c2_bm_bist *coin*]
set pair    [macro_instance RM_IHPSG13_2P_256x32_c2_bm_bist *pair*]
set macros  [list $ibuf0 $ibuf1 $history $even $odd $pending $coin $pair]

set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc macro_width {inst}  { expr {double([[$inst getMaster] getWidth]) / $::units} }
proc macro_height {inst} { expr {double([[$inst getMaster] getHeight]) / $::units} }

# outline, fixed at the RTL freeze of release 2.0: 1.074 mm2 of routed cells and
# 0.917 mm2 of macros at 53 % of the core less the keep-out, at 1.25 to 1, rounded to
# whole sites and rows (4,550 by 462). Release 1.x's core (4,578 by 465) left the gated
# design at 52.4 %, outside the half point that would have kept its outline
set utilization   0.53
set keepout       250.0
set site          [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width    [expr {double([$site getWidth]) / $units}]
set row_height    [expr {double([$site getHeight]) / $units}]
set core_width    [expr {4550 * $site_width}]
set core_height   [expr {462 * $row_height}]
set macro_area    [tcl::mathop::+ {*}[lmap inst $macros { expr {[macro_width $inst] * [macro_height $inst]} }]]
set cell_budget   [expr {$utilization * ($core_width * $core_height - $keepout * $keepout) - $macro_area}]
set margin_x      [expr {21 * $site_width}]
set margin_y      [expr {3 * $row_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "core %.2f x %.2f um, macros %.0f um2, cells at 53 %%: %.0f um2" $core_width $core_height $macro_area $cell_budget]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macros from the data flow
proc place_at {inst x y orientation} {
    set column [expr {min(ceil($x / $::site_width), floor(($::core_width - [macro_width $inst]) / $::site_width))}]
    set row    [expr {min(ceil($y / $::row_height), floor(($::core_height - [macro_height $inst]) / $::row_height))}]
    set x [expr {$::margin_x + $column * $::site_width}]
    set y [expr {$::margin_y + $row * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set halo          20.0
set sensor_gap    200.0
set capture_band  200.0
set match_channel 200.0

place_at $ibuf0 [expr {$core_width / 2 - $sensor_gap / 2 - [macro_width $ibuf0]}] 0 MX
place_at $ibuf1 [expr {$core_width / 2 + $sensor_gap / 2}] 0 MX

set above_buffers [expr {[macro_height $ibuf0] + $capture_band}]
place_at $pair 0 $above_buffers MX
place_at $coin [expr {$core_width - [macro_width $coin]}] $above_buffers MX

place_at $history 0 [expr {$core_height - [macro_height $history]}] R0
set bins_y [expr {$core_height - [macro_height $history] - $match_channel - [macro_height $even]}]
place_at $even 0 $bins_y MX
place_at $odd [expr {[macro_width $even] + 2 * $halo}] $bins_y MX

place_at $pending [expr {$core_width - [macro_width $pending]}] [expr {$core_height - $keepout - $halo - [macro_height $pending]}] R0

# keep-out for the chip's monitor
set core_right [expr {$margin_x + $core_width}]
set core_top   [expr {$margin_y + $core_height}]
create_blockage -region [list [expr {$core_right - $keepout}] [expr {$core_top - $keepout}] $core_right $core_top]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    create_obstruction -layer $layer -region [list [expr {$core_right - $keepout}] [expr {$core_top - $keepout}] \
        [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# cut_rows leaves the keep-out's rows, which would carry rails and cells: end them at its edge
set keepout_left   [expr {round(($core_right - $keepout) * $units)}]
set keepout_bottom [expr {round(($core_top - $keepout) * $units)}]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
        continue
    }
    lassign [$row getOrigin] x y
    set sites [expr {($keepout_left - $x) / [$row getSpacing]}]
    set fields [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection]]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create [ord::get_db_block] {*}$fields $sites $spacing
    }
}

# pins by edge, facing the logic that takes them
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
proc edge_span {edge from to} {
    set margin [expr {$edge in {top bottom} ? $::margin_x : $::margin_y}]
    format "%s:%.2f-%.2f" $edge [expr {$margin + $from}] [expr {$margin + $to}]
}

set centre [expr {$core_width / 2}]
set_io_pin_constraint -pin_names [ports_like sns_*] \
    -region [edge_span bottom [expr {$centre - $sensor_gap / 2 + $halo}] [expr {$centre + $sensor_gap / 2 - $halo}]]

set pair_top [expr {$above_buffers + [macro_height $pair] + $halo}]
set west_middle [expr {($pair_top + $bins_y - $halo) / 2}]
set_io_pin_constraint -pin_names [ports_like txu_*] -region [edge_span left $pair_top $west_middle]
set_io_pin_constraint -pin_names [ports_like rxu_*] -region [edge_span left $west_middle [expr {$bins_y - $halo}]]

set coin_top [expr {$above_buffers + [macro_height $coin] + $halo}]
set pending_bottom [expr {$core_height - $keepout - 2 * $halo - [macro_height $pending]}]
set east_middle [expr {($coin_top + $pending_bottom) / 2}]
set_io_pin_constraint -pin_names [ports_like txd_*] -region [edge_span right $coin_top $east_middle]
set_io_pin_constraint -pin_names [ports_like rxd_*] -region [edge_span right $east_middle $pending_bottom]

# clock pins north of the centre with the resets beside them, the rest of the
# north edge between the event history and the keep-out
set north_west  [expr {[macro_width $history] + $halo}]
set north_east  [expr {$core_width - $keepout - $halo}]
set clock_west  [expr {$centre - 40.0}]
set clock_east  [expr {$centre + 40.0}]
set resets_east [expr {$clock_east + 60.0}]
set_io_pin_constraint -pin_names [concat [ports_like scan_*] [ports_like pm_*]] -region [edge_span top $north_west $clock_west]
set_io_pin_constraint -pin_names [ports_like clk_*] -region [edge_span top $clock_west $clock_east]
set_io_pin_constraint -pin_names [concat [ports_like por_n] [ports_like rst_*]] -region [edge_span top $clock_east $resets_east]
set_io_pin_constraint -pin_names [ports_like cfg_*] -region [edge_span top $resets_east $north_east]
place_pins -hor_layers Metal3 -ver_layers Metal2

# one tie cell for each load until placement shares them
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

write_db $results/floorplan/$design.odb
write_def $results/floorplan/$design.def
