# laypnr's own options for the layout stages, by step

proc tool_options {step args} {
    switch $step {
        tree {
            # Without a bound the tree builder spends skew on timing.
            lassign $args max_skew
            return [list -max_skew $max_skew]
        }
        default {
            return {}
        }
    }
}
