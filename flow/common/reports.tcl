# Stage figures: slack at each corner and the clock tree's latency and skew

proc report_stage_timing {stage} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage [$scene name] {*}$figures]
    }
}

proc report_clock_tree {} {
    foreach scene [sta::scenes] {
        report_clock_latency -scenes [$scene name] -digits 3
        report_clock_skew -setup -scenes [$scene name] -digits 3
        report_clock_skew -hold -scenes [$scene name] -digits 3
    }
}
