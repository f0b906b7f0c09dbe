# Clock tree builder options of each level, which the closing settings pass
# on as CTS_ARGS

# The builder spends skew on timing unless -max_skew bounds it. At the top,
# the west and north strips' registers came 50 to 80 ps later once routed
# than the builder had planned. Without the double-spacing rule on the upper
# levels the trunks get through the crowded west strip and channels more
# easily, which halved the total negative slack at global route and closed
# hold there.
# The partition's tree is bounded at 40 ps of skew and 60 ps of slew.
PARTITION_CTS_ARGS = -max_skew 40 -max_slew 60

# At the top the builder builds only the leaves under the core_clk trunk's
# taps. It sizes them to its own estimate, and on the global route some in
# the west strip came to 66 ps at the registers at SS, so it aims at 50.
TOP_CTS_ARGS = -max_skew 30 -max_slew 50 -apply_ndr none
