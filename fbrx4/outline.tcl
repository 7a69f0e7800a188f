set cell_area 926433.0
set utilization 0.53
set aspect 4.0
set margin 17.5
set row_height 3.78
set site_width 0.48

set lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set macros {
    RM_IHPSG13_1P_1024x64_c2_bm_bist 4
    RM_IHPSG13_1P_1024x32_c2_bm_bist 1
    RM_IHPSG13_1P_512x32_c2_bm_bist 1
    RM_IHPSG13_1P_256x32_c2_bm_bist 1
}

set macro_area 0.0
foreach {master count} $macros {
    set lef [open $lef_dir/$master.lef]
    regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> width height
    close $lef
    set macro_area [expr {$macro_area + $count * $width * $height}]
}

set margin_x [expr {$site_width * ceil($margin / $site_width)}]
set margin_y [expr {$row_height * ceil($margin / $row_height)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-(2.0 * $margin_x + 2.0 * $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_height [expr {$row_height * round(($die_height - 2.0 * $margin_y) / $row_height)}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {$site_width * round(($aspect * $die_height - 2.0 * $margin_x) / $site_width)}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

switch [lindex $argv 0] {
    die {
        puts [format "0 0 %.2f %.2f" $die_width $die_height]
    }
    core {
        puts [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    }
    default {
        puts [format "macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
            $macro_area $cell_area $core_width $core_height $die_width $die_height \
            [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
    }
}
