# Timing view of a routed level at one corner. Each corner gets a session of
# its own: with several loaded, the fast view takes the slow clock to output.

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The model would count any source latency into its arcs
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(HANDOFF_LIB)
