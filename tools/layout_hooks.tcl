# laypnr's own options for the layout stages, by step

proc tool_options {step args} {
    switch $step {
        tree {
            # Without a bound the tree builder spends skew on timing.
            lassign $args max_skew
            return [list -max_skew $max_skew]
        }
        place {
            # A placer seed other than the default one, for comparing layouts across seeds
            if {[info exists ::env(PLACE_SEED)]} {
                return [list -random_seed $::env(PLACE_SEED)]
            }
            return {}
        }
        default {
            return {}
        }
    }
}
